module wmu_write_buffer
  import wmu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_sync,
  input  logic             rst_gate,
  input  logic             scan_en,

  input  logic             encoder_valid,
  input  bank_write_t      encoder_word,
  output logic             encoder_take,

  output logic [1:0]       buffer_count,
  output logic             output_valid,
  output logic [2:0]       bank_queue_valid,
  output logic [2:0][32:0] bank_queue_line_address,

  output logic             retire_valid,
  output logic [5:0]       retire_id,
  output logic [1:0]       retire_sector,
  output logic             bank_transfer,

  output logic             l2_wr_valid,
  input  logic             l2_bank_free,
  output logic [34:0]      l2_wr_addr,
  output logic [255:0]     l2_wr_data,
  output logic [31:0]      l2_wr_check
);

  logic [1:0]  count_q;
  logic        output_valid_q;
  bank_write_t first_q;
  bank_write_t second_q;
  bank_write_t output_q;

  // l2_bank_free enables the next load directly
  logic transfer;
  logic output_free;
  logic bypass;
  logic push;
  logic pop;
  logic output_load;
  logic load_first;
  logic load_second;
  logic [1:0] count_next;

  always_comb begin
    transfer     = output_valid_q & ~rst_sync & l2_bank_free;
    output_free  = ~output_valid_q | transfer;
    bypass       = (count_q == 2'd0) & output_free;
    encoder_take = encoder_valid & ((count_q != 2'd2) | output_free);
    push         = encoder_take & ~bypass;
    pop          = output_free & (count_q != 2'd0);
    output_load  = output_free & ((count_q != 2'd0) | encoder_valid);
    count_next   = count_q + {1'b0, push} - {1'b0, pop};
    load_first   = (push & ((count_q == 2'd0) | ((count_q == 2'd1) & pop))) | (pop & (count_q == 2'd2));
    load_second  = push & (((count_q == 2'd1) & ~pop) | ((count_q == 2'd2) & pop));
  end

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      count_q        <= 2'd0;
      output_valid_q <= 1'b0;
    end else begin
      count_q        <= count_next;
      output_valid_q <= output_load | (output_valid_q & ~transfer);
    end
  end

  logic first_clk;
  logic second_clk;
  logic output_clk;

  wmu_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (load_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  wmu_clock_gate u_gate_second (
    .clk         (clk),
    .enable      (load_second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  wmu_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge first_clk) begin
    first_q <= (count_q == 2'd2) ? second_q : encoder_word;
  end

  always_ff @(posedge second_clk) begin
    second_q <= encoder_word;
  end

  always_ff @(posedge output_clk) begin
    output_q <= (count_q != 2'd0) ? first_q : encoder_word;
  end

  assign buffer_count               = count_q;
  assign output_valid               = output_valid_q;
  assign bank_queue_valid           = {output_valid_q, (count_q == 2'd2), (count_q != 2'd0)};
  assign bank_queue_line_address[0] = first_q.address[34:2];
  assign bank_queue_line_address[1] = second_q.address[34:2];
  assign bank_queue_line_address[2] = output_q.address[34:2];

  assign retire_valid  = transfer & output_q.merge;
  assign bank_transfer = transfer;
  assign retire_id     = output_q.id;
  assign retire_sector = output_q.address[1:0];

  assign l2_wr_valid = output_valid_q & ~rst_gate;
  assign l2_wr_addr  = output_q.address;
  assign l2_wr_data  = output_q.data;
  assign l2_wr_check = output_q.check;

endmodule
