module wmu_line_dir
  import wmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_sync,
  input  logic         scan_en,

  // W1 request at the skid buffer head
  input  logic         head_valid,
  input  logic [1:0]   head_op,
  input  logic [34:0]  head_address,
  input  logic [31:0]  head_mask,
  output logic         head_pop,

  input  logic [15:0]  merge_timeout,
  input  logic [6:0]   drain_watermark,

  // miss table
  input  logic         entry_match,
  input  logic         entry_free,
  input  logic         drain_busy,
  output logic [32:0]  drain_line_address,
  output logic         allocate_entry,
  output logic [5:0]   allocate_line,
  output logic [3:0]   allocate_wanted,

  // W2
  output logic         w2_load,
  output logic [5:0]   w2_load_line,
  output logic         w2_load_first,
  input  logic         w2_valid,
  input  logic [5:0]   w2_line,
  input  logic [1:0]   w2_sector,
  input  logic [31:0]  w2_mask,
  input  logic         w2_done,
  input  logic         w2_write,

  // direct path
  input  logic         direct_room,
  output logic         direct_load,

  // drain read of the byte-valid words
  output logic         drain_read,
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
  logic [63:0][32:0]     line_tag_q;
  logic [63:0][16:0]     line_stamp_q;
  logic [63:0][3:0][1:0] line_state_q;

  logic [63:0][5:0] queue_line_q;
  logic [5:0]  queue_head_q;
  logic [5:0]  queue_tail_q;
  logic [6:0]  queue_count_q;
  logic        front_valid_q;
  logic [5:0]  front_line_q;
  logic [16:0] front_stamp_q;

  drain_state_t drain_state_q;
  logic [5:0]  drain_line_q;
  logic [32:0] drain_tag_q;

  logic [3:0]  job_mask_q;
  logic [5:0]  job_line_q;
  logic [32:0] job_tag_q;

  logic [16:0] now_q;
  logic [6:0]  lines_held_q;

  // W1 tag compare
  logic [32:0] w1_line_address;
  logic [1:0]  w1_sector;
  logic [63:0] hit;
  logic        line_hit;
  logic [5:0]  hit_line;
  logic [1:0]  hit_state;
  logic        hit_queued;
  logic        free_found;
  logic [5:0]  free_line;

  assign w1_line_address = head_address[34:2];
  assign w1_sector       = head_address[1:0];

  logic [3:0][1:0] hit_states;

  always_comb begin
    hit_line   = '0;
    hit_states = '0;
    hit_queued = 1'b0;
    for (int i = 0; i < 64; i++) begin
      hit[i] = head_valid & line_valid_q[i] & (line_tag_q[i] == w1_line_address);
      if (hit[i]) begin
        hit_line   = hit_line | 6'(i);
        hit_states = hit_states | line_state_q[i];
        hit_queued = hit_queued | line_queued_q[i];
      end
    end
    line_hit   = |hit;
    hit_state = hit_states[w1_sector];
  end

  always_comb begin
    free_found = 1'b0;
    free_line  = '0;
    for (int i = 63; i >= 0; i--) begin
      if (!line_valid_q[i]) begin
        free_found = 1'b1;
        free_line  = 6'(i);
      end
    end
  end

  // W1 decision
  logic w1_write;
  logic go_direct;
  logic allocate;
  logic to_buffer;
  logic w2_free;
  logic same_sector_landing;
  logic drain_pop;
  logic requeue;
  logic push;
  logic [5:0] push_line;

  assign drain_pop = (drain_state_q == DRAIN_READ);

  // a line is allocated even while W2 is busy, and the stalled write then hits it
  always_comb begin
    w1_write      = head_valid & (head_op == 2'd0) & (|head_mask);
    go_direct     = w1_write & ~line_hit & ~entry_match & (&head_mask);
    allocate      = w1_write & ~line_hit & ~go_direct & free_found;
    to_buffer     = w1_write & (line_hit | allocate);
    w2_free       = ~w2_valid | w2_done;
    w2_load       = to_buffer & w2_free;
    w2_load_line  = line_hit ? hit_line : free_line;
    direct_load   = go_direct & direct_room;
    head_pop      = head_valid & (~w1_write | w2_load | direct_load);

    // the write ahead in W2 may make the sector buffered at this edge
    same_sector_landing = w2_write & (w2_line == hit_line) & (w2_sector == w1_sector);
    w2_load_first = ~line_hit | ((hit_state == SECTOR_EMPTY) & ~same_sector_landing);

    // a line popped by the drain at this edge must be queued again
    requeue   = w2_load & line_hit & (~hit_queued | (drain_pop & (drain_line_q == hit_line)));
    push      = allocate | requeue;
    push_line = allocate ? free_line : hit_line;
  end

  // drain snapshot of the line in DRAIN_READ
  logic [3:0]  drain_complete;
  logic [3:0]  drain_partial;
  logic [3:0][31:0] drain_field;

  assign drain_field[0] = valid_word_low[31:0];
  assign drain_field[1] = valid_word_low[63:32];
  assign drain_field[2] = valid_word_high[31:0];
  assign drain_field[3] = valid_word_high[63:32];

  logic [3:0][1:0] drain_states;

  always_comb begin
    drain_states = line_state_q[drain_line_q];
    for (int s = 0; s < 4; s++) begin
      logic was_buffered;
      logic landing;
      logic [31:0] bits;
      was_buffered = (drain_states[s] == SECTOR_BUFFERED);
      landing      = w2_write & (w2_line == drain_line_q) & (w2_sector == 2'(s));
      bits         = (was_buffered ? drain_field[s] : 32'h0) | (landing ? w2_mask : 32'h0);
      drain_complete[s] = (was_buffered | landing) & (&bits);
      drain_partial[s]  = (was_buffered | landing) & ~(&bits);
    end
  end

  assign allocate_entry     = drain_pop & (|drain_partial);
  assign allocate_line      = drain_line_q;
  assign allocate_wanted    = drain_partial;
  assign drain_line_address = drain_tag_q;

  // line release
  logic [63:0] release_line;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      release_line[i] = line_valid_q[i] & ~line_queued_q[i] & ~hit[i] & (line_state_q[i] == {4{SECTOR_EMPTY}})
                      & ~(w2_valid & (w2_line == 6'(i)))
                      & ~(f2_valid & (f2_line == 6'(i)))
                      & ~(f3_valid & (f3_line == 6'(i)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      line_valid_q  <= '0;
      line_queued_q <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (allocate & (free_line == 6'(i))) begin
          line_valid_q[i] <= 1'b1;
        end else if (release_line[i]) begin
          line_valid_q[i] <= 1'b0;
        end
        if (push & (push_line == 6'(i))) begin
          line_queued_q[i] <= 1'b1;
        end else if (drain_pop & (drain_line_q == 6'(i))) begin
          line_queued_q[i] <= 1'b0;
        end
      end
    end
  end

  // sector states
  logic [63:0][3:0][1:0] line_state_next;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      logic [3:0][1:0] states;
      states = line_state_q[i];
      for (int s = 0; s < 4; s++) begin
        if (allocate & (free_line == 6'(i))) begin
          states[s] = SECTOR_EMPTY;
        end else if (drain_pop & (drain_line_q == 6'(i))) begin
          if (drain_complete[s]) begin
            states[s] = SECTOR_PENDING;
          end else if (drain_partial[s]) begin
            states[s] = SECTOR_WANTED;
          end
        end else if (w2_write & (w2_line == 6'(i)) & (w2_sector == 2'(s)) & (states[s] == SECTOR_EMPTY)) begin
          states[s] = SECTOR_BUFFERED;
        end else if (beat_merge & (beat_line == 6'(i)) & (beat_sector == 2'(s))) begin
          states[s] = SECTOR_EMPTY;
        end else if (complete_grant & (complete_line == 6'(i)) & (complete_sector == 2'(s))) begin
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

  // tag and age stamp
  // stamps are one bit wider than the timeout, which keeps a line that waits
  // past the longest timeout from reading as young when the counter wraps
  for (genvar i = 0; i < 64; i++) begin : gen_line
    logic line_clk;

    wmu_clock_gate u_gate_line (
      .clk         (clk),
      .enable      (push & (push_line == 6'(i))),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    logic [32:0] tag_q;
    logic [16:0] stamp_q;

    always_ff @(posedge line_clk) begin
      tag_q   <= w1_line_address;
      stamp_q <= now_q;
    end

    assign line_tag_q[i]   = tag_q;
    assign line_stamp_q[i] = stamp_q;
  end

  // age queue
  logic [6:0] queue_count_next;
  logic [6:0] queue_count_kept;
  logic [5:0] queue_head_next;

  always_comb begin
    queue_count_kept = queue_count_q - {6'd0, drain_pop};
    queue_count_next = queue_count_kept + {6'd0, push};
    queue_head_next  = queue_head_q + {5'd0, drain_pop};
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_line_q[queue_tail_q] <= push_line;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      queue_head_q  <= '0;
      queue_tail_q  <= '0;
      queue_count_q <= '0;
      front_valid_q <= 1'b0;
    end else begin
      queue_head_q  <= queue_head_next;
      queue_tail_q  <= queue_tail_q + {5'd0, push};
      queue_count_q <= queue_count_next;
      front_valid_q <= (queue_count_next != 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_count_kept == 7'd0) begin
      front_line_q  <= push_line;
      front_stamp_q <= now_q;
    end else begin
      front_line_q  <= queue_line_q[queue_head_next];
      front_stamp_q <= line_stamp_q[queue_line_q[queue_head_next]];
    end
  end

  // drain choice
  logic [6:0]  watermark_effective;
  logic [16:0] front_age;
  logic        drain_due;
  logic        drain_start;
  logic        drain_clk;

  always_comb begin
    watermark_effective = (drain_watermark > 7'd64) ? 7'd64 : drain_watermark;
    front_age           = now_q - front_stamp_q;
    drain_due           = (front_age >= {1'b0, merge_timeout}) | (lines_held_q >= watermark_effective);
    drain_start         = (drain_state_q == DRAIN_IDLE) & front_valid_q & drain_due;
    drain_read          = (drain_state_q == DRAIN_LOOK) & ~drain_busy & entry_free & (job_mask_q == 4'd0) & ~beat_in_f1;
    drain_line          = drain_line_q;
  end

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      drain_state_q <= DRAIN_IDLE;
    end else begin
      case (drain_state_q)
        DRAIN_IDLE: begin
          if (drain_start) begin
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

  wmu_clock_gate u_gate_drain (
    .clk         (clk),
    .enable      (drain_start),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_line_q <= front_line_q;
    drain_tag_q  <= line_tag_q[front_line_q];
  end

  // complete sectors waiting for a free F1 slot
  logic job_load;
  logic job_clk;

  assign job_load = drain_pop & (|drain_complete);

  always_comb begin
    complete_sector = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (job_mask_q[s]) begin
        complete_sector = 2'(s);
      end
    end
    complete_request      = (job_mask_q != 4'd0);
    complete_line         = job_line_q;
    complete_line_address = job_tag_q;
  end

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      job_mask_q <= '0;
    end else if (job_load) begin
      job_mask_q <= drain_complete;
    end else if (complete_grant) begin
      job_mask_q[complete_sector] <= 1'b0;
    end
  end

  wmu_clock_gate u_gate_job (
    .clk         (clk),
    .enable      (job_load),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_line_q <= drain_line_q;
    job_tag_q  <= drain_tag_q;
  end

  // time base and occupancy
  logic [6:0] lines_valid_count;

  always_comb begin
    lines_valid_count = '0;
    for (int i = 0; i < 64; i++) begin
      lines_valid_count = lines_valid_count + {6'd0, line_valid_q[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      now_q        <= '0;
      lines_held_q <= '0;
    end else begin
      now_q        <= now_q + 17'd1;
      lines_held_q <= lines_valid_count;
    end
  end

endmodule
