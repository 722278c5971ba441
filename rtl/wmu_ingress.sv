module wmu_ingress
  import wmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_sync,
  input  logic         scan_en,

  input  logic         xbar_req_valid,
  output logic         xbar_req_ready,
  input  logic [1:0]   xbar_req_op,
  input  logic [34:0]  xbar_req_addr,
  input  logic [31:0]  xbar_req_mask,
  input  logic [255:0] xbar_req_data,

  output logic         head_valid,
  output request_t     head,
  input  logic         head_pop,

  output logic         ecc_enable,
  output logic [15:0]  merge_timeout,
  output logic [6:0]   drain_watermark
);

  logic       ready_q;
  logic [1:0] count_q;
  logic [1:0] count_next;
  logic       accept;
  logic       load_first;
  logic       load_second;
  logic       first_clk;
  logic       second_clk;
  request_t   incoming;
  request_t   first_q;
  request_t   second_q;

  assign incoming.op      = xbar_req_op;
  assign incoming.address = xbar_req_addr;
  assign incoming.mask    = xbar_req_mask;
  assign incoming.data    = xbar_req_data;

  assign xbar_req_ready = ready_q & ~rst_sync;
  assign accept         = xbar_req_valid & xbar_req_ready;

  // skid buffer, entry first is always the head
  always_comb begin
    count_next  = count_q + {1'b0, accept} - {1'b0, head_pop};
    load_first  = (accept & ((count_q == 2'd0) | ((count_q == 2'd1) & head_pop))) | (head_pop & (count_q == 2'd2));
    load_second = accept & (count_q == 2'd1) & ~head_pop;
  end

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      count_q <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      count_q <= count_next;
      ready_q <= (count_next != 2'd2);
    end
  end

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

  always_ff @(posedge first_clk) begin
    first_q <= (count_q == 2'd2) ? second_q : incoming;
  end

  always_ff @(posedge second_clk) begin
    second_q <= incoming;
  end

  assign head_valid = (count_q != 2'd0);
  assign head       = first_q;

  // configuration packet
  logic config_write;
  logic config_clk;
  logic ecc_enable_q;
  logic [15:0] merge_timeout_q;
  logic [6:0] drain_watermark_q;

  assign config_write = head_pop & (first_q.op == 2'd3);

  wmu_clock_gate u_gate_config (
    .clk         (clk),
    .enable      (config_write | rst_sync),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst_sync) begin
      ecc_enable_q      <= 1'b1;
      merge_timeout_q   <= 16'd1024;
      drain_watermark_q <= 7'd48;
    end else begin
      ecc_enable_q      <= first_q.data[0];
      merge_timeout_q   <= first_q.data[31:16];
      drain_watermark_q <= first_q.data[38:32];
    end
  end

  assign ecc_enable      = ecc_enable_q;
  assign merge_timeout   = merge_timeout_q;
  assign drain_watermark = drain_watermark_q;

endmodule
