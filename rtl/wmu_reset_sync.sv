module wmu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync,
  output logic rst_gate
);

  logic meta_n;
  logic sync_n;
  logic settle_q;
  logic reset_q;
  logic gate_n_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // sync_n falls at any time, so two plain flops bring the assertion onto the clock
  // settle_q may go metastable on that fall and has a whole cycle to resolve
  always_ff @(posedge clk) begin
    settle_q <= ~sync_n;
    reset_q  <= settle_q;
  end

  // a twin of reset_q drives only the port gates, which keeps the reset tree off their path
  // it stores the inverse, so synthesis cannot merge it with reset_q
  always_ff @(posedge clk) begin
    gate_n_q <= ~settle_q;
  end

  // scan mode holds the block out of reset so that shift reaches every flop
  assign rst_sync = reset_q & ~scan_mode;
  assign rst_gate = ~gate_n_q & ~scan_mode;

endmodule
