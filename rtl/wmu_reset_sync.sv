module wmu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync,
  output logic rst_gate
);

  logic meta_n;
  logic sync_n;
  logic gate_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // a third flop drives only the port gates, which keeps the reset tree off their path
  // it is set rather than cleared and stores the inverse, so synthesis cannot merge it away
  // the ports come out of reset one cycle after the logic behind them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_q <= 1'b1;
    end else begin
      gate_q <= ~sync_n;
    end
  end

  // scan mode holds the block out of reset so that shift reaches every flop
  assign rst_sync = ~sync_n & ~scan_mode;
  assign rst_gate = gate_q & ~scan_mode;

endmodule
