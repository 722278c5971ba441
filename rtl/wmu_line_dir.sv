module wmu_line_dir
  import wmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_sync,
  input  logic         scan_en,

  // skid buffer head, compared a cycle ahead of W1
  input  logic         head_valid,
  input  logic [32:0]  head_line_address,

  // W1 register
  input  logic         w1_advance,
  input  logic         w1_valid,
  input  logic         w1_write,
  input  logic         w1_full,
  input  logic [34:0]  w1_address,
  output logic         w1_leave,

  // configuration as it will stand in the next cycle
  input  logic [15:0]  merge_timeout_next,
  input  logic [6:0]   drain_watermark_next,

  // miss table
  input  logic         entry_match,
  input  logic         entry_free,
  input  logic         entry_release,
  input  logic [5:0]   entry_release_line,
  output logic         allocate_entry,
  output logic [5:0]   allocate_line,
  output logic [3:0]   allocate_wanted,
  output logic [32:0]  allocate_address,
  input  logic [5:0]   allocate_id,

  // W2
  output logic         w2_load,
  output logic [5:0]   w2_load_line,
  output logic         w2_load_first,
  input  logic         w2_valid,
  input  logic [5:0]   w2_line,
  input  logic [1:0]   w2_sector,
  input  logic         w2_done,
  input  logic         w2_write,
  input  logic         w2_full,
  output logic [5:0]   w2_entry,
  output logic         w2_entry_live,

  // direct path
  input  logic         direct_room,
  output logic         direct_load,
  input  logic [DIRECT_DEPTH-1:0]       direct_queue_valid,
  input  logic [DIRECT_DEPTH-1:0][32:0] direct_queue_line_address,

  // drain read of the byte-valid words
  output logic         drain_read,
  output logic         drain_hold,
  output logic [5:0]   drain_line,
  input  logic [63:0]  valid_word_low,
  input  logic [63:0]  valid_word_high,
  input  logic         beat_in_f1,

  // complete sectors
  output logic         complete_request,
  output logic [5:0]   complete_line,
  output logic [1:0]   complete_sector,
  output logic [32:0]  complete_line_address,
  input  logic         complete_grant,
  output logic [63:0]  line_pending,

  // beat merged in F1
  input  logic         beat_merge,
  input  logic [5:0]   beat_line,
  input  logic [1:0]   beat_sector,

  // lines still referenced by the fill path
  input  logic         f2_valid,
  input  logic [5:0]   f2_line,
  input  logic         f3_valid,
  input  logic [5:0]   f3_line
);

  typedef enum logic [1:0] {
    DRAIN_IDLE = 2'd0,
    DRAIN_LOOK = 2'd1,
    DRAIN_READ = 2'd2
  } drain_state_t;

  logic [63:0] line_valid_q;
  logic [63:0] line_queued_q;
  logic [63:0] line_read_q;
  logic [63:0] line_fill_q;
  logic [63:0][32:0]     line_tag_q;
  logic [63:0][3:0][1:0] line_state_q;
  logic [63:0][3:0]      line_full_q;

  drain_state_t drain_state_q;
  logic        drain_pop;
  logic        drain_quick;
  logic        drain_dequeue;
  logic [5:0]  front_line;
  logic [63:0] front_select;
  logic [32:0] front_tag;

  logic [16:0] now_q;

  // compare of the skid head with the directory
  // the result is taken with the request into W1, and W1 adds the line its
  // predecessor allocated at that edge, which the compare could not see
  logic [63:0] head_hit;
  logic        head_hit_any;
  logic [5:0]  head_hit_line;
  logic        head_same_line;

  always_comb begin
    head_hit_line = '0;
    for (int i = 0; i < 64; i++) begin
      head_hit[i] = line_valid_q[i] & (line_tag_q[i] == head_line_address);
      if (head_hit[i]) begin
        head_hit_line = head_hit_line | 6'(i);
      end
    end
    head_hit_any   = |head_hit;
    head_same_line = (head_line_address == w1_address[34:2]);
  end

  // free line for the next allocation, one cycle ahead
  logic [5:0]  free_line_q;
  logic        free_found_q;
  logic [5:0]  free_line_next;
  logic        free_found_next;
  logic [63:0] free_select;
  logic [5:0]  free_first;
  logic        free_first_found;
  logic [5:0]  free_second;
  logic        free_second_found;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      free_select[i] = (free_line_q == 6'(i));
    end
    free_first        = '0;
    free_first_found  = 1'b0;
    free_second       = '0;
    free_second_found = 1'b0;
    for (int i = 63; i >= 0; i--) begin
      if (!line_valid_q[i]) begin
        free_first       = 6'(i);
        free_first_found = 1'b1;
      end
      if (!line_valid_q[i] && !(free_found_q && free_select[i])) begin
        free_second       = 6'(i);
        free_second_found = 1'b1;
      end
    end
  end

  // W1 decision
  logic        hit_any_q;
  logic [5:0]  hit_line_q;
  logic        forward_q;
  logic        line_hit;
  logic [5:0]  hit_line;
  logic [1:0]  w1_sector;
  logic [1:0]  hit_state;
  logic        hit_queued;
  logic        go_direct;
  logic [3:0][1:0] hit_states;
  logic        allocate;
  logic        w2_free;
  logic        same_sector_landing;
  logic        requeue;
  logic        front_requeue;
  logic        push;
  logic [5:0]  push_line;
  logic        push_first;
  logic        push_second;
  logic [5:0]  push_first_line;
  logic        need_line;

  always_comb begin
    w1_sector  = w1_address[1:0];
    line_hit   = hit_any_q | forward_q;
    hit_line   = forward_q ? w2_line : hit_line_q;
    hit_states = line_state_q[hit_line];
    hit_state  = hit_states[w1_sector];
    hit_queued = line_queued_q[hit_line];

    go_direct    = w1_write & ~line_hit & ~entry_match & w1_full;
    direct_load  = go_direct & direct_room;
    need_line    = w1_write & ~line_hit & ~direct_load;
    allocate     = need_line & free_found_q;
    w2_free      = ~w2_valid | w2_done;
    w2_load      = w1_write & (line_hit | allocate) & w2_free;
    w2_load_line = line_hit ? hit_line : free_line_q;
    w1_leave     = w1_valid & (~w1_write | w2_load | direct_load);

    // the write ahead in W2 may make the sector buffered at this edge
    same_sector_landing = w2_write & (w2_line == hit_line) & (w2_sector == w1_sector);
    w2_load_first       = ~line_hit | ((hit_state == SECTOR_EMPTY) & ~same_sector_landing);

    // a line popped by the drain at this edge must be queued again, once
    requeue   = w2_load & line_hit & (~hit_queued | (drain_dequeue & (front_line == hit_line)))
              & ~(front_requeue & (front_line == hit_line));
    push      = allocate | requeue;
    push_line = allocate ? free_line_q : hit_line;

    // the drained front line goes ahead of the line that W1 queues at the same edge
    push_first      = front_requeue | push;
    push_second     = front_requeue & push;
    push_first_line = front_requeue ? front_line : push_line;
  end

  // a line allocated by a write that stays in W1 is a hit for it from then on
  logic hit_load;
  logic hit_clk;

  assign hit_load = w1_advance | allocate;

  wmu_clock_gate u_gate_hit (
    .clk         (clk),
    .enable      (hit_load),
    .test_enable (scan_en),
    .gated_clk   (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    if (w1_advance) begin
      hit_any_q  <= head_hit_any;
      hit_line_q <= head_hit_line;
      forward_q  <= head_same_line & w2_load;
    end else begin
      hit_any_q  <= 1'b1;
      hit_line_q <= free_line_q;
      forward_q  <= 1'b0;
    end
  end

  always_comb begin
    free_found_next = allocate ? free_second_found : free_first_found;
    free_line_next  = allocate ? free_second : free_first;
  end

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      free_found_q <= 1'b0;
      free_line_q  <= '0;
    end else begin
      free_found_q <= free_found_next;
      free_line_q  <= free_line_next;
    end
  end

  // drain classification
  // a line whose buffered sectors were each written once with a partial mask
  // is classified from its states alone; any other line is classified from
  // the valid words read at the previous edge, with writes to it held in W2
  // through that edge so that the states captured there are exact
  logic [3:0]  front_buffered_q;
  logic [3:0]  front_full_q;
  logic [3:0]  drain_buffered_q;
  logic [3:0]  drain_complete;
  logic [3:0]  drain_partial;
  logic [3:0][31:0] drain_field;
  logic        drain_classify;

  assign drain_field[0] = valid_word_low[31:0];
  assign drain_field[1] = valid_word_low[63:32];
  assign drain_field[2] = valid_word_high[31:0];
  assign drain_field[3] = valid_word_high[63:32];

  always_comb begin
    drain_classify = (drain_state_q == DRAIN_READ);
    for (int s = 0; s < 4; s++) begin
      drain_complete[s] = (drain_classify & drain_buffered_q[s] & (&drain_field[s]))
                        | (drain_quick & front_buffered_q[s] & front_full_q[s]);
      drain_partial[s]  = (drain_classify & drain_buffered_q[s] & ~(&drain_field[s]))
                        | (drain_quick & front_buffered_q[s] & ~front_full_q[s]);
    end
  end

  always_ff @(posedge clk) begin
    drain_buffered_q <= front_buffered_q;
  end

  // a write still in W2 for the drained line lands after the classification,
  // so the line is queued again at the tail and drained once more from there
  assign drain_dequeue = drain_pop;
  assign front_requeue = drain_pop & w2_valid & (w2_line == front_line);
  assign drain_hold    = drain_classify;

  // miss entry request, one edge after the classification
  logic       request_valid_q;
  logic [3:0] request_wanted_q;
  logic [5:0] request_line_q;
  logic [32:0] request_address_q;
  logic       request_load;
  logic       request_clk;

  assign request_load = drain_pop & (|drain_partial);

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= request_load;
    end
  end

  wmu_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_wanted_q  <= drain_partial;
    request_line_q    <= front_line;
    request_address_q <= front_tag;
  end

  assign allocate_entry   = request_valid_q;
  assign allocate_line    = request_line_q;
  assign allocate_wanted  = request_wanted_q;
  assign allocate_address = request_address_q;

  // miss entry of each line, carried with the write in W2 so that the read
  // collision with a beat compares entry ids instead of looked-up lines
  // the id counts only while the line's entry is live, and an entry allocated
  // for the line of a waiting write updates that write's id
  logic [63:0][5:0] line_entry_q;
  logic [5:0]       w2_entry_q;
  logic [5:0]       w2_entry_next;
  logic             w2_live_q;
  logic             w2_live_next;
  logic [5:0]       w2_target_line;

  always_ff @(posedge clk) begin
    if (allocate_entry) begin
      line_entry_q[allocate_line] <= allocate_id;
    end
  end

  always_comb begin
    w2_target_line = w2_load ? w2_load_line : w2_line;
    w2_entry_next  = w2_load ? line_entry_q[w2_load_line] : w2_entry_q;
    w2_live_next   = w2_load ? line_fill_q[w2_load_line] : w2_live_q;
    if (entry_release & (entry_release_line == w2_target_line)) begin
      w2_live_next = 1'b0;
    end
    if (allocate_entry & (allocate_line == w2_target_line)) begin
      w2_entry_next = allocate_id;
      w2_live_next  = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    w2_entry_q <= w2_entry_next;
    w2_live_q  <= w2_live_next;
  end

  assign w2_entry      = w2_entry_q;
  assign w2_entry_live = w2_live_q;

  // line release
  logic [63:0] release_line;
  logic [63:0] w1_select;
  logic [63:0] w2_select;
  logic [63:0] f2_select;
  logic [63:0] f3_select;
  logic [63:0] beat_select;
  logic [63:0] complete_select;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      w1_select[i]       = w1_valid & hit_any_q & (hit_line_q == 6'(i));
      w2_select[i]       = (w2_line == 6'(i));
      f2_select[i]       = f2_valid & (f2_line == 6'(i));
      f3_select[i]       = f3_valid & (f3_line == 6'(i));
      beat_select[i]     = beat_merge & (beat_line == 6'(i));
      complete_select[i] = complete_grant & (complete_line == 6'(i));
    end
    for (int i = 0; i < 64; i++) begin
      release_line[i] = line_valid_q[i] & ~line_queued_q[i] & (line_state_q[i] == {4{SECTOR_EMPTY}})
                      & ~line_fill_q[i]
                      & ~w1_select[i]
                      & ~(head_valid & head_hit[i])
                      & ~((w2_valid | (w1_valid & forward_q)) & w2_select[i])
                      & ~f2_select[i]
                      & ~f3_select[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      line_valid_q  <= '0;
      line_queued_q <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (allocate & free_select[i]) begin
          line_valid_q[i] <= 1'b1;
        end else if (release_line[i]) begin
          line_valid_q[i] <= 1'b0;
        end
        if ((push & (push_line == 6'(i))) | (front_requeue & front_select[i])) begin
          line_queued_q[i] <= 1'b1;
        end else if (drain_dequeue & front_select[i]) begin
          line_queued_q[i] <= 1'b0;
        end
      end
    end
  end

  // a line keeps its place while its miss entry is live, so rule 2 is a check
  // of the line's own flag; an entry is released at most once a cycle, after
  // the transfer of its last merged sector
  always_ff @(posedge clk) begin
    if (rst_sync) begin
      line_fill_q <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (allocate_entry & (allocate_line == 6'(i))) begin
          line_fill_q[i] <= 1'b1;
        end else if (entry_release & (entry_release_line == 6'(i))) begin
          line_fill_q[i] <= 1'b0;
        end
      end
    end
  end

  // the byte-valid words of a line must be read at drain once a partial write
  // lands on a buffered sector that no full-mask write has made complete
  logic [3:0][1:0] landing_states;
  logic [1:0]      landing_state;
  logic [3:0]      landing_fulls;
  logic            landing_read;

  always_comb begin
    landing_states = line_state_q[w2_line];
    landing_state  = landing_states[w2_sector];
    landing_fulls  = line_full_q[w2_line];
    landing_read   = w2_write & ~w2_full & (landing_state == SECTOR_BUFFERED) & ~landing_fulls[w2_sector];
  end

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      line_read_q <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (landing_read & w2_select[i]) begin
          line_read_q[i] <= 1'b1;
        end else if (drain_classify & front_select[i]) begin
          line_read_q[i] <= 1'b0;
        end
      end
    end
  end

  // sector states
  // an invalid line holds only empty sectors, so allocation leaves them alone
  // a beat closes only a WANTED sector of a line with a live entry, which no other
  // update touches, so its close is tested first to keep the late lookup at the last stage
  logic [63:0][3:0][1:0] line_state_next;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      logic [3:0][1:0] states;
      states = line_state_q[i];
      for (int s = 0; s < 4; s++) begin
        if (beat_select[i] & (beat_sector == 2'(s))) begin
          states[s] = SECTOR_EMPTY;
        end else if (front_select[i] & drain_complete[s]) begin
          states[s] = SECTOR_PENDING;
        end else if (front_select[i] & drain_partial[s]) begin
          states[s] = SECTOR_WANTED;
        end else if (w2_write & w2_select[i] & (w2_sector == 2'(s)) & (states[s] == SECTOR_EMPTY)) begin
          states[s] = SECTOR_BUFFERED;
        end else if (complete_select[i] & (complete_sector == 2'(s))) begin
          states[s] = SECTOR_EMPTY;
        end
      end
      line_state_next[i] = states;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      line_state_q <= {256{SECTOR_EMPTY}};
    end else begin
      line_state_q <= line_state_next;
    end
  end

  // a buffered sector that a full-mask write has landed on is complete
  // a drain classifies every buffered sector of its line, so it clears the
  // line's flags, but not that of an empty sector filled at the same edge
  logic [63:0][3:0] line_full_next;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      logic [3:0][1:0] states;
      logic [3:0]      fulls;
      states = line_state_q[i];
      fulls  = line_full_q[i];
      for (int s = 0; s < 4; s++) begin
        logic full_landing;
        full_landing = w2_write & w2_full & w2_select[i] & (w2_sector == 2'(s));
        fulls[s]     = (full_landing & (states[s] == SECTOR_EMPTY))
                     | ((fulls[s] | (full_landing & (states[s] == SECTOR_BUFFERED))) & ~(drain_pop & front_select[i]));
      end
      line_full_next[i] = fulls;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      line_full_q <= '0;
    end else begin
      line_full_q <= line_full_next;
    end
  end

  // line tags
  for (genvar i = 0; i < 64; i++) begin : gen_line
    logic line_clk;
    logic [32:0] tag_q;

    wmu_clock_gate u_gate_line (
      .clk         (clk),
      .enable      (allocate & free_select[i]),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      tag_q <= w1_address[34:2];
    end

    assign line_tag_q[i] = tag_q;
  end

  // age queue, oldest line in slot 0, a line index and its queue time stamp per slot
  // the queue moves up a slot on each drain, so the front line and the line
  // behind it are read from slots 0 and 1 without a multiplexer; the two
  // slots behind the last line are free and are written in every cycle, and
  // only the count waits for the pushes
  // stamps are one bit wider than the timeout, which keeps a line that waits
  // past the longest timeout from reading as young when the counter wraps
  logic [63:0][5:0]  queue_line_q;
  logic [63:0][16:0] queue_stamp_q;
  logic [63:0][5:0]  queue_line_next;
  logic [63:0][16:0] queue_stamp_next;
  logic [6:0]  queue_count_q;
  logic [6:0]  queue_count_kept;
  logic [6:0]  queue_count_next;
  logic [16:0] front_stamp;
  logic [5:0]  second_line;
  logic [16:0] second_stamp;

  always_comb begin
    queue_count_kept = queue_count_q - {6'd0, drain_dequeue};
    queue_count_next = queue_count_kept + {6'd0, push_first} + {6'd0, push_second};
    for (int k = 0; k < 64; k++) begin
      logic first_here;
      logic second_here;
      first_here  = drain_dequeue ? (queue_count_q == 7'(k + 1)) : (queue_count_q == 7'(k));
      second_here = drain_dequeue ? (queue_count_q == 7'(k)) : (queue_count_q == 7'(k - 1));
      if (first_here) begin
        queue_line_next[k]  = push_first_line;
        queue_stamp_next[k] = now_q;
      end else if (second_here) begin
        queue_line_next[k]  = push_line;
        queue_stamp_next[k] = now_q;
      end else if (drain_dequeue & (k < 63)) begin
        queue_line_next[k]  = queue_line_q[(k + 1) % 64];
        queue_stamp_next[k] = queue_stamp_q[(k + 1) % 64];
      end else begin
        queue_line_next[k]  = queue_line_q[k];
        queue_stamp_next[k] = queue_stamp_q[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    queue_line_q  <= queue_line_next;
    queue_stamp_q <= queue_stamp_next;
  end

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      queue_count_q <= '0;
    end else begin
      queue_count_q <= queue_count_next;
    end
  end

  assign front_line   = queue_line_q[0];
  assign front_stamp  = queue_stamp_q[0];
  assign second_line  = queue_line_q[1];
  assign second_stamp = queue_stamp_q[1];

  // drain choice
  // the front line is drained when no miss entry of it is live or requested,
  // a miss entry is free and the complete-sector queue has room; a line that
  // needs its valid words read waits in
  // DRAIN_LOOK for a cycle with F1 free of beats, and is classified in DRAIN_READ
  // a line is never drained before its third cycle in the queue, which lets the
  // writes that follow its first one land before it is classified
  localparam logic [6:0] FULL_WATERMARK = 7'd32;

  logic        due_q;
  logic        front_fill_q;
  logic        front_read_q;
  logic        drain_ready;
  logic        drain_look;
  logic        full_drain_q;
  logic        full_drain_next;
  logic        job_room;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      front_select[i] = (front_line == 6'(i));
    end
    front_tag   = line_tag_q[front_line];
    drain_ready = (drain_state_q == DRAIN_IDLE) & due_q & ~front_fill_q & entry_free & job_room;
    drain_quick = drain_ready & ~front_read_q;
    drain_look  = drain_ready & front_read_q;
    drain_read  = (drain_state_q == DRAIN_LOOK) & job_room & ~beat_in_f1;
    drain_pop   = drain_quick | drain_classify;
    drain_line  = front_line;
  end

  // the front's age, its fill and read flags and the queue's fill level are
  // judged a cycle ahead, for the front that the queue will hold then, so the
  // drain starts from flops; a front loaded into an empty queue is in its
  // first cycle and is never due, so its flags are not needed
  logic [16:0] now_next;
  logic [3:0]  level_select;
  logic [3:0]  level_crowded;
  logic [3:0]  level_full;
  logic [3:0]  level_busy;
  logic [16:0] front_age_next;
  logic [16:0] second_age_next;
  logic [6:0]  watermark_next;
  logic        crowded_next;
  logic        front_due_next;
  logic        second_due_next;
  logic        due_next;

  // queue lengths after this edge, one less than the count to two more, are
  // compared before the drain and the pushes pick one
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      logic [7:0] level;
      level            = {1'b0, queue_count_q} + 8'(d) - 8'd1;
      level_crowded[d] = (level >= {1'b0, watermark_next});
      level_full[d]    = (level >= {1'b0, FULL_WATERMARK});
      level_busy[d]    = (level != 8'd0);
    end
    level_select[0] = drain_dequeue & ~push_first;
    level_select[1] = (drain_dequeue & push_first & ~push_second) | (~drain_dequeue & ~push_first);
    level_select[2] = (drain_dequeue & push_second) | (~drain_dequeue & push_first & ~push_second);
    level_select[3] = ~drain_dequeue & push_second;
  end

  always_comb begin
    now_next        = now_q + 17'd1;
    front_age_next  = now_next - front_stamp;
    second_age_next = now_next - second_stamp;
    watermark_next  = (drain_watermark_next > 7'd64) ? 7'd64 : drain_watermark_next;
    full_drain_next = (need_line & ~free_found_q) | (full_drain_q & |(level_select & level_busy));
    crowded_next    = |(level_select & level_crowded) | ~free_found_next
                    | (full_drain_next & |(level_select & level_full));
    front_due_next  = (front_age_next >= 17'd3) & ((front_age_next >= {1'b0, merge_timeout_next}) | crowded_next);
    second_due_next = (second_age_next >= 17'd3) & ((second_age_next >= {1'b0, merge_timeout_next}) | crowded_next);
    due_next        = (queue_count_kept != 7'd0) & (drain_dequeue ? second_due_next : front_due_next);
  end

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      due_q <= 1'b0;
    end else begin
      due_q <= due_next;
    end
  end


  // sector flags of the next front: a line that is not drained at this edge
  // changes a buffered or complete sector only by the write landing from W2
  function automatic logic [7:0] flags_ahead(input logic [3:0][1:0] states, input logic [3:0] fulls,
                                             input logic [3:0] landing, input logic landing_full);
    logic [3:0] buffered;
    logic [3:0] full;
    for (int s = 0; s < 4; s++) begin
      logic empty;
      empty       = (states[s] == SECTOR_EMPTY);
      buffered[s] = (states[s] == SECTOR_BUFFERED) | (landing[s] & empty);
      full[s]     = fulls[s] | (landing[s] & landing_full & (empty | (states[s] == SECTOR_BUFFERED)));
    end
    return {full, buffered};
  endfunction

  logic [3:0][1:0] front_states;
  logic [3:0][1:0] second_states;
  logic [3:0] front_landing;
  logic [3:0] second_landing;
  logic [3:0] front_reread;
  logic [3:0] second_reread;
  logic [7:0] front_flags_next;
  logic [7:0] second_flags_next;

  // a partial write landing on a buffered sector that is not complete sets the read flag
  always_comb begin
    front_states  = line_state_q[front_line];
    second_states = line_state_q[second_line];
    for (int s = 0; s < 4; s++) begin
      front_landing[s]  = w2_write & (w2_line == front_line) & (w2_sector == 2'(s));
      second_landing[s] = w2_write & (w2_line == second_line) & (w2_sector == 2'(s));
      front_reread[s]   = front_landing[s] & ~w2_full & (front_states[s] == SECTOR_BUFFERED);
      second_reread[s]  = second_landing[s] & ~w2_full & (second_states[s] == SECTOR_BUFFERED);
    end
    front_flags_next  = flags_ahead(front_states, line_full_q[front_line], front_landing, w2_full);
    second_flags_next = flags_ahead(second_states, line_full_q[second_line], second_landing, w2_full);
  end

  always_ff @(posedge clk) begin
    {front_full_q, front_buffered_q} <= drain_dequeue ? second_flags_next : front_flags_next;
  end

  // fill and read flags of the next front, with the late release and landing
  // terms applied after the lookup
  logic front_fill_next;
  logic second_fill_next;
  logic front_read_next;
  logic second_read_next;

  always_comb begin
    front_fill_next  = (line_fill_q[front_line] & ~(entry_release & (entry_release_line == front_line)))
                     | (allocate_entry & (allocate_line == front_line));
    second_fill_next = (line_fill_q[second_line] & ~(entry_release & (entry_release_line == second_line)))
                     | (allocate_entry & (allocate_line == second_line));
    front_read_next  = line_read_q[front_line] | |(front_reread & ~line_full_q[front_line]);
    second_read_next = line_read_q[second_line] | |(second_reread & ~line_full_q[second_line]);
  end

  always_ff @(posedge clk) begin
    front_fill_q <= drain_dequeue ? second_fill_next : front_fill_next;
    front_read_q <= drain_dequeue ? second_read_next : front_read_next;
  end

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      drain_state_q <= DRAIN_IDLE;
    end else begin
      case (drain_state_q)
        DRAIN_IDLE: begin
          if (drain_look) begin
            drain_state_q <= DRAIN_LOOK;
          end
        end
        DRAIN_LOOK: begin
          if (drain_read) begin
            drain_state_q <= DRAIN_READ;
          end
        end
        default: begin
          drain_state_q <= DRAIN_IDLE;
        end
      endcase
    end
  end

  // full directory
  // a line leaves the directory only when its fill or complete sectors have
  // been written, so a directory that drains only when it is full takes a
  // write in every second cycle at best; once a write has found no free line,
  // the queue is drained down to FULL_WATERMARK lines, which leaves room for
  // the lines still being written, until the queue is next empty
  always_ff @(posedge clk) begin
    if (rst_sync) begin
      full_drain_q <= 1'b0;
    end else begin
      full_drain_q <= full_drain_next;
    end
  end

  // complete sectors waiting for a free F1 slot, lines in drain order
  // a buffered full-mask write needs one F1 slot, and the slots come only
  // between beats, so the queue is deep enough to keep drains going behind it
  // the head is held in registers of its own, with its tag, which keeps the
  // queue's read and the tag lookup off the F1 paths
  localparam int JOB_DEPTH = 16;
  localparam int BACK_DEPTH = JOB_DEPTH - 1;

  logic        job_head_valid_q;
  logic [5:0]  job_head_line_q;
  logic [3:0]  job_head_mask_q;
  logic [32:0] job_head_tag_q;
  logic [BACK_DEPTH-1:0][3:0] back_mask_q;
  logic [BACK_DEPTH-1:0][5:0] back_line_q;
  logic [3:0]  back_head_q;
  logic [3:0]  back_tail_q;
  logic [4:0]  back_count_q;
  logic [4:0]  job_count_q;
  logic        job_load;
  logic        job_pop;
  logic        job_head_load;
  logic        back_push;
  logic        back_pop;
  logic [3:0]  job_left;
  logic [5:0]  back_head_line;
  logic        job_blocked;

  function automatic logic [3:0] next_back(input logic [3:0] slot);
    return (slot == 4'(BACK_DEPTH - 1)) ? 4'd0 : slot + 4'd1;
  endfunction

  assign job_load = drain_pop & (|drain_complete);
  assign job_room = (job_count_q != 5'(JOB_DEPTH));

  // a complete sector of a line with a queued direct write waits for it
  always_comb begin
    job_blocked = 1'b0;
    for (int q = 0; q < DIRECT_DEPTH; q++) begin
      job_blocked = job_blocked | (direct_queue_valid[q] & (direct_queue_line_address[q] == job_head_tag_q));
    end
  end

  always_comb begin
    complete_sector = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (job_head_mask_q[s]) begin
        complete_sector = 2'(s);
      end
    end
    complete_request          = job_head_valid_q & ~job_blocked;
    complete_line             = job_head_line_q;
    complete_line_address     = job_head_tag_q;
    job_left                  = job_head_mask_q;
    job_left[complete_sector] = 1'b0;
    job_pop                   = complete_grant & (job_left == 4'd0);
    back_pop                  = job_pop & (back_count_q != 5'd0);
    job_head_load             = (job_load & (~job_head_valid_q | (job_pop & (back_count_q == 5'd0)))) | back_pop;
    back_push                 = job_load & ~(~job_head_valid_q | (job_pop & (back_count_q == 5'd0)));
    back_head_line            = back_line_q[back_head_q];
  end

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      job_head_valid_q <= 1'b0;
      job_head_mask_q  <= '0;
      back_head_q      <= '0;
      back_tail_q      <= '0;
      back_count_q     <= '0;
      job_count_q      <= '0;
    end else begin
      job_head_valid_q <= job_head_load | (job_head_valid_q & ~job_pop);
      if (back_pop) begin
        job_head_mask_q <= back_mask_q[back_head_q];
      end else if (job_head_load) begin
        job_head_mask_q <= drain_complete;
      end else if (complete_grant) begin
        job_head_mask_q <= job_left;
      end
      if (back_pop) begin
        back_head_q <= next_back(back_head_q);
      end
      if (back_push) begin
        back_tail_q <= next_back(back_tail_q);
      end
      back_count_q <= back_count_q + {4'd0, back_push} - {4'd0, back_pop};
      job_count_q  <= job_count_q + {4'd0, job_load} - {4'd0, job_pop};
    end
  end

  // The line and tag registers load whenever the head is empty or leaves, so the gate's enable does not wait
  // for the drain's classification. A value loaded without a job is never read, because the head stays invalid.
  logic head_clk;
  logic head_open;

  assign head_open = ~job_head_valid_q | job_pop;

  wmu_clock_gate u_gate_job_head (
    .clk         (clk),
    .enable      (head_open),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    job_head_line_q <= back_pop ? back_head_line : front_line;
    job_head_tag_q  <= back_pop ? line_tag_q[back_head_line] : front_tag;
  end

  always_ff @(posedge clk) begin
    if (back_push) begin
      back_mask_q[back_tail_q] <= drain_complete;
      back_line_q[back_tail_q] <= front_line;
    end
  end

  // lines with a complete sector not yet read hold back their fill requests
  // the flags are registered, a cycle late, which the compares of the fill
  // path cover: a line's fill is picked no earlier than two edges after its
  // drain, and a read sector is in F2 in the cycle after its read edge
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      logic [3:0][1:0] states;
      states = line_state_q[i];
      line_pending[i] <= (states[0] == SECTOR_PENDING) | (states[1] == SECTOR_PENDING)
                       | (states[2] == SECTOR_PENDING) | (states[3] == SECTOR_PENDING);
    end
  end

  // time base
  always_ff @(posedge clk) begin
    if (rst_sync) begin
      now_q <= '0;
    end else begin
      now_q <= now_next;
    end
  end

endmodule
