module wmu_merge
  import wmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_sync,
  input  logic         rst_gate,
  input  logic         scan_en,

  // F2 beat or complete sector
  input  logic         f2_valid,
  input  logic         f2_complete,
  input  logic         f2_direct,
  input  logic [5:0]   f2_id,
  input  logic [1:0]   f2_sector,
  input  logic [5:0]   f2_line,
  input  logic [32:0]  f2_line_address,
  input  logic [255:0] f2_data,
  input  logic         f2_corrected,
  input  logic [3:0]   f2_uncorrectable,
  input  logic [255:0] sector_data,
  input  logic [31:0]  sector_byte_valid,

  // W2 write for the merge loop
  input  logic         w2_valid,
  input  logic [5:0]   w2_line,
  input  logic [1:0]   w2_sector,
  input  logic [31:0]  w2_mask,
  input  logic [255:0] w2_data,
  output logic         w2_join,

  input  logic         f1_read,
  input  logic         bank_transfer,
  output logic         admit_ok,

  // write buffer
  input  logic [1:0]   buffer_count,
  input  logic         output_valid,
  input  logic         encoder_take,
  output bank_write_t  encoder_word,
  output logic         encoder_valid,

  output logic         f3_valid,
  output logic [5:0]   f3_line,
  output logic [32:0]  f3_line_address,
  output logic [32:0]  f4_line_address,

  output logic         stat_ecc_corrected,
  output logic         stat_ecc_uncorrectable
);

  // F3 merge register
  logic         f3_valid_q;
  logic         f3_merge_q;
  logic         f3_direct_q;
  logic [5:0]   f3_id_q;
  logic [34:0]  f3_address_q;
  logic [5:0]   f3_line_q;
  logic [255:0] f3_data_q;
  logic [31:0]  f3_from_beat_q;
  logic [3:0]   f3_uncorrectable_q;

  // F4 encoder register
  logic         f4_valid_q;
  logic         f4_merge_q;
  logic [5:0]   f4_id_q;
  logic [34:0]  f4_address_q;
  logic [255:0] f4_data_q;
  logic [3:0]   f4_poison_q;

  // overlay of buffered bytes on the corrected beat
  // a direct write has no line in the buffer, so nothing is laid over it
  logic         join_f2;
  logic [255:0] f2_merged;
  logic [31:0]  f2_from_beat;

  always_comb begin
    join_f2 = w2_valid & f2_valid & ~f2_direct & (w2_line == f2_line) & (w2_sector == f2_sector);
    for (int b = 0; b < 32; b++) begin
      logic buffered;
      logic folded;
      buffered = ~f2_direct & (f2_complete | sector_byte_valid[b]);
      folded   = join_f2 & w2_mask[b];
      if (folded) begin
        f2_merged[8*b +: 8] = w2_data[8*b +: 8];
      end else if (buffered) begin
        f2_merged[8*b +: 8] = sector_data[8*b +: 8];
      end else begin
        f2_merged[8*b +: 8] = f2_data[8*b +: 8];
      end
      f2_from_beat[b] = ~buffered & ~folded;
    end
  end

  // merge loop at the merge register
  logic         join_f3;
  logic [255:0] f3_merged;
  logic [31:0]  f3_from_beat;
  logic [3:0]   f3_poison;
  logic         f3_move;

  always_comb begin
    join_f3 = w2_valid & f3_valid_q & ~f3_direct_q & (w2_line == f3_line_q) & (w2_sector == f3_address_q[1:0]);
    for (int b = 0; b < 32; b++) begin
      logic folded;
      folded = join_f3 & w2_mask[b];
      f3_merged[8*b +: 8] = folded ? w2_data[8*b +: 8] : f3_data_q[8*b +: 8];
      f3_from_beat[b]     = f3_from_beat_q[b] & ~folded;
    end
    for (int w = 0; w < 4; w++) begin
      f3_poison[w] = f3_uncorrectable_q[w] & (|f3_from_beat[8*w +: 8]);
    end
    f3_move = f3_valid_q & (~f4_valid_q | encoder_take);
    w2_join = join_f2 | join_f3;
  end

  // F3 holds while F4 is blocked and keeps folding writes
  logic f3_info_clk;
  logic f3_data_clk;
  logic f3_data_load;

  assign f3_data_load = f2_valid | (f3_valid_q & ~f3_move & join_f3);

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      f3_valid_q <= 1'b0;
    end else begin
      f3_valid_q <= f2_valid | (f3_valid_q & ~f3_move);
    end
  end

  wmu_clock_gate u_gate_f3_info (
    .clk         (clk),
    .enable      (f2_valid),
    .test_enable (scan_en),
    .gated_clk   (f3_info_clk)
  );

  always_ff @(posedge f3_info_clk) begin
    f3_merge_q         <= ~f2_complete & ~f2_direct;
    f3_direct_q        <= f2_direct;
    f3_id_q            <= f2_id;
    f3_address_q       <= {f2_line_address, f2_sector};
    f3_line_q          <= f2_line;
    f3_uncorrectable_q <= f2_uncorrectable;
  end

  wmu_clock_gate u_gate_f3_data (
    .clk         (clk),
    .enable      (f3_data_load),
    .test_enable (scan_en),
    .gated_clk   (f3_data_clk)
  );

  always_ff @(posedge f3_data_clk) begin
    f3_data_q      <= f2_valid ? f2_merged : f3_merged;
    f3_from_beat_q <= f2_valid ? f2_from_beat : f3_from_beat;
  end

  // F4
  logic f4_load;
  logic f4_clk;

  assign f4_load = f3_move;

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      f4_valid_q <= 1'b0;
    end else begin
      f4_valid_q <= f4_load | (f4_valid_q & ~encoder_take);
    end
  end

  wmu_clock_gate u_gate_f4 (
    .clk         (clk),
    .enable      (f4_load),
    .test_enable (scan_en),
    .gated_clk   (f4_clk)
  );

  always_ff @(posedge f4_clk) begin
    f4_merge_q   <= f3_merge_q;
    f4_id_q      <= f3_id_q;
    f4_address_q <= f3_address_q;
    f4_data_q    <= f3_merged;
    f4_poison_q  <= f3_poison;
  end

  // hsiao encoders
  logic [31:0] f4_check;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      f4_check[8*w +: 8] = hsiao_check(f4_data_q[64*w +: 64]) ^ (f4_poison_q[w] ? POISON_PATTERN : 8'h00);
    end
  end

  assign encoder_valid        = f4_valid_q;
  assign encoder_word.address = f4_address_q;
  assign encoder_word.data    = f4_data_q;
  assign encoder_word.check   = f4_check;
  assign encoder_word.merge   = f4_merge_q;
  assign encoder_word.id      = f4_id_q;

  // slot reservation
  // F1 and F2 never stall, so an item enters F1 only while the five slots from F3
  // to the output register can hold it and the item in F2 with the bank busy
  logic [2:0] slots_taken;
  logic [3:0] slots_next;
  logic       admit_ok_q;

  always_comb begin
    slots_taken = {2'd0, f3_valid_q} + {2'd0, f4_valid_q} + {1'b0, buffer_count} + {2'd0, output_valid};
  end

  // the admission test is made a cycle ahead on next-state counts, which keeps it off the paths from F1 to the directory
  // items enter the group from F2 and leave it only by a bank transfer
  always_comb begin
    slots_next = {1'b0, slots_taken} + {3'd0, f2_valid} - {3'd0, bank_transfer};
  end

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      admit_ok_q <= 1'b1;
    end else begin
      admit_ok_q <= (slots_next + {3'd0, f1_read}) <= 4'd4;
    end
  end

  assign admit_ok = admit_ok_q;

  assign f3_valid        = f3_valid_q;
  assign f3_line         = f3_line_q;
  assign f3_line_address = f3_address_q[34:2];
  assign f4_line_address = f4_address_q[34:2];

  // status pulses
  // the uncorrectable pulse is taken from the encoder register, after the last fold
  logic f4_new_q;
  logic stat_corrected_q;
  logic stat_uncorrectable_q;

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      f4_new_q             <= 1'b0;
      stat_corrected_q     <= 1'b0;
      stat_uncorrectable_q <= 1'b0;
    end else begin
      f4_new_q             <= f3_move;
      stat_corrected_q     <= f2_corrected;
      stat_uncorrectable_q <= f4_new_q & (|f4_poison_q);
    end
  end

  assign stat_ecc_corrected     = stat_corrected_q & ~rst_gate;
  assign stat_ecc_uncorrectable = stat_uncorrectable_q & ~rst_gate;

endmodule
