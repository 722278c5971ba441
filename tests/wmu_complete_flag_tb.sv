`timescale 1ns/1ps

module wmu_complete_flag_tb;

  localparam longint WATCHDOG_CYCLES = 2000;
  localparam int WAIT_LIMIT = 120;
  localparam int QUIET_CYCLES = 24;

  // a timeout of 16 lets the second write of a case land well before its line is drained, and the
  // watermark of 127 keeps single lines from draining on count
  localparam logic [15:0] MERGE_TIMEOUT = 16'd16;
  localparam logic [6:0]  DRAIN_WATERMARK = 7'd127;
  localparam logic [15:0] LONGEST_TIMEOUT = 16'hFFFF;
  localparam int DIRECTORY_LINES = 64;
  localparam int SWEEP_WAIT_LIMIT = 1200;

  // clock and reset
  real  period_ns = 0.8889;
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // design under test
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

  // run state
  longint          cycle = 0;
  bit              checking = 0;
  bit              failed = 0;
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  // report only the first failure, because the time step runs on after $finish
  function automatic void fail(string message);
    if (failed) return;
    failed = 1;
    $display("error: cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic longint unsigned random64();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic logic [255:0] random_sector();
    return {random64(), random64(), random64(), random64()};
  endfunction

  // hsiao columns, specification, ECC and poisoning
  localparam logic [7:0] COLUMN [64] = '{
    8'h07, 8'h0B, 8'h0D, 8'h0E, 8'h13, 8'h15, 8'h16, 8'h19,
    8'h1A, 8'h1C, 8'h23, 8'h25, 8'h26, 8'h29, 8'h2A, 8'h2C,
    8'h31, 8'h32, 8'h34, 8'h38, 8'h43, 8'h45, 8'h46, 8'h49,
    8'h4A, 8'h4C, 8'h51, 8'h52, 8'h54, 8'h58, 8'h61, 8'h62,
    8'h64, 8'h68, 8'h70, 8'h83, 8'h85, 8'h86, 8'h89, 8'h8A,
    8'h8C, 8'h91, 8'h92, 8'h94, 8'h98, 8'hA1, 8'hA2, 8'hA4,
    8'hA8, 8'hB0, 8'hC1, 8'hC2, 8'hC4, 8'hC8, 8'hD0, 8'hE0,
    8'h1F, 8'h2F, 8'h37, 8'h3B, 8'h3D, 8'h3E, 8'h4F, 8'h57
  };

  function automatic logic [7:0] word_check(logic [63:0] word);
    logic [7:0] check = '0;
    for (int j = 0; j < 64; j++) begin
      if (word[j]) check ^= COLUMN[j];
    end
    return check;
  endfunction

  function automatic logic [31:0] sector_check(logic [255:0] data);
    logic [31:0] check;
    for (int w = 0; w < 4; w++) check[8*w +: 8] = word_check(data[64*w +: 64]);
    return check;
  endfunction

  function automatic logic [255:0] overlay(logic [255:0] base, logic [31:0] mask, logic [255:0] data);
    logic [255:0] result = base;
    for (int b = 0; b < 32; b++) begin
      if (mask[b]) result[8*b +: 8] = data[8*b +: 8];
    end
    return result;
  endfunction

  // port monitor
  typedef struct {
    longint      cycle;
    logic [5:0]  id;
    logic [32:0] line;
    logic [3:0]  sectors;
  } fill_request_t;

  typedef struct {
    longint       cycle;
    logic [34:0]  address;
    logic [255:0] data;
    logic [31:0]  check;
  } bank_write_t;

  fill_request_t fill_requests [$];
  bank_write_t   bank_writes [$];

  always @(posedge clk) begin
    cycle++;
    if (checking) begin
      if ($isunknown({xbar_req_ready, fill_req_valid, fill_rsp_ready, l2_rd_ready, l2_wr_valid, stat_ecc_corrected, stat_ecc_uncorrectable})) begin
        fail("control output unknown");
      end
      if (fill_rsp_ready && l2_rd_ready) fail("fill_rsp_ready and l2_rd_ready both high");
      if (stat_ecc_corrected || stat_ecc_uncorrectable) fail("ecc status pulse for a clean beat");

      if (fill_req_valid && fill_req_ready) begin
        if ($isunknown({fill_req_id, fill_req_line, fill_req_sectors})) fail("fill request payload unknown at its transfer");
        fill_requests.push_back('{cycle, fill_req_id, fill_req_line, fill_req_sectors});
      end

      if (l2_wr_valid && l2_bank_free) begin
        if ($isunknown({l2_wr_addr, l2_wr_data, l2_wr_check})) fail("l2 write payload unknown at its transfer");
        bank_writes.push_back('{cycle, l2_wr_addr, l2_wr_data, l2_wr_check});
      end
    end

    if (cycle > WATCHDOG_CYCLES) fail($sformatf("watchdog: run passed %0d cycles", WATCHDOG_CYCLES));
  end

  // drivers, all called on the falling edge
  task automatic send(logic [1:0] op, logic [34:0] address, logic [31:0] mask, logic [255:0] data);
    xbar_req_valid = 1'b1;
    xbar_req_op = op;
    xbar_req_addr = address;
    xbar_req_mask = mask;
    xbar_req_data = data;
    while (!xbar_req_ready) @(negedge clk);
    @(negedge clk);
    xbar_req_valid = 1'b0;
  endtask

  task automatic configure(logic [15:0] timeout, logic [6:0] watermark);
    logic [255:0] data;
    data = random_sector();
    data[0] = 1'b1;
    data[31:16] = timeout;
    data[38:32] = watermark;
    send(2'd3, 35'(random64()), 32'(random64()), data);
    repeat (4) @(negedge clk);
  endtask

  task automatic return_beat(logic [5:0] id, logic [1:0] sector, logic [255:0] data);
    fill_rsp_valid = 1'b1;
    fill_rsp_id = id;
    fill_rsp_sector = sector;
    fill_rsp_data = data;
    fill_rsp_check = sector_check(data);
    while (!fill_rsp_ready) @(negedge clk);
    @(negedge clk);
    fill_rsp_valid = 1'b0;
  endtask

  // observations
  function automatic int find_write(logic [34:0] address);
    foreach (bank_writes[i]) begin
      if (bank_writes[i].address == address) return i;
    end
    return -1;
  endfunction

  function automatic int count_writes(logic [34:0] address);
    int count = 0;
    foreach (bank_writes[i]) begin
      if (bank_writes[i].address == address) count++;
    end
    return count;
  endfunction

  function automatic void check_fill_requests(string label, logic [32:0] line, logic [3:0] expected_sectors);
    foreach (fill_requests[i]) begin
      if (fill_requests[i].line != line) begin
        fail($sformatf("%s: fill request for line %h, which no write of this case named", label, fill_requests[i].line));
      end
      if (expected_sectors == 4'b0000) begin
        fail($sformatf("%s: fill request for sectors %b, expected none because every written sector is complete",
                       label, fill_requests[i].sectors));
      end
      if (fill_requests[i].sectors != expected_sectors) begin
        fail($sformatf("%s: fill request for sectors %b, expected %b", label, fill_requests[i].sectors, expected_sectors));
      end
      if (i > 0) fail($sformatf("%s: %0d fill requests for one drained line", label, i + 1));
    end
  endfunction

  function automatic void check_write(string label, logic [34:0] address, logic [255:0] expected);
    int index;
    index = find_write(address);
    if (index < 0) fail($sformatf("%s: no l2 write of sector %h", label, address));
    if (bank_writes[index].data != expected) begin
      fail($sformatf("%s: l2 write of sector %h has data %h, expected %h", label, address, bank_writes[index].data, expected));
    end
    if (bank_writes[index].check != sector_check(expected)) begin
      fail($sformatf("%s: l2 write of sector %h has check bits %h, expected %h", label, address,
                     bank_writes[index].check, sector_check(expected)));
    end
    if (count_writes(address) != 1) fail($sformatf("%s: %0d l2 writes of sector %h, expected one", label, count_writes(address), address));
  endfunction

  task automatic wait_for_write(string label, logic [32:0] line, logic [3:0] expected_sectors, logic [34:0] address);
    int waited = 0;
    while (find_write(address) < 0) begin
      check_fill_requests(label, line, expected_sectors);
      if (waited == WAIT_LIMIT) fail($sformatf("%s: sector %h not written to l2 within %0d cycles", label, address, WAIT_LIMIT));
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic wait_for_fill_request(string label, logic [32:0] line, logic [3:0] expected_sectors);
    int waited = 0;
    while (fill_requests.size() == 0) begin
      if (waited == WAIT_LIMIT) fail($sformatf("%s: no fill request within %0d cycles", label, WAIT_LIMIT));
      @(negedge clk);
      waited++;
    end
    check_fill_requests(label, line, expected_sectors);
  endtask

  // partial, then full-mask write
  logic [32:0] line_base;
  int          case_count = 0;

  task automatic run_case(int partial_sector, int full_sector, int gap);
    string        label;
    logic [32:0]  line;
    logic [34:0]  partial_address;
    logic [34:0]  full_address;
    logic [31:0]  partial_mask;
    logic [255:0] partial_data;
    logic [255:0] full_data;
    logic [255:0] bank_data;
    logic [3:0]   expected_sectors;
    int           full_index;

    case_count++;
    line = line_base + 33'(case_count * 5);
    partial_address = {line, 2'(partial_sector)};
    full_address = {line, 2'(full_sector)};
    partial_mask = random64();
    partial_mask[case_count % 32] = 1'b0;
    partial_mask[(case_count + 16) % 32] = 1'b1;
    partial_data = random_sector();
    full_data = random_sector();
    bank_data = random_sector();
    expected_sectors = partial_sector == full_sector ? 4'b0000 : 4'b0001 << partial_sector;
    label = $sformatf("line %h, partial write to sector %0d, full write to sector %0d, %0d idle cycles",
                      line, partial_sector, full_sector, gap);
    fill_requests.delete();
    bank_writes.delete();

    // writes
    send(2'd0, partial_address, partial_mask, partial_data);
    repeat (gap) @(negedge clk);
    send(2'd0, full_address, 32'hFFFF_FFFF, full_data);

    // complete sector, written with no beat
    wait_for_write(label, line, expected_sectors, full_address);

    // partial sector, merged over its beat
    if (expected_sectors != 4'b0000) begin
      wait_for_fill_request(label, line, expected_sectors);
      full_index = find_write(full_address);
      if (bank_writes[full_index].cycle > fill_requests[0].cycle) begin
        fail($sformatf("%s: complete sector %0d written at cycle %0d, after its line's fill request at cycle %0d",
                       label, full_sector, bank_writes[full_index].cycle, fill_requests[0].cycle));
      end
      return_beat(fill_requests[0].id, 2'(partial_sector), bank_data);
      wait_for_write(label, line, expected_sectors, partial_address);
    end

    // results
    repeat (QUIET_CYCLES) @(negedge clk);
    check_fill_requests(label, line, expected_sectors);
    if (expected_sectors != 4'b0000 && fill_requests.size() != 1) fail($sformatf("%s: no fill request", label));
    check_write(label, full_address, full_data);
    if (expected_sectors != 4'b0000) check_write(label, partial_address, overlay(bank_data, partial_mask, partial_data));
    foreach (bank_writes[i]) begin
      if (bank_writes[i].address != full_address && bank_writes[i].address != partial_address) begin
        fail($sformatf("%s: l2 write of sector %h, which no write of this case named", label, bank_writes[i].address));
      end
    end
    if (fill_req_valid || l2_wr_valid) fail($sformatf("%s: port still busy after the case", label));
    if (!failed) $display("note: cycle %0d: %s: passed", cycle, label);
  endtask

  // hold 64 lines at once so that every directory line takes one, because the allocation order is not
  // visible at the ports
  task automatic run_directory_sweep();
    string        label;
    logic [32:0]  line;
    logic [34:0]  address;
    logic [31:0]  partial_mask;
    logic [255:0] data;
    logic [255:0] expected [logic [34:0]];
    int           seen [logic [34:0]];
    int           first_sector;
    int           waited;

    label = "directory sweep";
    fill_requests.delete();
    bank_writes.delete();

    // fill the directory
    configure(LONGEST_TIMEOUT, DRAIN_WATERMARK);
    for (int k = 0; k < DIRECTORY_LINES; k++) begin
      line = line_base + 33'h1000 + 33'(k * 3);
      first_sector = k % 4;
      partial_mask = random64();
      partial_mask[k % 32] = 1'b0;
      send(2'd0, {line, 2'(first_sector)}, partial_mask, random_sector());
      for (int n = 0; n < 4; n++) begin
        address = {line, 2'(first_sector + n)};
        data = random_sector();
        send(2'd0, address, 32'hFFFF_FFFF, data);
        expected[address] = data;
      end
    end

    // drain every line
    configure(MERGE_TIMEOUT, 7'd0);
    waited = 0;
    while (bank_writes.size() < expected.size()) begin
      if (fill_requests.size() > 0) begin
        fail($sformatf("%s: fill request for line %h, sectors %b, expected none because every sector was written with a full mask",
                       label, fill_requests[0].line, fill_requests[0].sectors));
      end
      if (waited == SWEEP_WAIT_LIMIT) begin
        fail($sformatf("%s: %0d of %0d sectors written to l2 within %0d cycles", label, bank_writes.size(), expected.size(), SWEEP_WAIT_LIMIT));
      end
      @(negedge clk);
      waited++;
    end

    // results
    repeat (QUIET_CYCLES) @(negedge clk);
    if (fill_requests.size() > 0) begin
      fail($sformatf("%s: fill request for line %h, sectors %b, expected none", label, fill_requests[0].line, fill_requests[0].sectors));
    end
    foreach (bank_writes[i]) begin
      address = bank_writes[i].address;
      if (!expected.exists(address)) fail($sformatf("%s: l2 write of sector %h, which no write of the sweep named", label, address));
      else if (seen.exists(address)) fail($sformatf("%s: second l2 write of sector %h", label, address));
      else if (bank_writes[i].data != expected[address]) begin
        fail($sformatf("%s: l2 write of sector %h has data %h, expected %h", label, address, bank_writes[i].data, expected[address]));
      end
      else if (bank_writes[i].check != sector_check(expected[address])) begin
        fail($sformatf("%s: l2 write of sector %h has check bits %h, expected %h", label, address,
                       bank_writes[i].check, sector_check(expected[address])));
      end
      seen[address] = 1;
    end
    if (seen.size() != expected.size()) fail($sformatf("%s: %0d of %0d sectors written to l2", label, seen.size(), expected.size()));
    if (fill_req_valid || l2_wr_valid) fail($sformatf("%s: port still busy after the sweep", label));
    if (!failed) $display("note: cycle %0d: %s: %0d sectors of %0d lines written without a fill: passed", cycle, label, seen.size(), DIRECTORY_LINES);
  endtask

  // main sequence
  initial begin
    longint seed;
    int     waited;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    line_base = 33'(random64()) & 33'h1_FFFF_FF00;

    // power-on reset, away from the clock edge
    #(period_ns / 4.0);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    waited = 0;
    while (xbar_req_ready !== 1'b1) begin
      if (waited == 20) fail("xbar_req_ready not high after reset");
      @(negedge clk);
      waited++;
    end
    checking = 1;

    configure(MERGE_TIMEOUT, DRAIN_WATERMARK);

    // full write over a partial one in the same sector
    run_case(0, 0, 3);
    run_case(0, 0, 0);
    run_case(2, 2, 0);
    run_case(3, 3, 5);

    // full write to an empty sector of a buffered line
    run_case(1, 0, 3);
    run_case(1, 0, 0);
    run_case(3, 2, 0);
    run_case(2, 3, 4);
    run_case(0, 1, 1);

    // every line of the directory
    run_directory_sweep();

    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
