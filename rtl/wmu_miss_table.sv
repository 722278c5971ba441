module wmu_miss_table
  import wmu_pkg::*;
#(
  parameter int MISS_ENTRIES = 24
) (
  input  logic             clk,
  input  logic             rst_sync,
  input  logic             rst_gate,
  input  logic             scan_en,
  input  logic             ecc_enable,

  // W1 compare, made on the skid head and taken with it into W1
  input  logic             head_valid,
  input  logic [32:0]      head_line_address,
  input  logic             w1_advance,
  output logic             entry_match,

  // drain
  output logic             entry_free,
  output logic             entry_release,
  output logic [5:0]       entry_release_line,
  input  logic             allocate_entry,
  input  logic [5:0]       allocate_line,
  input  logic [3:0]       allocate_wanted,
  input  logic [32:0]      allocate_address,
  output logic [5:0]       allocate_id,

  // lookups by the beat id at the head of each return port
  input  logic [1:0][5:0]  lookup_id,
  input  logic [1:0][1:0]  lookup_sector,
  output logic [1:0]       lookup_live,
  output logic [1:0][5:0]  lookup_line,
  output logic [1:0][32:0] lookup_line_address,
  output logic [1:0]       lookup_ecc,

  // beat merged in F1
  input  logic             beat_merge,
  input  logic [5:0]       merge_id,
  input  logic [1:0]       merge_sector,

  // merged sector leaving on l2_wr
  input  logic             retire_valid,
  input  logic [5:0]       retire_id,
  input  logic [1:0]       retire_sector,

  // writes still on their way to the bank
  input  logic [63:0]      line_pending,
  input  logic             f2_valid,
  input  logic [32:0]      f2_line_address,
  input  logic             f3_valid,
  input  logic [32:0]      f3_line_address,
  input  logic             f4_valid,
  input  logic [32:0]      f4_line_address,
  input  logic [2:0]       bank_queue_valid,
  input  logic [2:0][32:0] bank_queue_line_address,
  input  logic [DIRECT_DEPTH-1:0]       direct_queue_valid,
  input  logic [DIRECT_DEPTH-1:0][32:0] direct_queue_line_address,

  output logic             fill_req_valid,
  input  logic             fill_req_ready,
  output logic [5:0]       fill_req_id,
  output logic [32:0]      fill_req_line,
  output logic [3:0]       fill_req_sectors
);

  logic [MISS_ENTRIES-1:0] entry_valid_q;
  logic [MISS_ENTRIES-1:0] entry_requested_q;
  logic [MISS_ENTRIES-1:0] entry_ecc_q;
  logic [MISS_ENTRIES-1:0][3:0]  entry_wanted_q;
  logic [MISS_ENTRIES-1:0][3:0]  entry_merged_q;
  logic [MISS_ENTRIES-1:0][3:0]  entry_pending_q;
  logic [MISS_ENTRIES-1:0][32:0] entry_line_address_q;
  logic [MISS_ENTRIES-1:0][5:0]  entry_line_q;

  // line compare, registered
  logic       head_match;
  logic       entry_match_q;
  logic [5:0] free_id;

  always_comb begin
    head_match = 1'b0;
    for (int k = 0; k < MISS_ENTRIES; k++) begin
      head_match = head_match | (entry_valid_q[k] & (entry_line_address_q[k] == head_line_address));
    end
  end

  always_comb begin
    free_id = '0;
    for (int k = MISS_ENTRIES - 1; k >= 0; k--) begin
      if (!entry_valid_q[k]) begin
        free_id = 6'(k);
      end
    end
  end

  // an entry that goes live after the compare is for a line in the directory,
  // which W1 hits, so a stale miss here never sends a write direct
  always_ff @(posedge clk) begin
    if (w1_advance) begin
      entry_match_q <= head_valid & head_match;
    end
  end

  assign entry_match = entry_match_q;

  assign allocate_id = free_id;

  // lookups, indexed over a table padded to 64 ids so that each is a mux tree
  logic [63:0]       table_valid;
  logic [63:0][3:0]  table_open;
  logic [63:0][5:0]  table_line;
  logic [63:0][32:0] table_line_address;
  logic [63:0]       table_ecc;

  always_comb begin
    table_valid        = '0;
    table_open         = '0;
    table_line         = '0;
    table_line_address = '0;
    table_ecc          = '0;
    for (int k = 0; k < MISS_ENTRIES; k++) begin
      table_valid[k]        = entry_valid_q[k];
      table_open[k]         = entry_wanted_q[k] & ~entry_merged_q[k];
      table_line[k]         = entry_line_q[k];
      table_line_address[k] = entry_line_address_q[k];
      table_ecc[k]          = entry_ecc_q[k];
    end
    for (int p = 0; p < 2; p++) begin
      logic [3:0] open_sectors;
      open_sectors           = table_open[lookup_id[p]];
      lookup_live[p]         = table_valid[lookup_id[p]] & open_sectors[lookup_sector[p]];
      lookup_line[p]         = table_line[lookup_id[p]];
      lookup_line_address[p] = table_line_address[lookup_id[p]];
      lookup_ecc[p]          = table_ecc[lookup_id[p]];
    end
  end

  // fill request candidate, lowest unrequested entry
  logic        pick_found;
  logic [5:0]  pick_id;
  logic [32:0] pick_line;
  logic [5:0]  pick_index;
  logic [3:0]  pick_sectors;
  logic        candidate_valid_q;
  logic [5:0]  candidate_id_q;
  logic [32:0] candidate_line_q;
  logic [5:0]  candidate_index_q;
  logic [3:0]  candidate_sectors_q;
  logic        candidate_blocked;
  logic        candidate_take;
  logic        candidate_load;
  logic        candidate_clk;

  always_comb begin
    pick_found   = 1'b0;
    pick_id      = '0;
    pick_line    = '0;
    pick_index   = '0;
    pick_sectors = '0;
    for (int k = MISS_ENTRIES - 1; k >= 0; k--) begin
      if (entry_valid_q[k] & ~entry_requested_q[k]) begin
        pick_found   = 1'b1;
        pick_id      = 6'(k);
        pick_line    = entry_line_address_q[k];
        pick_index   = entry_line_q[k];
        pick_sectors = entry_wanted_q[k];
      end
    end
  end

  // the bank read must see every older write to the line
  always_comb begin
    candidate_blocked = line_pending[candidate_index_q]
                      | (f2_valid & (f2_line_address == candidate_line_q))
                      | (f3_valid & (f3_line_address == candidate_line_q))
                      | (f4_valid & (f4_line_address == candidate_line_q));
    for (int q = 0; q < 3; q++) begin
      candidate_blocked = candidate_blocked | (bank_queue_valid[q] & (bank_queue_line_address[q] == candidate_line_q));
    end
    for (int q = 0; q < DIRECT_DEPTH; q++) begin
      candidate_blocked = candidate_blocked | (direct_queue_valid[q] & (direct_queue_line_address[q] == candidate_line_q));
    end
  end

  logic fill_valid_q;
  logic transfer;
  logic fill_clk;

  assign fill_req_valid = fill_valid_q & ~rst_gate;
  assign transfer       = fill_valid_q & ~rst_sync & fill_req_ready;
  assign candidate_take = candidate_valid_q & ~candidate_blocked & (~fill_valid_q | fill_req_ready);
  assign candidate_load = pick_found & (~candidate_valid_q | candidate_take);

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      candidate_valid_q <= 1'b0;
      fill_valid_q      <= 1'b0;
    end else begin
      candidate_valid_q <= candidate_load | (candidate_valid_q & ~candidate_take);
      fill_valid_q      <= candidate_take | (fill_valid_q & ~transfer);
    end
  end

  wmu_clock_gate u_gate_candidate (
    .clk         (clk),
    .enable      (candidate_load),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_id_q      <= pick_id;
    candidate_line_q    <= pick_line;
    candidate_index_q   <= pick_index;
    candidate_sectors_q <= pick_sectors;
  end

  wmu_clock_gate u_gate_fill (
    .clk         (clk),
    .enable      (candidate_take),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_req_id      <= candidate_id_q;
    fill_req_line    <= candidate_line_q;
    fill_req_sectors <= candidate_sectors_q;
  end

  // entry control
  logic [MISS_ENTRIES-1:0]      entry_valid_next;
  logic [MISS_ENTRIES-1:0]      entry_requested_next;
  logic [MISS_ENTRIES-1:0][3:0] entry_wanted_next;
  logic [MISS_ENTRIES-1:0][3:0] entry_merged_next;
  logic [MISS_ENTRIES-1:0][3:0] entry_pending_next;

  always_comb begin
    for (int k = 0; k < MISS_ENTRIES; k++) begin
      entry_valid_next[k]     = entry_valid_q[k];
      entry_requested_next[k] = entry_requested_q[k];
      entry_wanted_next[k]    = entry_wanted_q[k];
      entry_merged_next[k]    = entry_merged_q[k];
      entry_pending_next[k]   = entry_pending_q[k];
      if (allocate_entry & (free_id == 6'(k))) begin
        entry_valid_next[k]     = 1'b1;
        entry_requested_next[k] = 1'b0;
        entry_wanted_next[k]    = allocate_wanted;
        entry_merged_next[k]    = '0;
        entry_pending_next[k]   = '0;
      end else begin
        if (entry_valid_q[k] & (entry_merged_q[k] == entry_wanted_q[k]) & (entry_pending_q[k] == 4'd0)) begin
          entry_valid_next[k] = 1'b0;
        end
        if (candidate_load & (pick_id == 6'(k))) begin
          entry_requested_next[k] = 1'b1;
        end
        if (beat_merge & (merge_id == 6'(k))) begin
          entry_merged_next[k]  = entry_merged_next[k] | (4'b0001 << merge_sector);
          entry_pending_next[k] = entry_pending_next[k] | (4'b0001 << merge_sector);
        end
        if (retire_valid & (retire_id == 6'(k))) begin
          entry_pending_next[k] = entry_pending_next[k] & ~(4'b0001 << retire_sector);
        end
      end
    end
  end

  // free entries counted on the next state, so that a drain in every cycle sees
  // the entry that the request ahead of it is about to take
  logic free_one;
  logic free_two;
  logic free_one_q;
  logic free_two_q;

  always_comb begin
    free_one = 1'b0;
    free_two = 1'b0;
    for (int k = 0; k < MISS_ENTRIES; k++) begin
      free_two = free_two | (free_one & ~entry_valid_next[k]);
      free_one = free_one | ~entry_valid_next[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      free_one_q <= 1'b1;
      free_two_q <= 1'b1;
    end else begin
      free_one_q <= free_one;
      free_two_q <= free_two;
    end
  end

  assign entry_free = allocate_entry ? free_two_q : free_one_q;

  // the entry released at this edge and its line
  always_comb begin
    entry_release      = 1'b0;
    entry_release_line = '0;
    for (int k = 0; k < MISS_ENTRIES; k++) begin
      if (entry_valid_q[k] & ~entry_valid_next[k]) begin
        entry_release      = 1'b1;
        entry_release_line = entry_release_line | entry_line_q[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      entry_valid_q     <= '0;
      entry_requested_q <= '0;
      entry_wanted_q    <= '0;
      entry_merged_q    <= '0;
      entry_pending_q   <= '0;
    end else begin
      entry_valid_q     <= entry_valid_next;
      entry_requested_q <= entry_requested_next;
      entry_wanted_q    <= entry_wanted_next;
      entry_merged_q    <= entry_merged_next;
      entry_pending_q   <= entry_pending_next;
    end
  end

  // ecc enable is taken when the request transfers
  always_ff @(posedge clk) begin
    for (int k = 0; k < MISS_ENTRIES; k++) begin
      if (transfer & (fill_req_id == 6'(k))) begin
        entry_ecc_q[k] <= ecc_enable;
      end
    end
  end

  // line address and line index
  for (genvar k = 0; k < MISS_ENTRIES; k++) begin : gen_entry
    logic entry_clk;

    wmu_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (allocate_entry & (free_id == 6'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [32:0] line_address_q;
    logic [5:0]  line_q;

    always_ff @(posedge entry_clk) begin
      line_address_q <= allocate_address;
      line_q         <= allocate_line;
    end

    assign entry_line_address_q[k] = line_address_q;
    assign entry_line_q[k]         = line_q;
  end

endmodule
