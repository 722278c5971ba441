module scan_flush_tb;

  `include "scan_chains.svh"

  // Each chain's stream is 0011 repeated, with one 11 pair turned to 00 at a chain's own marker cycle.
  // The run of six equal bits that this leaves is unique, so it times the chain and shows a crossed one.
  localparam int FILL = (LONGEST + 16 + 3) / 4 * 4;
  localparam int CYCLES = FILL + 8 * CHAINS + 2 * LONGEST + 64;

  logic                clk = 1'b0;
  logic                rst_n = 1'b1;
  logic                scan_en = 1'b1;
  logic                scan_mode = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;
  logic                stat_ecc_corrected;
  logic                stat_ecc_uncorrectable;
  logic                xbar_req_ready;
  logic                fill_req_valid;
  logic [5:0]          fill_req_id;
  logic [32:0]         fill_req_line;
  logic [3:0]          fill_req_sectors;
  logic                fill_rsp_ready;
  logic                l2_rd_ready;
  logic                l2_wr_valid;
  logic [34:0]         l2_wr_addr;
  logic [255:0]        l2_wr_data;
  logic [31:0]         l2_wr_check;

  wmu dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .scan_mode              (scan_mode),
    .scan_in                (scan_in),
    .scan_out               (scan_out),
    .stat_ecc_corrected     (stat_ecc_corrected),
    .stat_ecc_uncorrectable (stat_ecc_uncorrectable),
    .xbar_req_valid         (1'b0),
    .xbar_req_ready         (xbar_req_ready),
    .xbar_req_op            (2'd0),
    .xbar_req_addr          (35'd0),
    .xbar_req_mask          (32'd0),
    .xbar_req_data          (256'd0),
    .fill_req_valid         (fill_req_valid),
    .fill_req_ready         (1'b1),
    .fill_req_id            (fill_req_id),
    .fill_req_line          (fill_req_line),
    .fill_req_sectors       (fill_req_sectors),
    .fill_rsp_valid         (1'b0),
    .fill_rsp_ready         (fill_rsp_ready),
    .fill_rsp_id            (6'd0),
    .fill_rsp_sector        (2'd0),
    .fill_rsp_data          (256'd0),
    .fill_rsp_check         (32'd0),
    .l2_rd_valid            (1'b0),
    .l2_rd_ready            (l2_rd_ready),
    .l2_rd_id               (6'd0),
    .l2_rd_sector           (2'd0),
    .l2_rd_data             (256'd0),
    .l2_rd_check            (32'd0),
    .l2_wr_valid            (l2_wr_valid),
    .l2_bank_free           (1'b1),
    .l2_wr_addr             (l2_wr_addr),
    .l2_wr_data             (l2_wr_data),
    .l2_wr_check            (l2_wr_check)
  );

  // shift clock, 10 ns
  always #5 clk = ~clk;

  function automatic int marker(int chain);
    return FILL + 8 * chain;
  endfunction

  function automatic logic stream(int chain, int cycle);
    if (cycle >= marker(chain) + 2 && cycle < marker(chain) + 4) return 1'b0;
    return 1'((cycle >> 1) & 1);
  endfunction

  logic [CHAINS-1:0] observed [CYCLES];

  // shift
  initial begin
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle > 0) observed[cycle - 1] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream(chain, cycle);
    end
    judge();
    $finish;
  end

  // compare and time each chain
  task automatic judge();
    int failures = 0;
    int flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = CHAIN_LENGTH[chain];
      logic inverted = 1'((length + CHAIN_INVERTERS[chain]) & 1);
      int mismatches = 0;
      int first = -1;
      int arrival = -1;
      logic arrived_inverted = 1'b0;
      string timing;
      bit pass;

      if (CHAIN_TRACED[chain]) begin
        for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
          if (observed[cycle][chain] !== (stream(chain, cycle - length + 1) ^ inverted)) begin
            if (first < 0) first = cycle;
            mismatches++;
          end
        end
      end

      // the marker is the first run of exactly six equal bits that starts after it was shifted in
      for (int start = marker(chain); start + 6 < CYCLES && arrival < 0; start++) begin
        logic value = observed[start][chain];
        bit run = observed[start - 1][chain] !== value && observed[start + 6][chain] !== value;
        for (int offset = 1; offset < 6; offset++) run &= observed[start + offset][chain] === value;
        if (run) begin
          arrival = start - marker(chain) + 1;
          arrived_inverted = value;
        end
      end

      pass = CHAIN_TRACED[chain] && !CHAIN_FAULT[chain] && mismatches == 0 && arrival == length
             && arrived_inverted == inverted;
      if (arrival < 0) timing = "marker not seen";
      else if (arrived_inverted) timing = $sformatf("marker after %0d clocks inverted", arrival);
      else timing = $sformatf("marker after %0d clocks", arrival);
      if (!CHAIN_TRACED[chain]) begin
        $display("chain %2d: not traced, %s, FAIL", chain, timing);
      end else begin
        string output_sense = inverted ? "inverted" : "true";
        string outcome = pass ? "pass" : "FAIL";
        string mismatch_note = first < 0 ? "" : $sformatf(" from clock %0d", first + 1);
        if (CHAIN_FAULT[chain]) outcome = {"netlist fault, ", outcome};
        $display("chain %2d: %4d flops, %0d inverters, output %s, %s, %0d mismatches%s, %s", chain, length,
                 CHAIN_INVERTERS[chain], output_sense, timing, mismatches, mismatch_note, outcome);
      end
      if (!pass) failures++;
      flops += length;
    end

    if (failures == 0) begin
      $display("SCAN FLUSH PASS: %0d chains, %0d flops, %0d clocks", CHAINS, flops, CYCLES);
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains fail", failures, CHAINS);
    end
  endtask

endmodule
