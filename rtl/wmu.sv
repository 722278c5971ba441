module wmu #(
  parameter int MISS_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // status
  output logic         stat_ecc_corrected,
  output logic         stat_ecc_uncorrectable,

  // crossbar requests, west edge
  input  logic         xbar_req_valid,
  output logic         xbar_req_ready,
  input  logic [1:0]   xbar_req_op,
  input  logic [34:0]  xbar_req_addr,
  input  logic [31:0]  xbar_req_mask,
  input  logic [255:0] xbar_req_data,

  // fill requests and DRAM returns, east edge
  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [5:0]   fill_req_id,
  output logic [32:0]  fill_req_line,
  output logic [3:0]   fill_req_sectors,
  input  logic         fill_rsp_valid,
  output logic         fill_rsp_ready,
  input  logic [5:0]   fill_rsp_id,
  input  logic [1:0]   fill_rsp_sector,
  input  logic [255:0] fill_rsp_data,
  input  logic [31:0]  fill_rsp_check,

  // L2 data bank, north edge
  input  logic         l2_rd_valid,
  output logic         l2_rd_ready,
  input  logic [5:0]   l2_rd_id,
  input  logic [1:0]   l2_rd_sector,
  input  logic [255:0] l2_rd_data,
  input  logic [31:0]  l2_rd_check,
  output logic         l2_wr_valid,
  input  logic         l2_bank_free,
  output logic [34:0]  l2_wr_addr,
  output logic [255:0] l2_wr_data,
  output logic [31:0]  l2_wr_check
);

endmodule
