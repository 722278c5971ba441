module wmu_ingress
  import wmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_sync,
  input  logic         rst_gate,
  input  logic         scan_en,

  input  logic         xbar_req_valid,
  output logic         xbar_req_ready,
  input  logic [1:0]   xbar_req_op,
  input  logic [34:0]  xbar_req_addr,
  input  logic [31:0]  xbar_req_mask,
  input  logic [255:0] xbar_req_data,

  // skid buffer head, compared with the directory a cycle ahead of W1
  output logic         head_valid,
  output logic [32:0]  head_line_address,

  // W1 register
  output logic         w1_advance,
  output logic         w1_valid,
  output logic [34:0]  w1_address,
  output logic [31:0]  w1_mask,
  output logic [255:0] w1_data,
  output logic         w1_write,
  output logic         w1_full,
  input  logic         w1_leave,

  output logic         ecc_enable,
  output logic [15:0]  merge_timeout_next,
  output logic [6:0]   drain_watermark_next
);

  logic       ready_q;
  logic [1:0] count_q;
  logic [1:0] count_next;
  logic       accept;
  logic       head_pop;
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

  assign xbar_req_ready = ready_q & ~rst_gate;
  assign accept         = xbar_req_valid & ready_q & ~rst_sync;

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

  assign head_valid        = (count_q != 2'd0);
  assign head_line_address = first_q.address[34:2];

  // W1 register
  logic     w1_valid_q;
  logic     w1_write_q;
  logic     w1_full_q;
  request_t w1_q;
  logic     w1_load;
  logic     w1_clk;

  assign w1_advance = ~w1_valid_q | w1_leave;
  assign head_pop   = head_valid & w1_advance;
  assign w1_load    = head_pop;

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      w1_valid_q <= 1'b0;
    end else if (w1_advance) begin
      w1_valid_q <= head_valid;
    end
  end

  wmu_clock_gate u_gate_w1 (
    .clk         (clk),
    .enable      (w1_load),
    .test_enable (scan_en),
    .gated_clk   (w1_clk)
  );

  always_ff @(posedge w1_clk) begin
    w1_q       <= first_q;
    w1_write_q <= (first_q.op == 2'd0) & (|first_q.mask);
    w1_full_q  <= &first_q.mask;
  end

  assign w1_valid   = w1_valid_q;
  assign w1_address = w1_q.address;
  assign w1_mask    = w1_q.mask;
  assign w1_data    = w1_q.data;
  assign w1_write   = w1_valid_q & w1_write_q;
  assign w1_full    = w1_full_q;

  // configuration packet, taken as it leaves W1
  logic config_write;
  logic config_clk;
  logic ecc_enable_q;
  logic [15:0] merge_timeout_q;
  logic [6:0] drain_watermark_q;

  assign config_write = w1_valid_q & (w1_q.op == 2'd3);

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
      ecc_enable_q      <= w1_q.data[0];
      merge_timeout_q   <= w1_q.data[31:16];
      drain_watermark_q <= w1_q.data[38:32];
    end
  end

  assign ecc_enable      = ecc_enable_q;
  // the drain choice is made a cycle ahead, so it takes the values that the
  // registers will hold after this edge
  assign merge_timeout_next   = config_write ? w1_q.data[31:16] : merge_timeout_q;
  assign drain_watermark_next = config_write ? w1_q.data[38:32] : drain_watermark_q;

endmodule
