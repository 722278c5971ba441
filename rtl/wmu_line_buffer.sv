module wmu_line_buffer
  import wmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_sync,
  input  logic         scan_en,

  // W2 load from W1
  input  logic         w2_load,
  input  logic [5:0]   w2_load_line,
  input  logic [1:0]   w2_load_sector,
  input  logic         w2_load_first,
  input  logic         w2_load_full,
  input  logic [31:0]  w2_load_mask,
  input  logic [255:0] w2_load_data,

  // W2 register
  output logic         w2_valid,
  output logic [5:0]   w2_line,
  output logic [1:0]   w2_sector,
  output logic         w2_full,
  output logic [31:0]  w2_mask,
  output logic [255:0] w2_data,
  input  logic         w2_join,
  output logic         w2_done,
  output logic         w2_write,

  // reads
  input  logic [5:0]   w2_entry,
  input  logic         w2_entry_live,
  input  logic         beat_in_f1,
  input  logic [5:0]   beat_id,
  input  logic         beat_pair,
  input  logic         complete_grant,
  input  logic [5:0]   complete_line,
  input  logic [1:0]   complete_sector,
  input  logic         read_enable,
  input  logic [5:0]   read_line,
  input  logic [1:0]   read_sector,
  input  logic         read_byte_valid,
  input  logic         drain_read,
  input  logic         drain_hold,
  input  logic [5:0]   drain_line,

  // read data
  input  logic [1:0]   f2_sector,
  output logic [255:0] sector_data,
  output logic [31:0]  sector_byte_valid,
  output logic [63:0]  valid_word_low,
  output logic [63:0]  valid_word_high
);

  // W2 register, the macro input registers
  logic         w2_valid_q;
  logic [5:0]   w2_line_q;
  logic [1:0]   w2_sector_q;
  logic         w2_first_q;
  logic         w2_full_q;
  logic [31:0]  w2_mask_q;
  logic [255:0] w2_data_q;
  logic         w2_clk;

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      w2_valid_q <= 1'b0;
    end else begin
      w2_valid_q <= w2_load | (w2_valid_q & ~w2_done);
    end
  end

  wmu_clock_gate u_gate_w2 (
    .clk         (clk),
    .enable      (w2_load),
    .test_enable (scan_en),
    .gated_clk   (w2_clk)
  );

  always_ff @(posedge w2_clk) begin
    w2_line_q   <= w2_load_line;
    w2_sector_q <= w2_load_sector;
    w2_first_q  <= w2_load_first;
    w2_full_q   <= w2_load_full;
    w2_mask_q   <= w2_load_mask;
    w2_data_q   <= w2_load_data;
  end

  assign w2_valid  = w2_valid_q;
  assign w2_line   = w2_line_q;
  assign w2_sector = w2_sector_q;
  assign w2_full   = w2_full_q;
  assign w2_mask   = w2_mask_q;
  assign w2_data   = w2_data_q;

  // a write never meets a read of its macro word at one edge and waits a cycle instead
  // a beat is matched by miss entry id before it is checked against the miss table, to keep that lookup off this path
  // a write to the line being drained also waits through the classification edge
  logic read_collision;
  logic drain_collision;
  logic hold;

  always_comb begin
    read_collision  = (beat_in_f1 & w2_entry_live & (beat_id == w2_entry) & (beat_pair == w2_sector_q[1]))
                    | (complete_grant & (complete_line == w2_line_q) & (complete_sector == w2_sector_q));
    drain_collision = (drain_read | drain_hold) & (drain_line == w2_line_q);
    hold            = read_collision | drain_collision;
    w2_write        = w2_valid_q & ~w2_join & ~hold;
    w2_done         = w2_valid_q & (w2_join | ~hold);
  end

  // data macro controls
  logic [3:0]  data_read_enable;
  logic [3:0]  data_write_enable;
  logic [3:0][63:0]      data_write_mask;
  logic [3:0][3:0][63:0] data_word;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      data_read_enable[s]  = read_enable & (read_sector == 2'(s));
      data_write_enable[s] = w2_write & (w2_sector_q == 2'(s));
    end
    for (int w = 0; w < 4; w++) begin
      data_write_mask[w] = expand_mask(w2_mask_q[8*w +: 8]);
    end
  end

  // byte-valid macro controls
  // the first write to an empty sector writes the whole field, which clears stale bits without a read
  logic [1:0]  valid_read_enable;
  logic [1:0]  valid_write_enable;
  logic [5:0]  valid_read_line;
  logic [31:0] valid_field;
  logic [63:0] valid_write_data;
  logic [63:0] valid_write_mask;

  always_comb begin
    valid_read_enable[0]  = (read_byte_valid & ~read_sector[1]) | drain_read;
    valid_read_enable[1]  = (read_byte_valid & read_sector[1]) | drain_read;
    valid_read_line       = drain_read ? drain_line : read_line;
    valid_write_enable[0] = w2_write & ~w2_sector_q[1];
    valid_write_enable[1] = w2_write & w2_sector_q[1];
    valid_field           = w2_first_q ? 32'hffff_ffff : w2_mask_q;
    valid_write_data      = {w2_mask_q, w2_mask_q};
    valid_write_mask      = w2_sector_q[0] ? {valid_field, 32'h0} : {32'h0, valid_field};
  end

  // data macros, word w of sector s
  wmu_sram_64x64 u_data_w0_s0 (
    .clk           (clk),
    .read_enable   (data_read_enable[0]),
    .read_address  (read_line),
    .read_data     (data_word[0][0]),
    .write_enable  (data_write_enable[0]),
    .write_address (w2_line_q),
    .write_data    (w2_data_q[63:0]),
    .write_mask    (data_write_mask[0])
  );

  wmu_sram_64x64 u_data_w0_s1 (
    .clk           (clk),
    .read_enable   (data_read_enable[1]),
    .read_address  (read_line),
    .read_data     (data_word[0][1]),
    .write_enable  (data_write_enable[1]),
    .write_address (w2_line_q),
    .write_data    (w2_data_q[63:0]),
    .write_mask    (data_write_mask[0])
  );

  wmu_sram_64x64 u_data_w0_s2 (
    .clk           (clk),
    .read_enable   (data_read_enable[2]),
    .read_address  (read_line),
    .read_data     (data_word[0][2]),
    .write_enable  (data_write_enable[2]),
    .write_address (w2_line_q),
    .write_data    (w2_data_q[63:0]),
    .write_mask    (data_write_mask[0])
  );

  wmu_sram_64x64 u_data_w0_s3 (
    .clk           (clk),
    .read_enable   (data_read_enable[3]),
    .read_address  (read_line),
    .read_data     (data_word[0][3]),
    .write_enable  (data_write_enable[3]),
    .write_address (w2_line_q),
    .write_data    (w2_data_q[63:0]),
    .write_mask    (data_write_mask[0])
  );

  wmu_sram_64x64 u_data_w1_s0 (
    .clk           (clk),
    .read_enable   (data_read_enable[0]),
    .read_address  (read_line),
    .read_data     (data_word[1][0]),
    .write_enable  (data_write_enable[0]),
    .write_address (w2_line_q),
    .write_data    (w2_data_q[127:64]),
    .write_mask    (data_write_mask[1])
  );

  wmu_sram_64x64 u_data_w1_s1 (
    .clk           (clk),
    .read_enable   (data_read_enable[1]),
    .read_address  (read_line),
    .read_data     (data_word[1][1]),
    .write_enable  (data_write_enable[1]),
    .write_address (w2_line_q),
    .write_data    (w2_data_q[127:64]),
    .write_mask    (data_write_mask[1])
  );

  wmu_sram_64x64 u_data_w1_s2 (
    .clk           (clk),
    .read_enable   (data_read_enable[2]),
    .read_address  (read_line),
    .read_data     (data_word[1][2]),
    .write_enable  (data_write_enable[2]),
    .write_address (w2_line_q),
    .write_data    (w2_data_q[127:64]),
    .write_mask    (data_write_mask[1])
  );

  wmu_sram_64x64 u_data_w1_s3 (
    .clk           (clk),
    .read_enable   (data_read_enable[3]),
    .read_address  (read_line),
    .read_data     (data_word[1][3]),
    .write_enable  (data_write_enable[3]),
    .write_address (w2_line_q),
    .write_data    (w2_data_q[127:64]),
    .write_mask    (data_write_mask[1])
  );

  wmu_sram_64x64 u_data_w2_s0 (
    .clk           (clk),
    .read_enable   (data_read_enable[0]),
    .read_address  (read_line),
    .read_data     (data_word[2][0]),
    .write_enable  (data_write_enable[0]),
    .write_address (w2_line_q),
    .write_data    (w2_data_q[191:128]),
    .write_mask    (data_write_mask[2])
  );

  wmu_sram_64x64 u_data_w2_s1 (
    .clk           (clk),
    .read_enable   (data_read_enable[1]),
    .read_address  (read_line),
    .read_data     (data_word[2][1]),
    .write_enable  (data_write_enable[1]),
    .write_address (w2_line_q),
    .write_data    (w2_data_q[191:128]),
    .write_mask    (data_write_mask[2])
  );

  wmu_sram_64x64 u_data_w2_s2 (
    .clk           (clk),
    .read_enable   (data_read_enable[2]),
    .read_address  (read_line),
    .read_data     (data_word[2][2]),
    .write_enable  (data_write_enable[2]),
    .write_address (w2_line_q),
    .write_data    (w2_data_q[191:128]),
    .write_mask    (data_write_mask[2])
  );

  wmu_sram_64x64 u_data_w2_s3 (
    .clk           (clk),
    .read_enable   (data_read_enable[3]),
    .read_address  (read_line),
    .read_data     (data_word[2][3]),
    .write_enable  (data_write_enable[3]),
    .write_address (w2_line_q),
    .write_data    (w2_data_q[191:128]),
    .write_mask    (data_write_mask[2])
  );

  wmu_sram_64x64 u_data_w3_s0 (
    .clk           (clk),
    .read_enable   (data_read_enable[0]),
    .read_address  (read_line),
    .read_data     (data_word[3][0]),
    .write_enable  (data_write_enable[0]),
    .write_address (w2_line_q),
    .write_data    (w2_data_q[255:192]),
    .write_mask    (data_write_mask[3])
  );

  wmu_sram_64x64 u_data_w3_s1 (
    .clk           (clk),
    .read_enable   (data_read_enable[1]),
    .read_address  (read_line),
    .read_data     (data_word[3][1]),
    .write_enable  (data_write_enable[1]),
    .write_address (w2_line_q),
    .write_data    (w2_data_q[255:192]),
    .write_mask    (data_write_mask[3])
  );

  wmu_sram_64x64 u_data_w3_s2 (
    .clk           (clk),
    .read_enable   (data_read_enable[2]),
    .read_address  (read_line),
    .read_data     (data_word[3][2]),
    .write_enable  (data_write_enable[2]),
    .write_address (w2_line_q),
    .write_data    (w2_data_q[255:192]),
    .write_mask    (data_write_mask[3])
  );

  wmu_sram_64x64 u_data_w3_s3 (
    .clk           (clk),
    .read_enable   (data_read_enable[3]),
    .read_address  (read_line),
    .read_data     (data_word[3][3]),
    .write_enable  (data_write_enable[3]),
    .write_address (w2_line_q),
    .write_data    (w2_data_q[255:192]),
    .write_mask    (data_write_mask[3])
  );

  wmu_sram_64x64 u_valid_s01 (
    .clk           (clk),
    .read_enable   (valid_read_enable[0]),
    .read_address  (valid_read_line),
    .read_data     (valid_word_low),
    .write_enable  (valid_write_enable[0]),
    .write_address (w2_line_q),
    .write_data    (valid_write_data),
    .write_mask    (valid_write_mask)
  );

  wmu_sram_64x64 u_valid_s23 (
    .clk           (clk),
    .read_enable   (valid_read_enable[1]),
    .read_address  (valid_read_line),
    .read_data     (valid_word_high),
    .write_enable  (valid_write_enable[1]),
    .write_address (w2_line_q),
    .write_data    (valid_write_data),
    .write_mask    (valid_write_mask)
  );

  // read multiplexers for F2
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      logic [3:0][63:0] lane_words;
      lane_words = data_word[w];
      sector_data[64*w +: 64] = lane_words[f2_sector];
    end
    case (f2_sector)
      2'd0:    sector_byte_valid = valid_word_low[31:0];
      2'd1:    sector_byte_valid = valid_word_low[63:32];
      2'd2:    sector_byte_valid = valid_word_high[31:0];
      default: sector_byte_valid = valid_word_high[63:32];
    endcase
  end

endmodule
