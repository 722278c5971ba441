`timescale 1ns/1ps

module wmu_return_order_tb;

  localparam longint WATCHDOG_CYCLES = 4000;
  localparam int WAIT_LIMIT = 200;
  localparam int ACCEPT_LIMIT = 12;
  localparam int QUIET_CYCLES = 16;
  localparam int MISS_ENTRIES = 24;
  localparam logic [31:0] FULL_MASK = 32'hFFFF_FFFF;

  // fill every slot from F3 to l2_wr behind a busy bank
  localparam int BLOCKING_WRITES = 6;
  localparam int BLOCK_SETTLE = 12;
  localparam int HELD_CYCLES = 4;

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
  string           case_label = "reset";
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

  // partial masks
  function automatic logic [31:0] partial_mask();
    logic [31:0] mask;
    mask = 32'(random64());
    mask[random64() % 16] = 1'b0;
    mask[16 + random64() % 16] = 1'b1;
    return mask;
  endfunction

  // scoreboard, interface specification, "Results on l2_wr" and "Fills and returns"
  typedef struct {
    logic [5:0]  id;
    logic [32:0] line;
    logic [3:0]  sectors;
  } fill_request_t;

  logic [255:0]  bank [logic [34:0]];
  logic [255:0]  expected_data [logic [34:0]];
  int            written [logic [34:0]];
  longint        written_at [logic [34:0]];
  logic [5:0]    beat_id [logic [34:0]];
  logic [255:0]  beat_data [logic [34:0]];
  fill_request_t fill_requests [$];
  fill_request_t expected_fills [$];

  function automatic void touch_sector(logic [34:0] address);
    if (!bank.exists(address)) bank[address] = random_sector();
  endfunction

  function automatic void score_bank_write(logic [34:0] address, logic [255:0] data, logic [31:0] check);
    if ($isunknown({address, data, check})) begin
      fail("l2 write payload unknown at its transfer");
      return;
    end
    if (!expected_data.exists(address)) begin
      fail($sformatf("%s: l2 write of sector %h, which no write named", case_label, address));
      return;
    end
    if (written[address] != 0) fail($sformatf("%s: second l2 write of sector %h", case_label, address));
    if (data != expected_data[address]) begin
      fail($sformatf("%s: l2 write of sector %h has data %h, expected %h", case_label, address, data, expected_data[address]));
    end
    if (check != sector_check(data)) begin
      fail($sformatf("%s: l2 write of sector %h has check bits %h, expected %h", case_label, address, check, sector_check(data)));
    end
    written[address]++;
    written_at[address] = cycle;
    bank[address] = data;
  endfunction

  // the beat carries the bank's contents at the request
  function automatic void record_fill_request(logic [5:0] id, logic [32:0] line, logic [3:0] sectors);
    if ($isunknown({id, line, sectors})) begin
      fail("fill request payload unknown at its transfer");
      return;
    end
    if (id >= MISS_ENTRIES) fail($sformatf("%s: fill request with id %0d", case_label, id));
    fill_requests.push_back('{id, line, sectors});
    for (int s = 0; s < 4; s++) begin
      if (sectors[s]) begin
        touch_sector({line, 2'(s)});
        beat_id[{line, 2'(s)}] = id;
        beat_data[{line, 2'(s)}] = bank[{line, 2'(s)}];
      end
    end
  endfunction

  // port monitor
  always @(posedge clk) begin
    cycle++;
    if (checking) begin
      if ($isunknown({xbar_req_ready, fill_req_valid, fill_rsp_ready, l2_rd_ready, l2_wr_valid, stat_ecc_corrected, stat_ecc_uncorrectable})) begin
        fail("control output unknown");
      end
      // interface specification, "Handshakes"
      if (fill_rsp_ready && l2_rd_ready) fail("fill_rsp_ready and l2_rd_ready both high");
      if (stat_ecc_corrected || stat_ecc_uncorrectable) fail("ecc status pulse for a clean beat");
      if (l2_wr_valid && l2_bank_free) score_bank_write(l2_wr_addr, l2_wr_data, l2_wr_check);
      if (fill_req_valid && fill_req_ready) record_fill_request(fill_req_id, fill_req_line, fill_req_sectors);
    end
    if (cycle > WATCHDOG_CYCLES) fail($sformatf("watchdog: run passed %0d cycles", WATCHDOG_CYCLES));
  end

  // drivers, all called on the falling edge
  task automatic send(logic [1:0] op, logic [34:0] address, logic [31:0] mask, logic [255:0] data);
    int waited = 0;
    xbar_req_valid = 1'b1;
    xbar_req_op = op;
    xbar_req_addr = address;
    xbar_req_mask = mask;
    xbar_req_data = data;
    while (!xbar_req_ready) begin
      if (waited == ACCEPT_LIMIT) fail($sformatf("%s: request not accepted within %0d cycles", case_label, ACCEPT_LIMIT));
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    xbar_req_valid = 1'b0;
  endtask

  task automatic write(logic [34:0] address, logic [31:0] mask, logic [255:0] data);
    touch_sector(address);
    expected_data[address] = overlay(bank[address], mask, data);
    written[address] = 0;
    send(2'd0, address, mask, data);
  endtask

  // interface specification, "Configuration registers", ecc enable kept on
  task automatic configure(logic [15:0] timeout, logic [6:0] watermark);
    logic [255:0] data;
    data = random_sector();
    data[0] = 1'b1;
    data[31:16] = timeout;
    data[38:32] = watermark;
    send(2'd3, 35'(random64()), 32'(random64()), data);
    repeat (4) @(negedge clk);
  endtask

  // one beat with the bank's contents and clean check bits
  task automatic offer_beat(bit on_l2_rd, logic [34:0] address, output longint accepted);
    int waited = 0;
    if (!beat_data.exists(address)) fail($sformatf("%s: beat for sector %h, which no fill request named", case_label, address));
    if (on_l2_rd) begin
      l2_rd_valid = 1'b1;
      l2_rd_id = beat_id[address];
      l2_rd_sector = address[1:0];
      l2_rd_data = beat_data[address];
      l2_rd_check = sector_check(beat_data[address]);
    end else begin
      fill_rsp_valid = 1'b1;
      fill_rsp_id = beat_id[address];
      fill_rsp_sector = address[1:0];
      fill_rsp_data = beat_data[address];
      fill_rsp_check = sector_check(beat_data[address]);
    end
    while (!(on_l2_rd ? l2_rd_ready : fill_rsp_ready)) begin
      if (waited == ACCEPT_LIMIT) fail($sformatf("%s: beat for sector %h not accepted within %0d cycles", case_label, address, ACCEPT_LIMIT));
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    accepted = cycle;
    if (on_l2_rd) l2_rd_valid = 1'b0;
    else fill_rsp_valid = 1'b0;
  endtask

  // case bookkeeping
  logic [32:0] line_base;
  int          line_count = 0;

  function automatic logic [32:0] new_line();
    line_count++;
    return line_base + 33'(line_count * 3);
  endfunction

  function automatic string port_name(bit on_l2_rd);
    if (on_l2_rd) return "l2_rd";
    return "fill_rsp";
  endfunction

  task automatic start_case(string label);
    case_label = label;
    expected_data.delete();
    written.delete();
    written_at.delete();
    fill_requests.delete();
    expected_fills.delete();
  endtask

  function automatic void expect_fill(logic [32:0] line, logic [3:0] sectors);
    expected_fills.push_back('{6'd0, line, sectors});
  endfunction

  // fill requests carry the expected lines and sectors
  task automatic take_fill_requests();
    int  waited = 0;
    bit  used [$];
    while (fill_requests.size() < expected_fills.size()) begin
      if (waited == WAIT_LIMIT) begin
        fail($sformatf("%s: %0d of %0d fill requests within %0d cycles", case_label, fill_requests.size(), expected_fills.size(), WAIT_LIMIT));
      end
      @(negedge clk);
      waited++;
    end
    foreach (expected_fills[j]) used.push_back(0);
    foreach (fill_requests[i]) begin
      int found = -1;
      foreach (expected_fills[j]) begin
        if (found < 0 && !used[j] && expected_fills[j].line == fill_requests[i].line) found = j;
      end
      if (found < 0) begin
        fail($sformatf("%s: fill request for line %h, sectors %b, expected none", case_label, fill_requests[i].line, fill_requests[i].sectors));
        continue;
      end
      used[found] = 1;
      if (fill_requests[i].sectors != expected_fills[found].sectors) begin
        fail($sformatf("%s: fill request for line %h has sectors %b, expected %b", case_label,
                       fill_requests[i].line, fill_requests[i].sectors, expected_fills[found].sectors));
      end
    end
  endtask

  function automatic bit settled();
    if (fill_req_valid || l2_wr_valid || xbar_req_valid || fill_rsp_valid || l2_rd_valid) return 0;
    foreach (expected_data[address]) begin
      if (written[address] == 0) return 0;
    end
    return 1;
  endfunction

  function automatic string unsettled();
    foreach (expected_data[address]) begin
      if (written[address] == 0) return $sformatf("sector %h not written to l2", address);
    end
    return $sformatf("fill_req_valid %b, l2_wr_valid %b", fill_req_valid, l2_wr_valid);
  endfunction

  task automatic finish_case(logic [34:0] first_address, logic [34:0] second_address, longint first_accepted, longint second_accepted);
    int waited = 0;
    while (!settled()) begin
      if (waited == WAIT_LIMIT) fail($sformatf("%s: not settled within %0d cycles: %s", case_label, WAIT_LIMIT, unsettled()));
      @(negedge clk);
      waited++;
    end
    repeat (QUIET_CYCLES) @(negedge clk);
    if (!settled()) fail($sformatf("%s: activity after the case settled: %s", case_label, unsettled()));
    if (fill_requests.size() != expected_fills.size()) begin
      fail($sformatf("%s: %0d fill requests, expected %0d", case_label, fill_requests.size(), expected_fills.size()));
    end

    // specification, "Fill pipeline": F1 takes the beat whose head arrived first
    if (written_at[first_address] >= written_at[second_address]) begin
      fail($sformatf("%s: beat accepted at edge %0d (sector %h) reached l2 at edge %0d, after the beat accepted at edge %0d (sector %h) at edge %0d",
                     case_label, first_accepted, first_address, written_at[first_address],
                     second_accepted, second_address, written_at[second_address]));
    end
    if (!failed) $display("note: cycle %0d: %s: passed", cycle, case_label);
  endtask

  // two beats waiting on both return ports behind a busy bank
  // interface specification, "Both return ports in one cycle"
  task automatic run_order(int sector, bit two_lines, bit l2_rd_first);
    logic [32:0] first_line;
    logic [32:0] second_line;
    logic [34:0] first_address;
    logic [34:0] second_address;
    int          second_sector;
    string       shape;
    longint      first_accepted;
    longint      second_accepted;

    configure(16'd0, 7'd0);
    second_sector = two_lines ? (sector + 2) % 4 : (sector + 1) % 4;
    shape = "one line";
    if (two_lines) shape = "two lines";
    start_case($sformatf("%s, sector %0d on %s, then sector %0d on %s", shape, sector, port_name(l2_rd_first),
                         second_sector, port_name(!l2_rd_first)));
    first_line = new_line();
    second_line = two_lines ? new_line() : first_line;
    first_address = {first_line, 2'(sector)};
    second_address = {second_line, 2'(second_sector)};

    // partial writes, drained from their third cycle in the queue
    write(first_address, partial_mask(), random_sector());
    write(second_address, partial_mask(), random_sector());
    if (two_lines) begin
      expect_fill(first_line, 4'b0001 << sector);
      expect_fill(second_line, 4'b0001 << second_sector);
    end else begin
      expect_fill(first_line, (4'b0001 << sector) | (4'b0001 << second_sector));
    end
    take_fill_requests();

    // busy bank, direct writes take every slot from F3 to l2_wr
    l2_bank_free = 1'b0;
    for (int k = 0; k < BLOCKING_WRITES; k++) begin
      write({new_line(), 2'(random64() % 4)}, FULL_MASK, random_sector());
    end
    repeat (BLOCK_SETTLE) @(negedge clk);

    // one beat on each port, the second offered after the first is accepted
    offer_beat(l2_rd_first, first_address, first_accepted);
    offer_beat(!l2_rd_first, second_address, second_accepted);

    // both beats wait, so no ready, interface specification, "Handshakes"
    for (int k = 0; k < HELD_CYCLES; k++) begin
      if (fill_rsp_ready || l2_rd_ready) fail($sformatf("%s: return ready high with a beat in each skid buffer", case_label));
      @(negedge clk);
    end
    l2_bank_free = 1'b1;
    finish_case(first_address, second_address, first_accepted, second_accepted);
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

    for (int two_lines = 0; two_lines < 2; two_lines++) begin
      for (int l2_rd_first = 0; l2_rd_first < 2; l2_rd_first++) begin
        for (int s = 0; s < 4; s++) run_order(s, two_lines[0], l2_rd_first[0]);
      end
    end

    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
