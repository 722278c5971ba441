`timescale 1ns/1ps

module reset_x_tb;

  real period_ns = 0.8889;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         stat_ecc_corrected;
  logic         stat_ecc_uncorrectable;
  logic         xbar_req_valid = 1'b0;
  logic         xbar_req_ready;
  logic [1:0]   xbar_req_op = '0;
  logic [34:0]  xbar_req_addr = '0;
  logic [31:0]  xbar_req_mask = '0;
  logic [255:0] xbar_req_data = '0;
  logic         fill_req_valid;
  logic         fill_req_ready = 1'b1;
  logic [5:0]   fill_req_id;
  logic [32:0]  fill_req_line;
  logic [3:0]   fill_req_sectors;
  logic         fill_rsp_valid = 1'b0;
  logic         fill_rsp_ready;
  logic [5:0]   fill_rsp_id = '0;
  logic [1:0]   fill_rsp_sector = '0;
  logic [255:0] fill_rsp_data = '0;
  logic [31:0]  fill_rsp_check = '0;
  logic         l2_rd_valid = 1'b0;
  logic         l2_rd_ready;
  logic [5:0]   l2_rd_id = '0;
  logic [1:0]   l2_rd_sector = '0;
  logic [255:0] l2_rd_data = '0;
  logic [31:0]  l2_rd_check = '0;
  logic         l2_wr_valid;
  logic         l2_bank_free = 1'b1;
  logic [34:0]  l2_wr_addr;
  logic [255:0] l2_wr_data;
  logic [31:0]  l2_wr_check;

  wmu dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .scan_mode              (scan_mode),
    .scan_in                (scan_in),
    .scan_out               (scan_out),
    .stat_ecc_corrected     (stat_ecc_corrected),
    .stat_ecc_uncorrectable (stat_ecc_uncorrectable),
    .xbar_req_valid         (xbar_req_valid),
    .xbar_req_ready         (xbar_req_ready),
    .xbar_req_op            (xbar_req_op),
    .xbar_req_addr          (xbar_req_addr),
    .xbar_req_mask          (xbar_req_mask),
    .xbar_req_data          (xbar_req_data),
    .fill_req_valid         (fill_req_valid),
    .fill_req_ready         (fill_req_ready),
    .fill_req_id            (fill_req_id),
    .fill_req_line          (fill_req_line),
    .fill_req_sectors       (fill_req_sectors),
    .fill_rsp_valid         (fill_rsp_valid),
    .fill_rsp_ready         (fill_rsp_ready),
    .fill_rsp_id            (fill_rsp_id),
    .fill_rsp_sector        (fill_rsp_sector),
    .fill_rsp_data          (fill_rsp_data),
    .fill_rsp_check         (fill_rsp_check),
    .l2_rd_valid            (l2_rd_valid),
    .l2_rd_ready            (l2_rd_ready),
    .l2_rd_id               (l2_rd_id),
    .l2_rd_sector           (l2_rd_sector),
    .l2_rd_data             (l2_rd_data),
    .l2_rd_check            (l2_rd_check),
    .l2_wr_valid            (l2_wr_valid),
    .l2_bank_free           (l2_bank_free),
    .l2_wr_addr             (l2_wr_addr),
    .l2_wr_data             (l2_wr_data),
    .l2_wr_check            (l2_wr_check)
  );

  always #(period_ns / 2.0) clk = ~clk;

  bit     judged = 0;
  int     failures = 0;
  int     fills = 0;
  int     writes = 0;

  // every control output must be 0 or 1 once reset has acted
  task automatic check_outputs(string when);
    logic [22:0] control;
    control = {xbar_req_ready, fill_req_valid, fill_rsp_ready, l2_rd_ready, l2_wr_valid,
               stat_ecc_corrected, stat_ecc_uncorrectable, scan_out};
    if (^control === 1'bx) begin
      failures++;
      if (failures <= 20) begin
        $display("unknown control output %s at %0.3f ns: xbar_req_ready %b fill_req_valid %b fill_rsp_ready %b l2_rd_ready %b l2_wr_valid %b stat %b%b scan_out %h",
                 when, $realtime, xbar_req_ready, fill_req_valid, fill_rsp_ready, l2_rd_ready, l2_wr_valid,
                 stat_ecc_corrected, stat_ecc_uncorrectable, scan_out);
      end
    end
    if (fill_req_valid === 1'b1 && ^{fill_req_id, fill_req_line, fill_req_sectors} === 1'bx) begin
      failures++;
      if (failures <= 20) $display("unknown fill request payload at %0.3f ns", $realtime);
    end
    if (l2_wr_valid === 1'b1 && ^{l2_wr_addr, l2_wr_data, l2_wr_check} === 1'bx) begin
      failures++;
      if (failures <= 20) $display("unknown l2 write payload at %0.3f ns", $realtime);
    end
  endtask

  always @(posedge clk) if (judged) check_outputs("before the rising edge");
  always @(negedge clk) if (judged) check_outputs("before the falling edge");

  // the fall of rst_n reaches the outputs only through clocked flops, and from the second rising edge
  // after it every ready and valid output is low
  task automatic reset_in_cycle(real offset_ns);
    logic [6:0] earlier;
    logic [6:0] later;
    @(posedge clk);
    #(offset_ns);
    earlier = {xbar_req_ready, fill_req_valid, fill_rsp_ready, l2_rd_ready, l2_wr_valid,
              stat_ecc_corrected, stat_ecc_uncorrectable};
    rst_n = 1'b0;
    #(0.010);
    later = {xbar_req_ready, fill_req_valid, fill_rsp_ready, l2_rd_ready, l2_wr_valid,
             stat_ecc_corrected, stat_ecc_uncorrectable};
    if (later !== earlier) begin
      failures++;
      $display("outputs changed from %b to %b when rst_n fell at %0.3f ns, between clock edges", earlier, later, $realtime);
    end
    repeat (2) @(posedge clk);
    #(0.010);
    if ({xbar_req_ready, fill_req_valid, fill_rsp_ready, l2_rd_ready, l2_wr_valid} !== 5'b00000) begin
      failures++;
      $display("a ready or valid output is high at %0.3f ns, after the reset has acted", $realtime);
    end
  endtask

  // slice side: answer each fill, sectors alternately on the two return ports
  logic [5:0]  pending_id;
  logic [3:0]  pending_sectors;
  bit          pending = 0;

  always @(posedge clk) begin
    if (fill_req_valid === 1'b1 && fill_req_ready) begin
      pending_id <= fill_req_id;
      pending_sectors <= fill_req_sectors;
      pending <= 1;
      fills <= fills + 1;
    end
    if (l2_wr_valid === 1'b1 && l2_bank_free) writes <= writes + 1;
  end

  task automatic return_beats();
    int port;
    port = 0;
    for (int s = 0; s < 4; s++) begin
      if (pending_sectors[s]) begin
        @(negedge clk);
        if (port == 0) begin
          fill_rsp_valid = 1'b1;
          fill_rsp_id = pending_id;
          fill_rsp_sector = s;
          while (fill_rsp_ready !== 1'b1) @(negedge clk);
          @(negedge clk);
          fill_rsp_valid = 1'b0;
        end else begin
          l2_rd_valid = 1'b1;
          l2_rd_id = pending_id;
          l2_rd_sector = s;
          while (l2_rd_ready !== 1'b1) @(negedge clk);
          @(negedge clk);
          l2_rd_valid = 1'b0;
        end
        port = 1 - port;
      end
    end
    pending = 0;
  endtask

  task automatic request(logic [1:0] op, logic [34:0] address, logic [31:0] mask, logic [255:0] data);
    @(negedge clk);
    xbar_req_valid = 1'b1;
    xbar_req_op = op;
    xbar_req_addr = address;
    xbar_req_mask = mask;
    xbar_req_data = data;
    @(posedge clk);
    while (xbar_req_ready !== 1'b1) @(posedge clk);
    @(negedge clk);
    xbar_req_valid = 1'b0;
  endtask

  task automatic wait_fill_and_answer(int limit);
    for (int i = 0; i < limit && !pending; i++) @(negedge clk);
    if (pending) return_beats();
  endtask

  initial begin
    // power-on reset; the outputs are known from the second rising edge after rst_n falls
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #(0.010);
    judged = 1;
    check_outputs("after the second rising edge in reset");
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (12) @(negedge clk);

    // configuration, a direct write and two filled writes
    request(2'd3, 35'h0, 32'h0, {217'h0, 7'd0, 16'd8, 15'h0, 1'b1});
    request(2'd0, 35'h1_2345_6700, 32'hFFFF_FFFF, {8{32'hA5A5_0F0F}});
    request(2'd0, 35'h1_2345_6705, 32'h0000_00F0, {8{32'h1234_5678}});
    wait_fill_and_answer(60);
    request(2'd0, 35'h1_2345_670A, 32'h0F00_0001, {8{32'h8765_4321}});
    request(2'd0, 35'h1_2345_670B, 32'h0000_1000, {8{32'h0BAD_F00D}});
    wait_fill_and_answer(60);
    repeat (30) @(negedge clk);

    // reset in mid-traffic: a write offered and a fill outstanding
    request(2'd0, 35'h1_2345_6711, 32'h0000_0003, {8{32'h5555_AAAA}});
    for (int i = 0; i < 60 && !pending; i++) @(negedge clk);
    xbar_req_valid = 1'b1;
    xbar_req_op = 2'd0;
    xbar_req_addr = 35'h1_2345_6712;
    xbar_req_mask = 32'h0000_0100;
    reset_in_cycle(period_ns * 0.45);
    pending = 0;
    check_outputs("after rst_n fell in mid-traffic");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    xbar_req_valid = 1'b0;
    request(2'd0, 35'h1_2345_6715, 32'h00FF_0000, {8{32'h1357_9BDF}});
    wait_fill_and_answer(60);
    repeat (40) @(negedge clk);

    if (fills < 3 || writes < 3) begin
      failures++;
      $display("traffic did not complete: %0d fills, %0d writes", fills, writes);
    end
    if (failures == 0) $display("RESET X PASS: no unknown control output after reset and no output change between clock edges (%0d fills, %0d writes)", fills, writes);
    else $display("RESET X FAIL: %0d faults after reset", failures);
    $finish;
  end

endmodule

// behavioral model of the kit's integrated clock gate, for Icarus only
module ICGx2_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
