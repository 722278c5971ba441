module wmu_direct_queue
  import wmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_sync,
  input  logic         scan_en,

  // from W1
  input  logic         direct_load,
  input  logic [34:0]  direct_address,
  input  logic [255:0] direct_data,
  output logic         direct_room,

  // head, taken by F1 in a cycle without a beat
  output logic         head_valid,
  output logic [34:0]  head_address,
  output logic [255:0] head_data,
  input  logic         head_take,

  output logic [DIRECT_DEPTH-1:0]       queue_valid,
  output logic [DIRECT_DEPTH-1:0][32:0] queue_line_address
);

  localparam int PointerBits = (DIRECT_DEPTH > 1) ? $clog2(DIRECT_DEPTH) : 1;

  logic [DIRECT_DEPTH-1:0][34:0]  address_q;
  logic [DIRECT_DEPTH-1:0][255:0] data_q;
  logic [DIRECT_DEPTH-1:0]        valid_q;
  logic [PointerBits-1:0] head_q;
  logic [PointerBits-1:0] tail_q;

  function automatic logic [PointerBits-1:0] next_slot(input logic [PointerBits-1:0] slot);
    return (slot == PointerBits'(DIRECT_DEPTH - 1)) ? '0 : slot + 1'b1;
  endfunction

  assign direct_room  = ~valid_q[tail_q];
  assign head_valid   = valid_q[head_q];
  assign head_address = address_q[head_q];
  assign head_data    = data_q[head_q];

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      head_q <= '0;
      tail_q <= '0;
    end else begin
      if (head_take) begin
        head_q <= next_slot(head_q);
      end
      if (direct_load) begin
        tail_q <= next_slot(tail_q);
      end
    end
  end

  for (genvar e = 0; e < DIRECT_DEPTH; e++) begin : gen_entry
    logic load;
    logic entry_clk;

    assign load = direct_load & (tail_q == PointerBits'(e));

    always_ff @(posedge clk) begin
      if (rst_sync) begin
        valid_q[e] <= 1'b0;
      end else if (load) begin
        valid_q[e] <= 1'b1;
      end else if (head_take & (head_q == PointerBits'(e))) begin
        valid_q[e] <= 1'b0;
      end
    end

    wmu_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address_q[e] <= direct_address;
      data_q[e]    <= direct_data;
    end

    assign queue_valid[e]        = valid_q[e];
    assign queue_line_address[e] = address_q[e][34:2];
  end

endmodule
