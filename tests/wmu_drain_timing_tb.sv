`timescale 1ns/1ps

module wmu_drain_timing_tb;

  localparam longint WATCHDOG_CYCLES = 20000;
  localparam int WAIT_LIMIT = 400;
  localparam int QUIET_CYCLES = 24;
  localparam int RETURN_DELAY = 6;
  localparam int MISS_ENTRIES = 24;
  localparam logic [15:0] LONGEST_TIMEOUT = 16'hFFFF;
  localparam logic [6:0]  NO_WATERMARK = 7'd127;
  localparam logic [31:0] FULL_MASK = 32'hFFFF_FFFF;
  localparam longint FREE = -1;

  // fill every slot behind a busy bank
  localparam int BLOCKING_WRITES = 6;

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

  // scoreboard, interface specification, "Results on l2_wr"
  typedef struct {
    logic [34:0]  address;
    logic [31:0]  mask;
    logic [255:0] data;
  } sector_write_t;

  typedef struct {
    longint       due;
    logic [5:0]   id;
    logic [1:0]   sector;
    logic [255:0] data;
  } beat_t;

  sector_write_t write_log [$];
  logic [255:0]  bank_initial [logic [34:0]];
  logic [255:0]  bank [logic [34:0]];
  int            sector_matched [logic [34:0]];
  beat_t         beats [$];
  int            beats_owed [MISS_ENTRIES];

  function automatic void touch_sector(logic [34:0] address);
    if (!bank.exists(address)) begin
      bank_initial[address] = random_sector();
      bank[address] = bank_initial[address];
      sector_matched[address] = 0;
    end
  endfunction

  function automatic int write_count(logic [34:0] address);
    int count = 0;
    foreach (write_log[i]) begin
      if (write_log[i].address == address) count++;
    end
    return count;
  endfunction

  function automatic logic [255:0] bank_after(logic [34:0] address, int writes);
    logic [255:0] result = bank_initial[address];
    int count = 0;
    foreach (write_log[i]) begin
      if (write_log[i].address == address && count < writes) begin
        result = overlay(result, write_log[i].mask, write_log[i].data);
        count++;
      end
    end
    return result;
  endfunction

  function automatic void score_bank_write(logic [34:0] address, logic [255:0] data, logic [31:0] check);
    int count;
    int matched = -1;
    if (!bank.exists(address) || write_count(address) == 0) begin
      fail($sformatf("%s: l2 write of sector %h, which no write named", case_label, address));
      return;
    end
    count = write_count(address);
    for (int k = (sector_matched[address] > 1 ? sector_matched[address] : 1); k <= count; k++) begin
      if (bank_after(address, k) == data) begin
        matched = k;
        break;
      end
    end
    if (matched < 0) begin
      fail($sformatf("%s: l2 write of sector %h has data %h, which is not its bank contents overlaid with its writes in order from write %0d on (expected after all %0d writes %h)",
                     case_label, address, data, sector_matched[address], count, bank_after(address, count)));
    end
    if (check != sector_check(data)) begin
      fail($sformatf("%s: l2 write of sector %h has check bits %h, expected %h", case_label, address, check, sector_check(data)));
    end
    sector_matched[address] = matched;
    bank[address] = data;
  endfunction

  // each requested sector returned once with the bank's contents at the request
  function automatic void score_fill_request(logic [5:0] id, logic [32:0] line, logic [3:0] sectors);
    if (id >= MISS_ENTRIES) fail($sformatf("%s: fill request with id %0d", case_label, id));
    if (sectors == 4'b0000) fail($sformatf("%s: fill request for line %h with no sector", case_label, line));
    if (beats_owed[id] != 0) begin
      fail($sformatf("%s: fill request with id %0d, whose earlier fill is still being returned", case_label, id));
    end
    for (int s = 0; s < 4; s++) begin
      if (sectors[s]) begin
        touch_sector({line, 2'(s)});
        beats.push_back('{cycle + RETURN_DELAY, id, 2'(s), bank[{line, 2'(s)}]});
        beats_owed[id]++;
      end
    end
  endfunction

  // port monitor, edges counted from reset
  typedef struct {
    longint      valid_from;
    logic [5:0]  id;
    logic [32:0] line;
    logic [3:0]  sectors;
  } fill_request_t;

  typedef struct {
    longint       valid_from;
    logic [34:0]  address;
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

      if (xbar_req_valid && xbar_req_ready && xbar_req_op == 2'd0 && xbar_req_mask != 32'd0) begin
        touch_sector(xbar_req_addr);
        write_log.push_back('{xbar_req_addr, xbar_req_mask, xbar_req_data});
      end

      if (l2_wr_valid && l2_bank_free) begin
        if ($isunknown({l2_wr_addr, l2_wr_data, l2_wr_check})) fail("l2 write payload unknown at its transfer");
        bank_writes.push_back('{cycle, l2_wr_addr});
        score_bank_write(l2_wr_addr, l2_wr_data, l2_wr_check);
      end

      // ready stays high, so loaded an edge before its transfer
      if (fill_req_valid && fill_req_ready) begin
        if ($isunknown({fill_req_id, fill_req_line, fill_req_sectors})) fail("fill request payload unknown at its transfer");
        fill_requests.push_back('{cycle - 1, fill_req_id, fill_req_line, fill_req_sectors});
        score_fill_request(fill_req_id, fill_req_line, fill_req_sectors);
      end
    end

    if (cycle > WATCHDOG_CYCLES) fail($sformatf("watchdog: run passed %0d cycles", WATCHDOG_CYCLES));
  end

  // slice returns
  initial begin
    beat_t beat;
    @(negedge clk);
    forever begin
      if (beats.size() > 0 && beats[0].due <= cycle) begin
        beat = beats.pop_front();
        fill_rsp_valid = 1'b1;
        fill_rsp_id = beat.id;
        fill_rsp_sector = beat.sector;
        fill_rsp_data = beat.data;
        fill_rsp_check = sector_check(beat.data);
        while (!fill_rsp_ready) @(negedge clk);
        @(negedge clk);
        fill_rsp_valid = 1'b0;
        beats_owed[beat.id]--;
      end else begin
        @(negedge clk);
      end
    end
  end

  // drivers, all called on the falling edge
  task automatic send(logic [1:0] op, logic [34:0] address, logic [31:0] mask, logic [255:0] data, output longint accepted);
    xbar_req_valid = 1'b1;
    xbar_req_op = op;
    xbar_req_addr = address;
    xbar_req_mask = mask;
    xbar_req_data = data;
    while (!xbar_req_ready) @(negedge clk);
    @(negedge clk);
    accepted = cycle;
    xbar_req_valid = 1'b0;
  endtask

  // planned acceptance edge
  task automatic send_at(longint planned, logic [1:0] op, logic [34:0] address, logic [31:0] mask, logic [255:0] data);
    longint accepted;
    if (cycle >= planned) fail($sformatf("%s: request planned for edge %0d, which has passed", case_label, planned));
    while (cycle < planned - 1) @(negedge clk);
    send(op, address, mask, data, accepted);
    if (accepted != planned) fail($sformatf("%s: request accepted at edge %0d, planned for edge %0d", case_label, accepted, planned));
  endtask

  function automatic logic [255:0] packet(logic [15:0] timeout, logic [6:0] watermark);
    logic [255:0] data;
    data = random_sector();
    data[0] = 1'b1;
    data[31:16] = timeout;
    data[38:32] = watermark;
    return data;
  endfunction

  task automatic configure(logic [15:0] timeout, logic [6:0] watermark);
    send_at(cycle + 1, 2'd3, 35'(random64()), 32'(random64()), packet(timeout, watermark));
    repeat (4) @(negedge clk);
  endtask

  // expectations of a case
  typedef struct {
    logic [32:0] line;
    logic [3:0]  sectors;
    longint      valid_from;
    longint      earliest;
  } expected_fill_t;

  typedef struct {
    logic [34:0] address;
    longint      valid_from;
    longint      earliest;
  } expected_write_t;

  expected_fill_t  expected_fills [$];
  expected_write_t expected_writes [$];
  logic [32:0]     line_base;
  int              line_count = 0;
  int              case_count = 0;

  function automatic logic [32:0] new_line();
    line_count++;
    return line_base + 33'(line_count * 3);
  endfunction

  // fill_req_valid edge, or FREE with a bound
  function automatic void expect_fill(logic [32:0] line, logic [3:0] sectors, longint valid_from, longint earliest = 0);
    expected_fills.push_back('{line, sectors, valid_from, earliest});
  endfunction

  // first l2_wr_valid edge, bank free
  function automatic void expect_write(logic [34:0] address, longint valid_from, longint earliest = 0);
    expected_writes.push_back('{address, valid_from, earliest});
  endfunction

  function automatic bit settled();
    if (beats.size() != 0 || fill_rsp_valid || fill_req_valid || l2_wr_valid || xbar_req_valid) return 0;
    foreach (sector_matched[address]) begin
      if (sector_matched[address] != write_count(address)) return 0;
    end
    return 1;
  endfunction

  function automatic string unsettled();
    foreach (sector_matched[address]) begin
      if (sector_matched[address] != write_count(address)) begin
        return $sformatf("sector %h has reached l2 with %0d of its %0d writes", address, sector_matched[address], write_count(address));
      end
    end
    return $sformatf("%0d beats to return, fill_req_valid %b, l2_wr_valid %b", beats.size(), fill_req_valid, l2_wr_valid);
  endfunction

  task automatic start_case(string label);
    case_count++;
    case_label = label;
    expected_fills.delete();
    expected_writes.delete();
    fill_requests.delete();
    bank_writes.delete();
  endtask

  task automatic finish_case();
    int waited = 0;
    bit used [$];

    // every write reaches l2
    while (!settled()) begin
      if (waited == WAIT_LIMIT) fail($sformatf("%s: not settled within %0d cycles: %s", case_label, WAIT_LIMIT, unsettled()));
      @(negedge clk);
      waited++;
    end
    repeat (QUIET_CYCLES) @(negedge clk);
    if (!settled()) fail($sformatf("%s: activity after the case settled: %s", case_label, unsettled()));

    // fill requests, in order for each line
    foreach (expected_fills[j]) used.push_back(0);
    foreach (fill_requests[i]) begin
      int found = -1;
      foreach (expected_fills[j]) begin
        if (found < 0 && !used[j] && expected_fills[j].line == fill_requests[i].line) found = j;
      end
      if (found < 0) begin
        fail($sformatf("%s: fill request for line %h, sectors %b, from edge %0d, expected none", case_label,
                       fill_requests[i].line, fill_requests[i].sectors, fill_requests[i].valid_from));
        continue;
      end
      used[found] = 1;
      if (fill_requests[i].sectors != expected_fills[found].sectors) begin
        fail($sformatf("%s: fill request for line %h has sectors %b, expected %b", case_label,
                       fill_requests[i].line, fill_requests[i].sectors, expected_fills[found].sectors));
      end
      if (expected_fills[found].valid_from != FREE && fill_requests[i].valid_from != expected_fills[found].valid_from) begin
        fail($sformatf("%s: fill_req_valid for line %h from edge %0d, expected from edge %0d", case_label,
                       fill_requests[i].line, fill_requests[i].valid_from, expected_fills[found].valid_from));
      end
      if (fill_requests[i].valid_from < expected_fills[found].earliest) begin
        fail($sformatf("%s: fill_req_valid for line %h from edge %0d, expected no earlier than edge %0d", case_label,
                       fill_requests[i].line, fill_requests[i].valid_from, expected_fills[found].earliest));
      end
    end
    foreach (expected_fills[j]) begin
      if (!used[j]) fail($sformatf("%s: no fill request for line %h, sectors %b", case_label, expected_fills[j].line, expected_fills[j].sectors));
    end

    // first l2 transfer of a sector
    foreach (expected_writes[j]) begin
      int found = -1;
      foreach (bank_writes[i]) begin
        if (found < 0 && bank_writes[i].address == expected_writes[j].address) found = i;
      end
      if (found < 0) begin
        fail($sformatf("%s: no l2 write of sector %h", case_label, expected_writes[j].address));
        continue;
      end
      if (expected_writes[j].valid_from != FREE && bank_writes[found].valid_from - 1 != expected_writes[j].valid_from) begin
        fail($sformatf("%s: l2_wr_valid for sector %h from edge %0d, expected from edge %0d", case_label,
                       expected_writes[j].address, bank_writes[found].valid_from - 1, expected_writes[j].valid_from));
      end
      if (bank_writes[found].valid_from - 1 < expected_writes[j].earliest) begin
        fail($sformatf("%s: l2_wr_valid for sector %h from edge %0d, expected no earlier than edge %0d", case_label,
                       expected_writes[j].address, bank_writes[found].valid_from - 1, expected_writes[j].earliest));
      end
    end

    if (!failed) $display("note: cycle %0d: %s: passed", cycle, case_label);
  endtask

  // one partial write, drained by age
  // interface specification, "Configuration registers" and "Requests"
  task automatic run_single(logic [15:0] timeout, logic [6:0] watermark, int sector);
    logic [32:0] line;
    longint      accepted;
    longint      due;

    configure(timeout, watermark);
    start_case($sformatf("one partial write to sector %0d, timeout %0d, watermark %0d", sector, timeout, watermark));
    line = new_line();
    accepted = cycle + 1;
    send_at(accepted, 2'd0, {line, 2'(sector)}, partial_mask(), random_sector());

    // queued at a+2, drained at a+2+max(T,3)
    due = (watermark <= 1 || timeout < 3) ? 3 : longint'(timeout);
    expect_fill(line, 4'b0001 << sector, accepted + 2 + due + 3);
    finish_case();
  endtask

  // a packet changes timeout or watermark while a line waits
  // interface specification, "Configuration registers", takes effect
  task automatic run_change(logic [15:0] timeout, logic [6:0] watermark, int waited, int margin);
    logic [32:0] line;
    longint      accepted;
    longint      queued;
    longint      sent;
    longint      drained;
    longint      needed;
    logic [15:0] new_timeout;
    int          sector;

    configure(LONGEST_TIMEOUT, NO_WATERMARK);
    sector = random64() % 4;
    line = new_line();
    accepted = cycle + 1;
    queued = accepted + 2;
    sent = accepted + waited;

    // timeout due margin edges after p+3
    new_timeout = timeout;
    if (margin >= 0) new_timeout = 16'(sent + 3 + margin - queued);
    start_case($sformatf("timeout %0d and watermark %0d set %0d cycles after a partial write", new_timeout, watermark, waited));
    send_at(accepted, 2'd0, {line, 2'(sector)}, partial_mask(), random_sector());
    send_at(sent, 2'd3, 35'(random64()), 32'(random64()), packet(new_timeout, watermark));

    // new values act from the cycle ending at p+3
    needed = (watermark <= 1 || new_timeout < 3) ? 3 : longint'(new_timeout);
    drained = queued + needed;
    if (drained < sent + 3) drained = sent + 3;
    expect_fill(line, 4'b0001 << sector, drained + 3);
    finish_case();
  endtask

  // two partial writes to one sector, swept against the drain
  // interface specification, "Requests" and "Results on l2_wr"
  typedef enum int { COMPLEMENT, OVERLAP, GAP } coverage_t;

  task automatic run_double(int sector, int gap, bit behind, coverage_t coverage);
    string        place;
    string        masks;
    logic [32:0]  line;
    logic [32:0]  other_line;
    logic [31:0]  first_mask;
    logic [31:0]  second_mask;
    longint       first;
    int           other_sector;
    int           hole;

    first_mask = partial_mask();
    case (coverage)
      COMPLEMENT: begin
        masks = "complementary masks";
        second_mask = ~first_mask;
      end
      OVERLAP: begin
        masks = "overlapping masks covering the sector";
        second_mask = ~first_mask | 32'(random64());
        for (int b = 0; b < 32; b++) begin
          if (first_mask[b]) begin
            second_mask[b] = 1'b0;
            break;
          end
        end
      end
      default: begin
        masks = "masks leaving a byte";
        second_mask = ~first_mask | (first_mask & 32'(random64()));
        hole = random64() % 32;
        first_mask[hole] = 1'b0;
        second_mask[hole] = 1'b0;
        if (first_mask == 32'd0) first_mask[(hole + 1) % 32] = 1'b1;
        if (second_mask == 32'd0) second_mask[(hole + 2) % 32] = 1'b1;
      end
    endcase

    place = "front of the queue";
    if (behind) place = "second in the queue";
    start_case($sformatf("sector %0d written at f and f+%0d, %s, %s", sector, gap, place, masks));
    line = new_line();
    first = cycle + 1;
    if (behind) begin
      other_line = new_line();
      other_sector = random64() % 4;
      send_at(first, 2'd0, {other_line, 2'(other_sector)}, partial_mask(), random_sector());
      expect_fill(other_line, 4'b0001 << other_sector, first + 8);
      first++;
    end
    send_at(first, 2'd0, {line, 2'(sector)}, first_mask, random_sector());
    send_at(first + gap, 2'd0, {line, 2'(sector)}, second_mask, random_sector());

    // line due in the cycle ending at f+5
    if (gap == 1) begin
      // landed at f+4, valid words read
      if ((first_mask | second_mask) == FULL_MASK) expect_write({line, 2'(sector)}, FREE, first + 10);
      else expect_fill(line, 4'b0001 << sector, FREE, first + 9);
    end else begin
      // landed at or after classification
      expect_fill(line, 4'b0001 << sector, first + 8);
    end
    finish_case();
  endtask

  // partial, complete and twice-written sectors in one line
  task automatic run_mixed(bit twice);
    logic [32:0] line;
    logic [31:0] mask;
    longint      first;
    int          drained;

    drained = 8;
    configure(16'(drained), NO_WATERMARK);
    if (twice) start_case("sector made complete by two partial writes beside partial and full ones");
    else start_case("partial and full-mask sectors in one line");
    line = new_line();
    first = cycle + 1;
    mask = partial_mask();
    if (twice) begin
      send_at(first, 2'd0, {line, 2'd0}, mask, random_sector());
      send_at(first + 1, 2'd0, {line, 2'd1}, partial_mask(), random_sector());
      send_at(first + 2, 2'd0, {line, 2'd0}, ~mask, random_sector());
      send_at(first + 3, 2'd0, {line, 2'd3}, FULL_MASK, random_sector());
      expect_fill(line, 4'b0010, FREE, first + 2 + drained + 3 + 1);
    end else begin
      send_at(first, 2'd0, {line, 2'd0}, mask, random_sector());
      send_at(first + 1, 2'd0, {line, 2'd1}, FULL_MASK, random_sector());
      send_at(first + 2, 2'd0, {line, 2'd3}, partial_mask(), random_sector());
      expect_fill(line, 4'b1001, FREE, first + 2 + drained + 3);
      expect_write({line, 2'd1}, first + 2 + drained + 4);
    end
    finish_case();
  endtask

  // line drained again, complete sector waiting
  // interface specification, "Full directory or miss table", and "Results on l2_wr"
  typedef enum int { RETURNING, RETURNING_BEHIND, REQUEUED } pending_t;

  task automatic run_pending(int sector, int other, pending_t kind);
    string       how;
    logic [32:0] line;
    logic [32:0] ahead_line;
    longint      first;
    longint      again;
    int          ahead_sector;

    configure(16'd0, 7'd0);
    case (kind)
      RETURNING: how = "queued again by a later write";
      RETURNING_BEHIND: how = "queued again by a later write behind another line";
      default: how = "queued again at its drain";
    endcase
    start_case($sformatf("complete sector %0d waiting, writes to sectors %0d and %0d, %s", sector, other, sector, how));
    line = new_line();

    // busy bank holds the complete read
    l2_bank_free = 1'b0;
    first = cycle + 1;
    for (int k = 0; k < BLOCKING_WRITES; k++) begin
      send_at(first + k, 2'd0, {new_line(), 2'(random64() % 4)}, FULL_MASK, random_sector());
    end

    // complete sector, classified at a+5
    first = first + BLOCKING_WRITES + 2;
    send_at(first, 2'd0, {line, 2'(sector)}, partial_mask(), random_sector());
    send_at(first + 1, 2'd0, {line, 2'(sector)}, FULL_MASK, random_sector());

    if (kind == REQUEUED) begin
      // in W2 at the classification edge
      send_at(first + 2, 2'd0, {line, 2'(other)}, partial_mask(), random_sector());
      send_at(first + 4, 2'd0, {line, 2'(sector)}, partial_mask(), random_sector());
    end else begin
      // queued again by a later write
      again = first + 10;
      if (kind == RETURNING_BEHIND) begin
        ahead_line = new_line();
        ahead_sector = random64() % 4;
        send_at(again - 1, 2'd0, {ahead_line, 2'(ahead_sector)}, partial_mask(), random_sector());
        expect_fill(ahead_line, 4'b0001 << ahead_sector, again - 1 + 8);
      end
      send_at(again, 2'd0, {line, 2'(other)}, partial_mask(), random_sector());
      send_at(again + 1, 2'd0, {line, 2'(sector)}, partial_mask(), random_sector());
    end

    // bank free again
    if (other != sector) expect_fill(line, 4'b0001 << other, FREE);
    repeat (12) @(negedge clk);
    l2_bank_free = 1'b1;
    finish_case();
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

    // latency table and timeout
    for (int s = 0; s < 4; s++) run_single(16'd0, 7'd0, s);
    run_single(16'd1, NO_WATERMARK, 1);
    run_single(16'd2, NO_WATERMARK, 2);
    run_single(16'd3, NO_WATERMARK, 3);
    run_single(16'd4, NO_WATERMARK, 0);
    run_single(16'd5, NO_WATERMARK, 1);
    run_single(16'd10, NO_WATERMARK, 2);
    run_single(16'd37, NO_WATERMARK, 3);

    // timeout and watermark changes
    run_change(16'd10, NO_WATERMARK, 40, -1);
    run_change(16'd0, NO_WATERMARK, 40, -1);
    run_change(16'd3, NO_WATERMARK, 12, -1);
    run_change(16'd0, NO_WATERMARK, 20, 0);
    run_change(16'd0, NO_WATERMARK, 20, 1);
    run_change(16'd0, NO_WATERMARK, 20, 4);
    run_change(LONGEST_TIMEOUT, 7'd1, 30, -1);
    run_change(LONGEST_TIMEOUT, 7'd0, 30, -1);
    run_change(LONGEST_TIMEOUT, 7'd1, 1, -1);
    run_change(16'd0, NO_WATERMARK, 1, -1);

    // second partial write to a buffered sector
    configure(16'd0, 7'd0);
    for (int s = 0; s < 4; s++) begin
      for (int gap = 1; gap <= 3; gap++) begin
        run_double(s, gap, 0, COMPLEMENT);
        run_double(s, gap, 1, COMPLEMENT);
      end
      run_double(s, 1, 0, OVERLAP);
      run_double(s, 1, 1, OVERLAP);
      run_double(s, 1, 0, GAP);
      run_double(s, 1, 1, GAP);
    end
    run_mixed(0);
    run_mixed(1);

    // write to a complete sector not yet read
    for (int s = 0; s < 4; s++) begin
      run_pending(s, (s + 1) % 4, RETURNING);
      run_pending(s, s, RETURNING);
      run_pending(s, (s + 2) % 4, RETURNING_BEHIND);
      run_pending(s, (s + 3) % 4, REQUEUED);
    end

    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
