module wmu_tb;

  import wmu_model_pkg::*;

  // the miss table's size is a parameter of the block (24 to 48) that the bench cannot see, so the bench
  // learns it by filling the table
  localparam int MISS_ENTRIES_MIN = 24;
  localparam int MISS_ENTRIES_MAX = 48;
  localparam longint WATCHDOG_IDLE_CYCLES = 6000;

  localparam int FILL_PORT = 0;
  localparam int READ_PORT = 1;

  localparam int DRIVE_ALWAYS = 0;
  localparam int DRIVE_RANDOM = 1;
  localparam int DRIVE_TOGGLE = 2;
  localparam int DRIVE_LOW = 3;
  localparam int DRIVE_SCRIPT = 4;

  localparam int PORT_EITHER = 0;
  localparam int PORT_FILL_ONLY = 1;
  localparam int PORT_READ_ONLY = 2;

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
  logic         fill_req_ready = 1'b0;
  logic [5:0]   fill_req_id;
  logic [32:0]  fill_req_line;
  logic [3:0]   fill_req_sectors;
  logic         fill_rsp_valid;
  logic         fill_rsp_offer = 1'b0;
  logic         fill_rsp_ready;
  logic [5:0]   fill_rsp_id = '0;
  logic [1:0]   fill_rsp_sector = '0;
  logic [255:0] fill_rsp_data = '0;
  logic [31:0]  fill_rsp_check = '0;
  logic         l2_rd_valid;
  logic         l2_rd_offer = 1'b0;
  logic         l2_rd_ready;
  logic [5:0]   l2_rd_id = '0;
  logic [1:0]   l2_rd_sector = '0;
  logic [255:0] l2_rd_data = '0;
  logic [31:0]  l2_rd_check = '0;
  logic         l2_wr_valid;
  logic         l2_bank_free = 1'b0;
  logic [34:0]  l2_wr_addr;
  logic [255:0] l2_wr_data;
  logic [31:0]  l2_wr_check;

  // the slice's return logic is reset with the block
  assign fill_rsp_valid = fill_rsp_offer && rst_n;
  assign l2_rd_valid = l2_rd_offer && rst_n;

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
  string  test_name;
  longint seed;
  longint cycle = 0;
  int     error_count = 0;
  longint max_cycles = 200000;
  longint progress_cycle = 0;
  bit     finished = 0;

  wmu_scoreboard model;

  function automatic void error(string message);
    error_count++;
    if (error_count <= 40) $display("error: cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("note: cycle %0d: %s", cycle, message);
  endfunction

  // random source (xorshift64*), independent of the simulator's own, held in a class because Verilator inlines a
  // module function at each of its call sites but compiles a class method once
  class random_source;
    longint unsigned state = 64'h2545_F491_4F6C_DD1D;

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction
  endclass

  random_source source = new();

  function automatic longint unsigned random64();
    return source.next();
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0) return 0;
    return int'((random64() >> 16) % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_below(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic sector_data_t random_sector();
    return {random64(), random64(), random64(), random64()};
  endfunction

  // driver settings, changed by the tests
  int offer_percent = 100;
  int fill_ready_mode = DRIVE_ALWAYS;
  int fill_ready_percent = 100;
  int bank_free_mode = DRIVE_ALWAYS;
  int bank_free_percent = 100;
  int return_valid_percent = 100;
  int return_delay_min = 1;
  int return_delay_max = 8;
  int port_mode = PORT_EITHER;
  int single_error_percent = 0;
  int double_error_percent = 0;
  int spurious_percent = 0;
  bit hold_beats = 0;
  bit released [int];
  longint beat_hold_until = 0;

  // port levels by edge, for replayed cases
  typedef struct {
    longint first;
    longint last;
    int     transfers;
  } window_t;

  window_t ready_windows [$];
  window_t free_windows [$];

  // port events kept while a case is replayed
  typedef enum int {SEEN_REQUEST, SEEN_FILL_VALID, SEEN_FILL, SEEN_BEAT, SEEN_WRITE_VALID, SEEN_WRITE} seen_kind_t;

  typedef struct {
    seen_kind_t      kind;
    longint          cycle;
    sector_address_t address;
    logic [3:0]      sectors;
    sector_data_t    data;
  } seen_t;

  bit    case_logging = 0;
  seen_t case_log [$];

  function automatic void log_event(seen_kind_t kind, longint when, sector_address_t address, logic [3:0] sectors = '0,
                                    sector_data_t data = '0);
    if (case_logging) case_log.push_back('{kind: kind, cycle: when, address: address, sectors: sectors, data: data});
  endfunction

  // crossbar requests
  typedef struct {
    logic [1:0]      op;
    sector_address_t address;
    byte_mask_t      mask;
    sector_data_t    data;
    longint          earliest;
  } request_t;

  request_t xbar_queue [$];
  bit       xbar_busy = 0;
  request_t xbar_current;
  longint   xbar_transfers = 0;
  longint   xbar_last_accept = 0;
  longint   write_accept_cycle [sector_address_t];

  // fills issued by the block, by id
  typedef struct {
    int            id;
    line_address_t line;
    logic [3:0]    sectors;
    logic [3:0]    accepted;
    logic [3:0]    written;
    bit            ecc;
    bit            ambiguous;
    longint        cycle;
  } fill_record_t;

  fill_record_t live_fill [int];
  int           live_line [line_address_t];
  longint       fill_requests = 0;
  int           highest_id = -1;
  int           table_size = MISS_ENTRIES_MAX;
  longint       last_fill_cycle = -1;
  line_address_t last_fill_line;
  line_address_t fill_log [$];

  // error plans for chosen sectors: bit positions 0..255 data, 256..287 check
  int forced_error [sector_address_t][$];

  // return beats
  typedef struct {
    int            serial;
    int            id;
    logic [1:0]    sector;
    line_address_t line;
    sector_data_t  data;
    sector_check_t check;
    longint        earliest;
    int            port;
    bit            spurious;
    int            after;
  } beat_t;

  beat_t  beat_pool [$];
  bit     port_busy [2];
  beat_t  port_beat [2];
  bit     beat_done [int];
  int     beat_serial = 0;
  longint beats_accepted = 0;
  longint last_beat_cycle = 0;
  longint beat_accept_cycle [sector_address_t];
  longint spurious_accepted = 0;
  int     streak_port = -1;
  int     streak_count = 0;

  // fill to l2 latency
  typedef struct {
    sector_address_t address;
    longint          cycle;
    bit              free;
  } latency_t;

  latency_t latency_watch [$];
  int       bank_free_run = 0;
  int       fill_to_l2_max = 0;
  longint   return_latency_max = 0;
  longint   fill_to_l2_count = 0;

  // l2 side
  longint l2_transfers = 0;
  longint pulses_corrected = 0;
  longint pulses_uncorrectable = 0;

  // handshake history
  bit            previous_fill_valid = 0;
  bit            previous_fill_transfer = 0;
  logic [5:0]    previous_fill_id;
  logic [32:0]   previous_fill_line;
  logic [3:0]    previous_fill_sectors;
  longint        fill_valid_rise = 0;
  bit            previous_wr_valid = 0;
  bit            previous_wr_transfer = 0;
  logic [34:0]   previous_wr_addr;
  logic [255:0]  previous_wr_data;
  logic [31:0]   previous_wr_check;
  // the reset reaches the logic and the port gates at the second rising edge after rst_n falls, so the
  // ports may still transfer at the first two; after rst_n rises the outputs stay low through the fifth
  int            fall_edges = 0;
  bit            reset_acted = 0;
  int            release_edges = 5;

  function automatic bit in_reset();
    return (!rst_n && (fall_edges >= 2 || !reset_acted)) || (rst_n && release_edges < 5);
  endfunction

  function automatic sector_address_t sector_of(line_address_t line, logic [1:0] sector);
    return {line, sector};
  endfunction

  // reset checks
  function automatic void check_quiet_outputs(string when);
    if (xbar_req_ready !== 1'b0) error($sformatf("xbar_req_ready is %b %s", xbar_req_ready, when));
    if (fill_req_valid !== 1'b0) error($sformatf("fill_req_valid is %b %s", fill_req_valid, when));
    if (fill_rsp_ready !== 1'b0) error($sformatf("fill_rsp_ready is %b %s", fill_rsp_ready, when));
    if (l2_rd_ready !== 1'b0) error($sformatf("l2_rd_ready is %b %s", l2_rd_ready, when));
    if (l2_wr_valid !== 1'b0) error($sformatf("l2_wr_valid is %b %s", l2_wr_valid, when));
    if (stat_ecc_corrected !== 1'b0) error($sformatf("stat_ecc_corrected is %b %s", stat_ecc_corrected, when));
    if (stat_ecc_uncorrectable !== 1'b0) error($sformatf("stat_ecc_uncorrectable is %b %s", stat_ecc_uncorrectable, when));
  endfunction

  // fill request: snapshot the bank and queue the beats
  function automatic beat_t inject_errors(beat_t beat, bit allowed);
    sector_address_t address;
    int positions [$];
    address = sector_of(beat.line, beat.sector);
    if (forced_error.exists(address)) begin
      positions = forced_error[address];
      forced_error.delete(address);
    end else if (allowed && chance(single_error_percent)) begin
      positions.push_back(random_below(288));
    end else if (allowed && chance(double_error_percent)) begin
      int word;
      int first;
      int second;
      word = random_below(4);
      first = random_below(72);
      second = (first + 1 + random_below(71)) % 72;
      positions.push_back(first < 64 ? 64 * word + first : 256 + 8 * word + first - 64);
      positions.push_back(second < 64 ? 64 * word + second : 256 + 8 * word + second - 64);
    end
    foreach (positions[i]) begin
      if (positions[i] < 256) beat.data[positions[i]] = ~beat.data[positions[i]];
      else beat.check[positions[i] - 256] = ~beat.check[positions[i] - 256];
    end
    return beat;
  endfunction

  function automatic int choose_port();
    if (port_mode == PORT_FILL_ONLY) return FILL_PORT;
    if (port_mode == PORT_READ_ONLY) return READ_PORT;
    return random_below(2);
  endfunction

  function automatic beat_t new_beat(int id, line_address_t line, logic [1:0] sector, bit spurious);
    beat_t beat;
    beat.serial = beat_serial++;
    beat.id = id;
    beat.line = line;
    beat.sector = sector;
    beat.spurious = spurious;
    beat.after = -1;
    beat.port = choose_port();
    beat.earliest = cycle + random_range(return_delay_min, return_delay_max);
    beat.data = model.read_data(sector_of(line, sector));
    beat.check = model.read_check(sector_of(line, sector));
    return beat;
  endfunction

  function automatic beat_t spurious_errors(beat_t beat);
    int word;
    int position;
    word = random_below(4);
    position = 64 * word + random_below(64);
    if (chance(50)) begin
      beat.data[position] = ~beat.data[position];
    end else begin
      beat.data[64 * word + 3] = ~beat.data[64 * word + 3];
      beat.data[64 * word + 40] = ~beat.data[64 * word + 40];
    end
    return beat;
  endfunction

  function automatic void fill_request_transfer();
    fill_record_t record;
    beat_t beats [$];
    int gate;
    int id;
    longint sample_from;
    id = int'(fill_req_id);
    record.id = id;
    record.line = fill_req_line;
    record.sectors = fill_req_sectors;
    record.accepted = '0;
    record.written = '0;
    record.cycle = cycle;
    // ecc enable is taken somewhere between the line's oldest pending write and this transfer
    sample_from = fill_valid_rise - 16;
    for (int s = 0; s < 4; s++) begin
      if (fill_req_sectors[s] && model.pending_count(sector_of(fill_req_line, s)) > 0) begin
        if (model.pending[sector_of(fill_req_line, s)][0].cycle < sample_from) sample_from = model.pending[sector_of(fill_req_line, s)][0].cycle;
      end
    end
    record.ecc = model.request_ecc(sample_from, cycle, record.ambiguous);
    fill_requests++;
    last_fill_cycle = cycle;
    last_fill_line = fill_req_line;
    fill_log.push_back(fill_req_line);

    if (fill_req_sectors == 4'b0000) error($sformatf("fill request id %0d for line %h wants no sector", id, fill_req_line));
    if (id >= MISS_ENTRIES_MAX) error($sformatf("fill request id %0d is outside the miss table", id));
    if (id > highest_id) highest_id = id;
    if (live_fill.exists(id)) begin
      error($sformatf("fill request id %0d for line %h while id %0d is still live for line %h",
                      id, fill_req_line, id, live_fill[id].line));
      return;
    end
    if (live_line.exists(fill_req_line)) begin
      error($sformatf("rule 2: fill request id %0d for line %h while id %0d for that line is live",
                      id, fill_req_line, live_line[fill_req_line]));
      return;
    end
    for (int s = 0; s < 4; s++) begin
      if (fill_req_sectors[s] && model.pending_count(sector_of(fill_req_line, s)) == 0) begin
        error($sformatf("fill request id %0d for line %h wants sector %0d, which has no write pending", id, fill_req_line, s));
      end
    end
    live_fill[id] = record;
    live_line[fill_req_line] = id;

    gate = -1;
    if (chance(spurious_percent)) begin
      beat_t extra;
      int kind;
      kind = random_below(3);
      if (kind == 0 || fill_req_sectors == 4'b1111) begin
        extra = new_beat(MISS_ENTRIES_MAX + random_below(64 - MISS_ENTRIES_MAX), fill_req_line, random_below(4), 1);
        extra = spurious_errors(extra);
        beat_pool.push_back(extra);
      end else begin
        logic [1:0] unwanted;
        do unwanted = random_below(4); while (fill_req_sectors[unwanted]);
        extra = new_beat(id, fill_req_line, unwanted, 1);
        extra = spurious_errors(extra);
        beat_pool.push_back(extra);
        gate = extra.serial;
      end
    end

    for (int s = 0; s < 4; s++) begin
      if (fill_req_sectors[s]) begin
        beat_t beat;
        beat = new_beat(id, fill_req_line, s, 0);
        beat = inject_errors(beat, !record.ambiguous);
        beat.after = gate;
        beats.push_back(beat);
      end
    end
    for (int i = beats.size() - 1; i > 0; i--) begin
      int j;
      beat_t swap;
      j = random_below(i + 1);
      swap = beats[i];
      beats[i] = beats[j];
      beats[j] = swap;
    end

    // a copy of a merged beat, sent while the entry still waits for another one
    if (beats.size() >= 2 && chance(spurious_percent)) begin
      beat_t copy;
      copy = beats[0];
      copy.serial = beat_serial++;
      copy.spurious = 1;
      copy.after = beats[0].serial;
      copy = spurious_errors(copy);
      beats[1].after = copy.serial;
      beat_pool.push_back(copy);
    end
    foreach (beats[i]) beat_pool.push_back(beats[i]);
  endfunction

  // beat accepted on a return port
  function automatic void beat_transfer(int port);
    beat_t beat;
    sector_address_t address;
    string message;
    beat = port_beat[port];
    port_busy[port] = 0;
    beat_done[beat.serial] = 1;
    address = sector_of(beat.line, beat.sector);
    if (beat.spurious) begin
      spurious_accepted++;
      return;
    end
    beats_accepted++;
    last_beat_cycle = cycle;
    log_event(SEEN_BEAT, cycle, address);
    if (!beat_accept_cycle.exists(address)) beat_accept_cycle[address] = cycle;
    if (!live_fill.exists(beat.id)) begin
      error($sformatf("bench lost track of beat id %0d sector %0d", beat.id, beat.sector));
      return;
    end
    live_fill[beat.id].accepted[beat.sector] = 1;
    if (cycle - live_fill[beat.id].cycle > return_latency_max) return_latency_max = cycle - live_fill[beat.id].cycle;
    void'(model.beat_accepted(address, beat.data, beat.check, live_fill[beat.id].ecc, cycle, message));
    if (message != "") error(message);
    // measure only beats that found the bank free for a while, so no backlog from a busy bank is counted
    latency_watch.push_back('{address: address, cycle: cycle, free: bank_free_run >= 8});
  endfunction

  // sector written to the bank
  function automatic void l2_transfer();
    string message;
    line_address_t line;
    logic [1:0] sector;
    line = l2_wr_addr[34:2];
    sector = l2_wr_addr[1:0];
    if (live_line.exists(line)) begin
      int id;
      id = live_line[line];
      if (live_fill[id].sectors[sector]) begin
        if (!live_fill[id].accepted[sector]) begin
          error($sformatf("sector %h written while its fill (id %0d) is outstanding", l2_wr_addr, id));
        end else if (!live_fill[id].written[sector]) begin
          live_fill[id].written[sector] = 1;
          if (live_fill[id].written == live_fill[id].sectors) begin
            live_fill.delete(id);
            live_line.delete(line);
          end
        end
      end
    end
    message = model.l2_write(l2_wr_addr, l2_wr_data, l2_wr_check);
    if (message != "") error(message);
    l2_transfers++;
  endfunction

  function automatic void latency_update(bit shown, logic [34:0] address, bit free);
    for (int i = latency_watch.size() - 1; i >= 0; i--) begin
      if (shown && latency_watch[i].address == address) begin
        int latency;
        latency = int'(cycle - 1 - latency_watch[i].cycle);
        if (latency_watch[i].free) begin
          fill_to_l2_count++;
          if (latency > fill_to_l2_max) fill_to_l2_max = latency;
          if (latency > 7) error($sformatf("beat for sector %h accepted at cycle %0d reached l2_wr after %0d cycles with the bank free",
                                           address, latency_watch[i].cycle, latency));
        end
        latency_watch.delete(i);
      end
    end
    if (!free) begin
      foreach (latency_watch[i]) latency_watch[i].free = 0;
    end
    bank_free_run = free ? bank_free_run + 1 : 0;
  endfunction

  function automatic bit beat_ready_to_go(beat_t beat, int port);
    if (beat.port != port || beat.earliest > cycle) return 0;
    if (hold_beats && !beat.spurious && !released.exists(beat.serial)) return 0;
    if (cycle < beat_hold_until) return 0;
    if (beat.after >= 0 && !beat_done.exists(beat.after)) return 0;
    return 1;
  endfunction

  function automatic bit in_windows(window_t windows [$], longint when);
    foreach (windows[i]) begin
      if (when >= windows[i].first && when <= windows[i].last) return 1;
    end
    return 0;
  endfunction

  // a window that allows a number of transfers closes after the last of them
  function automatic void window_transfer(ref window_t windows [$], input longint when);
    foreach (windows[i]) begin
      if (when >= windows[i].first && when <= windows[i].last && windows[i].transfers > 0) begin
        windows[i].transfers--;
        if (windows[i].transfers == 0) windows[i].last = when;
      end
    end
  endfunction

  function automatic bit drive_level(int mode, int percent);
    case (mode)
      DRIVE_ALWAYS: return 1'b1;
      DRIVE_RANDOM: return chance(percent);
      DRIVE_TOGGLE: return cycle[0];
      default:      return 1'b0;
    endcase
  endfunction

  // outputs between edges while the synchronized reset is asserted
  bit reset_watch = 0;

  always @(xbar_req_ready or fill_req_valid or fill_rsp_ready or l2_rd_ready or l2_wr_valid or stat_ecc_corrected or stat_ecc_uncorrectable) begin
    if (reset_watch && in_reset()) check_quiet_outputs($sformatf("at %0.3f ns in reset", $realtime));
  end

  // per-edge monitor and drivers
  always @(posedge clk) begin
    bit fill_transfer;
    bit wr_transfer;
    bit transfer [2];
    bit waiting [2];
    cycle++;

    if (in_reset()) begin
      // after power-on the outputs are unknown until the reset has acted
      if (reset_acted) begin
        check_quiet_outputs("during reset");
        if (xbar_req_valid && xbar_req_ready) error("rule 6: crossbar transfer at an edge in reset");
        if (fill_req_valid && fill_req_ready) error("rule 6: fill request transfer at an edge in reset");
        if (l2_wr_valid && l2_bank_free) error("rule 6: l2 write transfer at an edge in reset");
      end
      if (fill_rsp_valid || l2_rd_valid) error("bench return valid high during reset");
      previous_fill_valid = 0;
      previous_wr_valid = 0;
    end else begin
      // Once the chains are stitched, scan_out follows each chain's last flop in functional use, so the
      // netlist is held only to known values there.
      if ($isunknown(scan_out)) error($sformatf("scan_out is %h in functional use", scan_out));
      if ($isunknown({xbar_req_ready, fill_req_valid, fill_rsp_ready, l2_rd_ready, l2_wr_valid, stat_ecc_corrected, stat_ecc_uncorrectable})) begin
        error("control output unknown");
      end
      if (fill_rsp_ready && l2_rd_ready) error("fill_rsp_ready and l2_rd_ready both high");

      // fill request port
      fill_transfer = fill_req_valid && fill_req_ready;
      if (previous_fill_valid && !previous_fill_transfer) begin
        if (!fill_req_valid) error("fill_req_valid fell before its transfer");
        else if (fill_req_id != previous_fill_id || fill_req_line != previous_fill_line || fill_req_sectors != previous_fill_sectors) begin
          error("fill request payload changed before its transfer");
        end
      end
      if (fill_req_valid && !(previous_fill_valid && !previous_fill_transfer)) begin
        fill_valid_rise = cycle;
        log_event(SEEN_FILL_VALID, cycle, {fill_req_line, 2'b00}, fill_req_sectors);
      end
      if (fill_req_valid && $isunknown({fill_req_id, fill_req_line, fill_req_sectors})) error("fill request payload unknown while valid");
      previous_fill_valid = fill_req_valid;
      previous_fill_transfer = fill_transfer;
      previous_fill_id = fill_req_id;
      previous_fill_line = fill_req_line;
      previous_fill_sectors = fill_req_sectors;
      if (fill_transfer) begin
        log_event(SEEN_FILL, cycle, {fill_req_line, 2'b00}, fill_req_sectors);
        window_transfer(ready_windows, cycle);
        fill_request_transfer();
        progress_cycle = cycle;
      end

      // l2 write port
      wr_transfer = l2_wr_valid && l2_bank_free;
      if (previous_wr_valid && !previous_wr_transfer) begin
        if (!l2_wr_valid) error("l2_wr_valid fell before the bank took the word");
        else if (l2_wr_addr != previous_wr_addr || l2_wr_data != previous_wr_data || l2_wr_check != previous_wr_check) begin
          error($sformatf("l2 write payload changed while waiting for the bank (sector %h)", previous_wr_addr));
        end
      end
      if (l2_wr_valid && $isunknown({l2_wr_addr, l2_wr_data, l2_wr_check})) error("l2 write payload unknown while valid");
      if (l2_wr_valid && !(previous_wr_valid && !previous_wr_transfer)) log_event(SEEN_WRITE_VALID, cycle - 1, l2_wr_addr);
      latency_update(l2_wr_valid && !(previous_wr_valid && !previous_wr_transfer), l2_wr_addr, l2_bank_free);
      previous_wr_valid = l2_wr_valid;
      previous_wr_transfer = wr_transfer;
      previous_wr_addr = l2_wr_addr;
      previous_wr_data = l2_wr_data;
      previous_wr_check = l2_wr_check;
      if (wr_transfer) begin
        log_event(SEEN_WRITE, cycle, l2_wr_addr, 4'b0000, l2_wr_data);
        window_transfer(free_windows, cycle);
        l2_transfer();
        progress_cycle = cycle;
      end

      // return ports
      transfer[FILL_PORT] = fill_rsp_valid && fill_rsp_ready;
      transfer[READ_PORT] = l2_rd_valid && l2_rd_ready;
      waiting[FILL_PORT] = fill_rsp_valid && !fill_rsp_ready;
      waiting[READ_PORT] = l2_rd_valid && !l2_rd_ready;
      for (int p = 0; p < 2; p++) begin
        if (transfer[p]) begin
          if (waiting[1 - p]) begin
            if (streak_port == p) streak_count++;
            else begin
              streak_port = p;
              streak_count = 1;
            end
            if (streak_count > 2) error($sformatf("return port %0d granted %0d times in a row while the other waits", p, streak_count));
          end else begin
            streak_port = -1;
            streak_count = 0;
          end
          beat_transfer(p);
          progress_cycle = cycle;
        end
      end

      // crossbar
      if (xbar_req_valid && xbar_req_ready) begin
        if (!xbar_busy) error("bench: crossbar transfer with nothing offered");
        else begin
          if (xbar_current.op == 2'd0) begin
            model.write_accepted(xbar_current.address, xbar_current.mask, xbar_current.data, cycle);
            write_accept_cycle[xbar_current.address] = cycle;
          end
          if (xbar_current.op == 2'd3) model.config_accepted(xbar_current.data, cycle);
          log_event(SEEN_REQUEST, cycle, xbar_current.address, {2'b00, xbar_current.op}, xbar_current.data);
          xbar_busy = 0;
          xbar_transfers++;
          xbar_last_accept = cycle;
          progress_cycle = cycle;
        end
      end

      // status pulses
      if (stat_ecc_corrected) begin
        pulses_corrected++;
        model.seen_corrected++;
      end
      if (stat_ecc_uncorrectable) begin
        pulses_uncorrectable++;
        model.seen_uncorrectable++;
      end
      if (model.seen_corrected > model.expected_corrected || model.seen_uncorrectable > model.possible_uncorrectable) begin
        string problems [$];
        problems.delete();
        model.pulse_check(0, problems);
        foreach (problems[i]) error(problems[i]);
        model.seen_corrected = model.expected_corrected;
        model.seen_uncorrectable = model.possible_uncorrectable;
      end
    end
    if (!rst_n && fall_edges < 2) fall_edges++;
    if (!rst_n && fall_edges >= 2) reset_acted = 1;
    if (rst_n && release_edges < 5) release_edges++;

    // next values
    if (!xbar_busy && xbar_queue.size() > 0 && xbar_queue[0].earliest <= cycle && chance(offer_percent)) begin
      xbar_current = xbar_queue.pop_front();
      xbar_busy = 1;
    end
    xbar_req_valid <= xbar_busy;
    if (xbar_busy) begin
      xbar_req_op <= xbar_current.op;
      xbar_req_addr <= xbar_current.address;
      xbar_req_mask <= xbar_current.mask;
      xbar_req_data <= xbar_current.data;
    end

    fill_req_ready <= fill_ready_mode == DRIVE_SCRIPT ? in_windows(ready_windows, cycle + 1) : drive_level(fill_ready_mode, fill_ready_percent);
    l2_bank_free <= bank_free_mode == DRIVE_SCRIPT ? in_windows(free_windows, cycle + 1) : drive_level(bank_free_mode, bank_free_percent);

    if (rst_n) begin
      for (int p = 0; p < 2; p++) begin
        if (!port_busy[p] && chance(return_valid_percent)) begin
          int candidates [$];
          candidates.delete();
          foreach (beat_pool[i]) begin
            if (beat_ready_to_go(beat_pool[i], p)) candidates.push_back(i);
          end
          if (candidates.size() > 0) begin
            int pick;
            pick = candidates[random_below(candidates.size())];
            port_beat[p] = beat_pool[pick];
            beat_pool.delete(pick);
            port_busy[p] = 1;
          end
        end
      end
    end
    fill_rsp_offer <= port_busy[FILL_PORT];
    if (port_busy[FILL_PORT]) begin
      fill_rsp_id <= port_beat[FILL_PORT].id[5:0];
      fill_rsp_sector <= port_beat[FILL_PORT].sector;
      fill_rsp_data <= port_beat[FILL_PORT].data;
      fill_rsp_check <= port_beat[FILL_PORT].check;
    end
    l2_rd_offer <= port_busy[READ_PORT];
    if (port_busy[READ_PORT]) begin
      l2_rd_id <= port_beat[READ_PORT].id[5:0];
      l2_rd_sector <= port_beat[READ_PORT].sector;
      l2_rd_data <= port_beat[READ_PORT].data;
      l2_rd_check <= port_beat[READ_PORT].check;
    end

    if (!finished && cycle > max_cycles) begin
      error($sformatf("watchdog: run passed %0d cycles", max_cycles));
      finish_run();
    end
    if (!finished && cycle - progress_cycle > WATCHDOG_IDLE_CYCLES && !in_reset()) begin
      error($sformatf("watchdog: no transfer on any port for %0d cycles (%s)", WATCHDOG_IDLE_CYCLES, state_summary()));
      finish_run();
    end
  end

  // scenario helpers, all run on the falling edge
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic send(logic [1:0] op, sector_address_t address, byte_mask_t mask, sector_data_t data, longint earliest = 0);
    request_t request;
    request.op = op;
    request.address = address;
    request.mask = mask;
    request.data = data;
    request.earliest = earliest;
    xbar_queue.push_back(request);
  endtask

  task automatic send_write(sector_address_t address, byte_mask_t mask, sector_data_t data);
    send(2'd0, address, mask, data);
  endtask

  function automatic sector_data_t config_data(bit ecc, int unsigned timeout, int unsigned watermark);
    sector_data_t data;
    data = random_sector();
    data[0] = ecc;
    data[31:16] = timeout[15:0];
    data[38:32] = watermark[6:0];
    return data;
  endfunction

  task automatic send_config(bit ecc, int unsigned timeout, int unsigned watermark);
    send(2'd3, random_sector(), random64(), config_data(ecc, timeout, watermark));
  endtask

  task automatic wait_xbar_idle();
    while (xbar_queue.size() > 0 || xbar_busy) @(negedge clk);
  endtask

  function automatic bit block_idle();
    return xbar_queue.size() == 0 && !xbar_busy && live_fill.size() == 0 && beat_pool.size() == 0
           && !port_busy[0] && !port_busy[1] && !fill_req_valid && !l2_wr_valid;
  endfunction

  // read-only views of the model, kept in a class like the random source because every wait for a quiet block
  // runs them
  class model_view;
    static function int unwritten_sectors(wmu_scoreboard model);
      int count = 0;
      foreach (model.pending[address]) begin
        sector_data_t image;
        image = model.read_data(address);
        foreach (model.pending[address][k]) image = overlay(image, model.pending[address][k].mask, model.pending[address][k].data);
        if (image != model.read_data(address)) count++;
      end
      return count;
    endfunction

    static function string oldest_unwritten(wmu_scoreboard model);
      foreach (model.pending[address]) return $sformatf("; sector %h unwritten since cycle %0d", address, model.pending[address][0].cycle);
      return "";
    endfunction
  endclass

  function automatic int unwritten_sectors();
    return model_view::unwritten_sectors(model);
  endfunction

  function automatic string state_summary();
    string text;
    text = $sformatf("%0d sectors unwritten, %0d fills live, %0d beats queued, %0d requests queued;",
                     unwritten_sectors(), live_fill.size(), beat_pool.size(), xbar_queue.size() + xbar_busy);
    text = {text, $sformatf(" xbar valid %b ready %b, fill_req valid %b ready %b, fill_rsp valid %b ready %b, l2_rd valid %b ready %b, l2_wr valid %b free %b",
                            xbar_req_valid, xbar_req_ready, fill_req_valid, fill_req_ready, fill_rsp_valid, fill_rsp_ready,
                            l2_rd_valid, l2_rd_ready, l2_wr_valid, l2_bank_free)};
    return {text, model_view::oldest_unwritten(model)};
  endfunction

  task automatic wait_quiet(int limit);
    int calm = 0;
    int waited = 0;
    while (calm < 24 && waited < limit) begin
      @(negedge clk);
      waited++;
      if (block_idle() && unwritten_sectors() == 0) calm++;
      else calm = 0;
    end
    if (calm < 24) begin
      error($sformatf("traffic did not drain within %0d cycles (%s)", limit, state_summary()));
    end
  endtask

  // drain everything with watermark 0 and check the bank image and pulse counts
  task automatic drain_and_check(string label, bit ecc = 1);
    string problems [$];
    hold_beats = 0;
    if (fill_ready_mode == DRIVE_LOW) fill_ready_mode = DRIVE_RANDOM;
    if (bank_free_mode == DRIVE_LOW) bank_free_mode = DRIVE_RANDOM;
    if (fill_ready_percent < 20) fill_ready_percent = 50;
    if (bank_free_percent < 20) bank_free_percent = 50;
    send_config(ecc, 64, 0);
    wait_quiet(20000);
    model.final_check(problems);
    model.pulse_check(1, problems);
    foreach (problems[i]) error({label, ": ", problems[i]});
    model.seen_corrected = model.expected_corrected;
    model.seen_uncorrectable = model.expected_uncorrectable;
    model.possible_uncorrectable = model.expected_uncorrectable;
    note($sformatf("%s: drained, %0d writes, %0d sectors written, %0d beats, %0d fills, errors so far %0d",
                   label, model.writes_accepted, model.sectors_written, beats_accepted, fill_requests, error_count));
  endtask

  // reset of the block and of the slice's return logic
  task automatic apply_reset(int low_cycles);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    fall_edges = 0;
    repeat (2) @(negedge clk);
    beat_pool.delete();
    port_busy[0] = 0;
    port_busy[1] = 0;
    live_fill.delete();
    live_line.delete();
    latency_watch.delete();
    forced_error.delete();
    model.reset_state(cycle);
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
    release_edges = 0;
  endtask

  task automatic wait_reset_done();
    while (in_reset()) @(negedge clk);
  endtask

  // addresses
  line_address_t line_base;
  int            line_counter = 0;

  function automatic line_address_t fresh_line();
    line_counter++;
    return line_base + line_address_t'(line_counter) * 33'd5;
  endfunction

  function automatic byte_mask_t partial_mask();
    byte_mask_t mask;
    mask = random_mask();
    if (mask == 32'h0 || mask == 32'hFFFF_FFFF) mask = 32'h0000_0002 << random_below(30);
    return mask;
  endfunction

  function automatic byte_mask_t random_mask();
    case (random_below(6))
      0: return random64();
      1: return 32'hFF << (8 * random_below(4));
      2: return 32'h1 << random_below(32);
      3: begin
        int first;
        int length;
        first = random_below(32);
        length = random_range(1, 32 - first);
        return ((33'h1 << length) - 1) << first;
      end
      4: return ~(32'h1 << random_below(32));
      default: return random64() & random64();
    endcase
  endfunction

  // random traffic over a pool of lines
  bit traffic_stop = 0;

  task automatic random_traffic(int count, int line_pool, int full_percent, int config_percent, bit toggle_ecc);
    line_address_t lines [$];
    bit ecc;
    ecc = model.ecc_enable;
    for (int i = 0; i < line_pool; i++) lines.push_back(fresh_line());
    for (int i = 0; i < count; i++) begin
      int kind;
      sector_address_t address;
      while (xbar_queue.size() > 3 && !traffic_stop) @(negedge clk);
      if (traffic_stop) break;
      address = sector_of(lines[random_below(line_pool)], random_below(4));
      kind = random_below(100);
      if (kind < config_percent) begin
        int unsigned timeouts [6] = '{4, 16, 64, 200, 1024, 65535};
        int unsigned watermarks [7] = '{0, 8, 32, 48, 63, 64, 127};
        if (toggle_ecc && chance(30)) ecc = !ecc;
        send_config(ecc, timeouts[random_below(6)], watermarks[random_below(7)]);
      end else if (kind < config_percent + 2) begin
        send(random_range(1, 2), address, random64(), random_sector());
      end else if (kind < config_percent + 4) begin
        send_write(address, 32'h0, random_sector());
      end else if (kind < config_percent + 4 + full_percent) begin
        send_write(address, 32'hFFFF_FFFF, random_sector());
      end else begin
        send_write(address, random_mask(), random_sector());
      end
    end
  endtask

  task automatic wait_fill_request(output bit seen, input int limit);
    longint start;
    start = fill_requests;
    seen = 0;
    for (int i = 0; i < limit; i++) begin
      @(negedge clk);
      if (fill_requests != start) begin
        seen = 1;
        return;
      end
    end
  endtask

  // tests
  task automatic test_random();
    offer_percent = 70;
    fill_ready_mode = DRIVE_RANDOM;
    fill_ready_percent = 60;
    bank_free_mode = DRIVE_RANDOM;
    bank_free_percent = 65;
    return_valid_percent = 70;
    return_delay_min = 0;
    return_delay_max = 40;
    single_error_percent = 8;
    double_error_percent = 4;
    spurious_percent = 10;
    send_config(1, 200, 32);
    random_traffic(7000, 96, 25, 1, 0);
    wait_cycles(200);
    send_config(1, 16, 8);
    offer_percent = 95;
    bank_free_percent = 85;
    fill_ready_percent = 85;
    random_traffic(7000, 40, 35, 1, 0);
    drain_and_check("random");
  endtask

  task automatic test_hot();
    offer_percent = 90;
    fill_ready_mode = DRIVE_RANDOM;
    fill_ready_percent = 70;
    bank_free_mode = DRIVE_RANDOM;
    bank_free_percent = 75;
    return_valid_percent = 80;
    return_delay_min = 0;
    return_delay_max = 12;
    single_error_percent = 5;
    double_error_percent = 3;
    spurious_percent = 5;
    send_config(1, 8, 2);
    random_traffic(6000, 6, 20, 0, 0);
    send_config(1, 4, 0);
    random_traffic(4000, 3, 30, 0, 0);
    send_config(1, 1024, 64);
    random_traffic(3000, 70, 10, 0, 0);
    drain_and_check("hot");
  endtask

  line_address_t held_lines [$];

  task automatic test_ports();
    longint start;
    longint beats_before;
    longint phase_fills;
    // one port at a time
    for (int mode = PORT_FILL_ONLY; mode <= PORT_READ_ONLY; mode++) begin
      port_mode = mode;
      offer_percent = 80;
      fill_ready_mode = DRIVE_RANDOM;
      fill_ready_percent = 70;
      bank_free_mode = DRIVE_RANDOM;
      bank_free_percent = 70;
      return_valid_percent = 60;
      return_delay_min = 0;
      return_delay_max = 20;
      single_error_percent = 5;
      double_error_percent = 0;
      send_config(1, 32, 4);
      random_traffic(1200, 24, 20, 0, 0);
      drain_and_check(mode == PORT_FILL_ONLY ? "fill port alone" : "read port alone");
    end

    // both ports streaming, direct writes alongside, bank free
    port_mode = PORT_EITHER;
    bank_free_mode = DRIVE_ALWAYS;
    fill_ready_mode = DRIVE_ALWAYS;
    return_valid_percent = 100;
    return_delay_min = 0;
    return_delay_max = 0;
    offer_percent = 100;
    single_error_percent = 10;
    for (int round = 0; round < 6; round++) begin
      line_address_t lines [$];
      hold_beats = 1;
      send_config(1, 12, 64);
      for (int i = 0; i < 12; i++) begin
        lines.push_back(fresh_line());
        for (int s = 0; s < 4; s++) send_write(sector_of(lines[i], s), partial_mask(), random_sector());
      end
      wait_xbar_idle();
      for (int wait_count = 0; wait_count < 300 && live_fill.size() < 12; wait_count++) @(negedge clk);
      for (int i = 0; i < 60; i++) send_write(sector_of(fresh_line(), random_below(4)), 32'hFFFF_FFFF, random_sector());
      wait_cycles(4);
      hold_beats = 0;
      start = cycle;
      beats_before = beats_accepted;
      wait_quiet(4000);

      // with the bank free and beats waiting on both ports, one beat enters the fill pipeline every cycle
      if (last_beat_cycle - start > beats_accepted - beats_before + 4) begin
        error($sformatf("both ports streaming: %0d beats took %0d cycles with the bank free", beats_accepted - beats_before,
                        last_beat_cycle - start));
      end
    end
    drain_and_check("both ports streaming");
    note($sformatf("fill_to_l2 max %0d over %0d beats", fill_to_l2_max, fill_to_l2_count));

    // every miss entry live and wanting all four sectors, then the directory fills behind them
    hold_beats = 1;
    fill_ready_mode = DRIVE_RANDOM;
    fill_ready_percent = 80;
    send_config(1, 65535, 127);
    held_lines.delete();
    for (int i = 0; i < 52; i++) begin
      held_lines.push_back(fresh_line());
      for (int s = 0; s < 4; s++) send_write(sector_of(held_lines[i], s), partial_mask(), random_sector());
    end
    send_config(1, 65535, 0);
    wait_xbar_idle();
    for (int wait_count = 0; wait_count < 400 && live_fill.size() < MISS_ENTRIES_MAX; wait_count++) @(negedge clk);
    table_size = live_fill.size();
    if (table_size < MISS_ENTRIES_MIN || table_size > MISS_ENTRIES_MAX) begin
      error($sformatf("%0d fills live with 52 lines drained, expected %0d to %0d", table_size, MISS_ENTRIES_MIN, MISS_ENTRIES_MAX));
    end else begin
      note($sformatf("miss table holds %0d entries", table_size));
    end
    send_config(1, 65535, 127);
    for (int i = 0; i < 70; i++) send_write(sector_of(fresh_line(), random_below(4)), chance(50) ? 32'hFFFF_FFFF : partial_mask(), random_sector());
    wait_cycles(300);
    hold_beats = 0;
    drain_and_check("miss table full");

    // the same lines again, now that their entries have retired
    foreach (held_lines[i]) send_write(sector_of(held_lines[i], random_below(4)), partial_mask(), random_sector());
    drain_and_check("lines again after their entries retired");

    // miss entries freed one at a time while drains wait for them
    hold_beats = 1;
    fill_ready_mode = DRIVE_ALWAYS;
    bank_free_mode = DRIVE_ALWAYS;
    send_config(1, 65535, 0);
    phase_fills = fill_requests;
    for (int i = 0; i < 64; i++) send_write(sector_of(fresh_line(), random_below(4)), partial_mask(), random_sector());
    wait_xbar_idle();
    for (int wait_count = 0; wait_count < 400 && live_fill.size() < table_size; wait_count++) @(negedge clk);
    for (int id = 0; id < table_size; id++) begin
      bit seen;
      longint fills_before;
      if (!live_fill.exists(id)) continue;
      fills_before = fill_requests;
      foreach (beat_pool[i]) if (beat_pool[i].id == id) released[beat_pool[i].serial] = 1;
      for (int wait_count = 0; wait_count < 200 && live_fill.exists(id); wait_count++) @(negedge clk);
      seen = fill_requests != fills_before;
      if (!seen) wait_fill_request(seen, 60);
      if (!seen && fill_requests - phase_fills < 64) begin
        error($sformatf("miss entry %0d retired while lines waited to drain, and no fill request followed", id));
      end
    end
    hold_beats = 0;
    released.delete();
    drain_and_check("miss entries freed one at a time");
    if (highest_id >= table_size) error($sformatf("fill request id %0d is outside a miss table of %0d entries", highest_id, table_size));

    // beats flood both ports against a blocked bank, which then frees a word now and then
    hold_beats = 1;
    fill_ready_mode = DRIVE_ALWAYS;
    bank_free_mode = DRIVE_LOW;
    send_config(1, 65535, 127);
    for (int i = 0; i < 16; i++) begin
      line_address_t line;
      line = fresh_line();
      for (int s = 0; s < 4; s++) if (s == 0 || chance(60)) send_write(sector_of(line, s), partial_mask(), random_sector());
    end
    send_config(1, 65535, 0);
    wait_xbar_idle();
    for (int wait_count = 0; wait_count < 300 && live_fill.size() < 16; wait_count++) @(negedge clk);
    hold_beats = 0;
    for (int i = 0; i < 12; i++) send_write(sector_of(fresh_line(), random_below(4)), 32'hFFFF_FFFF, random_sector());
    wait_cycles(150);
    bank_free_mode = DRIVE_RANDOM;
    bank_free_percent = 10;
    wait_cycles(300);
    drain_and_check("beats against a blocked bank");
  endtask

  // a partial write and a fill beat with chosen error bits, then check data, check bits and pulses
  typedef struct {
    byte_mask_t mask;
    int         positions [$];
    string      label;
  } ecc_plan_t;

  task automatic ecc_case(byte_mask_t mask, int positions [$], int port, string label);
    sector_address_t address;
    longint corrected_before;
    longint uncorrectable_before;
    address = sector_of(fresh_line(), random_below(4));
    forced_error[address] = positions;
    port_mode = port == FILL_PORT ? PORT_FILL_ONLY : PORT_READ_ONLY;
    corrected_before = pulses_corrected;
    uncorrectable_before = pulses_uncorrectable;
    send_write(address, mask, random_sector());
    wait_xbar_idle();
    wait_quiet(400);
    note($sformatf("%s: sector %h, %0d corrected and %0d uncorrectable pulses", label, address,
                   pulses_corrected - corrected_before, pulses_uncorrectable - uncorrectable_before));
  endtask

  task automatic test_ecc();
    ecc_plan_t plans [$];
    offer_percent = 100;
    fill_ready_mode = DRIVE_ALWAYS;
    bank_free_mode = DRIVE_ALWAYS;
    return_valid_percent = 100;
    return_delay_min = 2;
    return_delay_max = 6;
    send_config(1, 65535, 0);
    wait_cycles(20);

    // single errors
    plans.push_back('{32'h0000_000F, '{64 * 0 + 45}, "single error, byte kept from the beat"});
    plans.push_back('{32'h0000_00FF, '{64 * 0 + 5}, "single error in a fully written word"});
    plans.push_back('{32'h0000_0001, '{64 * 0 + 3}, "single error in the written byte"});
    plans.push_back('{32'h0000_0F00, '{256 + 8 * 2 + 6}, "single error in a check bit"});
    plans.push_back('{32'h0000_0100, '{64 * 3 + 60, 64 * 1 + 7}, "single errors in two words"});
    // double errors (R9)
    plans.push_back('{32'h0000_000F, '{64 * 0 + 40, 64 * 0 + 50}, "double error, word partly written"});
    plans.push_back('{32'h0000_00FF | 32'h0000_0F00, '{64 * 0 + 10, 64 * 0 + 20}, "double error, word fully written"});
    plans.push_back('{32'h0000_00FF, '{64 * 2 + 1, 256 + 8 * 2 + 4}, "double error, word not written"});
    plans.push_back('{32'h00FF_00F0, '{64 * 1 + 9, 64 * 1 + 30, 64 * 3 + 0, 64 * 3 + 63}, "double errors in two words"});
    plans.push_back('{32'hFF00_0000, '{64 * 3 + 2, 64 * 3 + 5, 64 * 2 + 8}, "double error written over, single error kept"});
    plans.push_back('{32'h0000_0000, '{64 * 0 + 1, 64 * 0 + 2}, "double error under a write with no bytes"});

    // each case on the fill port, then each on the read port
    for (int port = 0; port < 2; port++) begin
      foreach (plans[k]) ecc_case(plans[k].mask, plans[k].positions, port, plans[k].label);
    end
    port_mode = PORT_EITHER;
    drain_and_check("ecc directed");

    // every bit position of all four words, alone and together with check bit 7
    for (int pass = 0; pass < 2; pass++) begin
      for (int position = 0; position < (pass == 0 ? 72 : 64); position++) begin
        sector_address_t address;
        int bits [$];
        address = sector_of(fresh_line(), position % 4);
        for (int w = 0; w < 4; w++) begin
          bits.push_back(position < 64 ? 64 * w + position : 256 + 8 * w + position - 64);
          if (pass == 1) bits.push_back(256 + 8 * w + 7);
        end
        forced_error[address] = bits;
        send_write(address, 32'h1 << ((position / 8 + 4) % 8), random_sector());
      end
    end
    drain_and_check("every error position");

    // a poisoned bank word comes back uncorrectable
    begin
      sector_address_t address;
      address = sector_of(fresh_line(), 1);
      forced_error[address] = '{64 * 1 + 11, 64 * 1 + 12};
      send_write(address, 32'h0000_0001, random_sector());
      wait_quiet(400);
      send_write(address, 32'h0001_0000, random_sector());
      wait_quiet(400);
      send_write(address, 32'h0000_FF00, random_sector());
      wait_quiet(400);
    end
    drain_and_check("poisoned word read back");

    // ecc disabled with fills outstanding (R8)
    begin
      sector_address_t addresses [$];
      hold_beats = 1;
      for (int i = 0; i < 8; i++) begin
        addresses.push_back(sector_of(fresh_line(), i % 4));
        forced_error[addresses[i]] = i < 6 ? '{64 * (i % 4) + 17 + i} : '{64 * (i % 4) + 17, 64 * (i % 4) + 18};
        send_write(addresses[i], 32'h0000_0001 << (8 * (i % 4)), random_sector());
      end
      wait_xbar_idle();
      while (live_fill.size() < 8) @(negedge clk);
      wait_cycles(24);
      send_config(0, 65535, 0);
      wait_xbar_idle();
      wait_cycles(24);

      // new fills under ecc off, also held
      for (int i = 0; i < 6; i++) begin
        sector_address_t address;
        address = sector_of(fresh_line(), i % 4);
        forced_error[address] = i < 4 ? '{64 * ((i + 1) % 4) + 33} : '{64 * ((i + 1) % 4) + 1, 64 * ((i + 1) % 4) + 2};
        send_write(address, 32'h0000_0001 << (8 * (i % 4)), random_sector());
      end
      wait_xbar_idle();
      while (live_fill.size() < 14) @(negedge clk);
      wait_cycles(24);
      send_config(1, 65535, 0);
      wait_xbar_idle();
      wait_cycles(24);
      hold_beats = 0;
      wait_quiet(2000);
    end
    drain_and_check("ecc toggled with fills outstanding");

    // random errors and spurious beats
    offer_percent = 85;
    fill_ready_mode = DRIVE_RANDOM;
    fill_ready_percent = 70;
    bank_free_mode = DRIVE_RANDOM;
    bank_free_percent = 70;
    return_valid_percent = 70;
    return_delay_max = 30;
    single_error_percent = 25;
    double_error_percent = 20;
    spurious_percent = 60;
    send_config(1, 16, 4);
    random_traffic(1500, 20, 10, 0, 0);
    drain_and_check("random errors and spurious beats");

    // ecc disabled throughout: errors pass into the bank with fresh check bits
    send_config(0, 16, 4);
    random_traffic(800, 20, 10, 0, 0);
    drain_and_check("random errors with ecc disabled", 0);
  endtask

  task automatic test_config();
    int watermark_values [5] = '{1, 2, 7, 16, 45};
    bit seen;
    longint start;
    line_address_t lines [$];

    // packets in mid-traffic, ecc toggled
    offer_percent = 85;
    fill_ready_mode = DRIVE_RANDOM;
    fill_ready_percent = 60;
    bank_free_mode = DRIVE_RANDOM;
    bank_free_percent = 70;
    return_valid_percent = 70;
    return_delay_min = 0;
    return_delay_max = 60;
    single_error_percent = 15;
    double_error_percent = 0;
    random_traffic(2500, 70, 20, 6, 1);
    drain_and_check("configuration in mid-traffic", 1);

    offer_percent = 100;
    fill_ready_mode = DRIVE_ALWAYS;
    bank_free_mode = DRIVE_ALWAYS;
    return_valid_percent = 100;
    return_delay_min = 1;
    return_delay_max = 4;
    single_error_percent = 0;

    // watermark 0 drains at once
    send_config(1, 65535, 0);
    wait_xbar_idle();
    wait_cycles(8);
    send_write(sector_of(fresh_line(), 2), 32'h00F0_0000, random_sector());
    wait_fill_request(seen, 40);
    if (!seen) error("watermark 0: no fill request within 40 cycles of a partial write");
    drain_and_check("watermark 0");

    // timeout of 100 cycles
    send_config(1, 100, 127);
    wait_xbar_idle();
    wait_cycles(8);
    send_write(sector_of(fresh_line(), 1), 32'h0000_F000, random_sector());
    wait_xbar_idle();
    start = xbar_last_accept;
    wait_fill_request(seen, 160);
    if (!seen) error("timeout 100: no fill request within 160 cycles");
    else if (last_fill_cycle - start < 95) error($sformatf("timeout 100: fill requested after only %0d cycles", last_fill_cycle - start));
    else note($sformatf("timeout 100: fill requested %0d cycles after the write", last_fill_cycle - start));
    drain_and_check("timeout 100");

    // drain delay follows the timeout cycle for cycle
    begin
      int unsigned timeouts [6] = '{37, 8, 200, 129, 514, 2500};
      longint delay [6];
      for (int i = 0; i < 6; i++) begin
        send_config(1, timeouts[i], 127);
        wait_xbar_idle();
        wait_cycles(8);
        send_write(sector_of(fresh_line(), i % 4), 32'h0000_0F00, random_sector());
        wait_xbar_idle();
        start = xbar_last_accept;
        wait_fill_request(seen, timeouts[i] + 100);
        delay[i] = seen ? last_fill_cycle - start : -1;
        if (!seen) error($sformatf("timeout %0d: no fill request", timeouts[i]));
        else if (i > 0 && (delay[i] - longint'(timeouts[i]) - delay[0] + longint'(timeouts[0]) > 1
                           || delay[i] - longint'(timeouts[i]) - delay[0] + longint'(timeouts[0]) < -1)) begin
          error($sformatf("timeout %0d drained after %0d cycles, timeout %0d after %0d", timeouts[i], delay[i], timeouts[0], delay[0]));
        end
        wait_quiet(400);
      end
      note($sformatf("timeout %0d drains %0d cycles after the write", timeouts[0], delay[0]));
    end

    // watermark thresholds, and drains oldest first
    foreach (watermark_values[w]) begin
      int watermark;
      longint fills_before;
      line_address_t order [$];
      watermark = watermark_values[w];
      send_config(1, 65535, watermark);
      wait_xbar_idle();
      wait_cycles(8);
      fills_before = fill_requests;
      for (int i = 0; i < watermark - 1; i++) begin
        order.push_back(fresh_line());
        send_write(sector_of(order[i], i % 4), partial_mask(), random_sector());
      end
      wait_xbar_idle();
      wait_cycles(60);
      if (fill_requests != fills_before) error($sformatf("watermark %0d: drained with %0d lines", watermark, watermark - 1));
      for (int i = 0; i < 4; i++) begin
        order.push_back(fresh_line());
        send_write(sector_of(order[order.size() - 1], i), partial_mask(), random_sector());
      end
      wait_xbar_idle();
      wait_cycles(40);
      // lines being merged still count, so more than four lines can drain
      if (fill_requests - fills_before < 4) begin
        error($sformatf("watermark %0d: %0d drains after %0d lines, expected at least 4", watermark, fill_requests - fills_before, watermark + 3));
      end
      for (int i = 0; i < fill_requests - fills_before && i < order.size(); i++) begin
        if (fill_log[fills_before + i] != order[i]) error($sformatf("watermark %0d: drain %0d took line %h, oldest was %h", watermark, i, fill_log[fills_before + i], order[i]));
      end
      drain_and_check($sformatf("watermark %0d", watermark));
    end

    // timeouts drain in age order
    send_config(1, 60, 127);
    wait_xbar_idle();
    begin
      longint fills_before;
      line_address_t order [$];
      fills_before = fill_requests;
      for (int i = 0; i < 10; i++) begin
        order.push_back(fresh_line());
        send_write(sector_of(order[i], random_below(4)), partial_mask(), random_sector());
        wait_cycles(random_range(0, 5));
      end
      wait_xbar_idle();
      wait_quiet(600);
      for (int i = 0; i < 10; i++) begin
        if (fills_before + i >= fill_log.size() || fill_log[fills_before + i] != order[i]) error($sformatf("timeout drain %0d out of age order", i));
      end
    end

    // longest timeout, watermark 127, 65 lines (R15)
    send_config(1, 65535, 127);
    wait_xbar_idle();
    wait_cycles(8);
    start = fill_requests;
    for (int i = 0; i < 65; i++) lines.push_back(fresh_line());
    for (int i = 0; i < 63; i++) send_write(sector_of(lines[i], i % 4), partial_mask(), random_sector());
    begin
      longint sent;
      sent = cycle;
      wait_xbar_idle();

      // nothing drains or fills, so W1 has no cause to stall while the directory has a free line
      if (xbar_last_accept - sent > 63 + 3) error($sformatf("63 writes to new lines took %0d cycles in an idle block", xbar_last_accept - sent));
    end
    wait_cycles(300);
    if (fill_requests != start) error($sformatf("watermark 127: %0d fill requests with 63 lines buffered", fill_requests - start));
    send_write(sector_of(lines[63], 3), 32'h0000_0003, random_sector());
    send_write(sector_of(lines[64], 0), 32'hC000_0000, random_sector());
    wait_xbar_idle();
    wait_cycles(80);
    if (fill_requests == start) error("watermark 127: a full directory did not drain");
    else if (fill_log[start] != lines[0]) error($sformatf("full directory drained line %h, oldest is %h", fill_log[start], lines[0]));
    wait_cycles(100);
    send_config(1, 65535, 0);
    start = cycle;
    wait_xbar_idle();
    if (cycle - start > 60) error($sformatf("configuration packet waited %0d cycles behind a full directory", cycle - start));
    drain_and_check("65 lines, watermark 127, longest timeout");

    // watermark 0 over 65 lines
    send_config(1, 65535, 0);
    for (int i = 0; i < 65; i++) send_write(sector_of(fresh_line(), random_below(4)), partial_mask(), random_sector());
    drain_and_check("65 lines, watermark 0");

    // watermark 64 and 63, values close to the directory size
    send_config(1, 65535, 64);
    wait_xbar_idle();
    wait_cycles(8);
    start = fill_requests;
    for (int i = 0; i < 63; i++) send_write(sector_of(fresh_line(), random_below(4)), 32'h0000_0100, random_sector());
    wait_xbar_idle();
    wait_cycles(100);
    if (fill_requests != start) error($sformatf("watermark 64: %0d fill requests with 63 lines buffered", fill_requests - start));
    send_config(1, 65535, 63);
    wait_xbar_idle();
    wait_fill_request(seen, 60);
    if (!seen) error("watermark 63 with 63 lines buffered: no drain");
    drain_and_check("watermark 63 and 64");

    // reserved opcodes have no effect
    for (int i = 0; i < 40; i++) send(random_range(1, 2), sector_of(fresh_line(), random_below(4)), random64(), random_sector());
    for (int i = 0; i < 40; i++) send_write(sector_of(fresh_line(), random_below(4)), 32'h0, random_sector());
    wait_xbar_idle();
    wait_cycles(40);
    drain_and_check("reserved opcodes");
  endtask

  // writes to the merging sector around the beat (R3)
  task automatic test_merge();
    int offsets_seen [int];
    string covered;
    offer_percent = 100;
    fill_ready_mode = DRIVE_ALWAYS;
    bank_free_mode = DRIVE_ALWAYS;
    return_valid_percent = 100;
    send_config(1, 65535, 0);
    wait_cycles(10);
    for (int variant = 0; variant < 6; variant++) begin
      for (int offset = -5; offset <= 10; offset++) begin
        sector_address_t address;
        byte_mask_t first_mask;
        byte_mask_t second_mask;
        longint request_cycle;
        longint beat_cycle;
        int port;
        address = sector_of(fresh_line(), (offset + 8) % 4);
        port = (offset + variant) % 2;
        first_mask = 32'h0000_00F0 << (8 * (variant % 4));
        case (variant)
          0: second_mask = 32'h0000_0F00 << (8 * (variant % 4));
          1: second_mask = first_mask | (first_mask >> 2);
          2: second_mask = 32'hFFFF_FFFF;
          3: second_mask = 32'h0F0F_0F0F;
          4: second_mask = ~first_mask;
          default: second_mask = first_mask;
        endcase
        if (variant == 5) forced_error[address] = '{64 * (variant % 4) + 6, 64 * ((variant + 1) % 4) + 9};
        else if (variant == 1) forced_error[address] = '{64 * ((variant + 2) % 4) + 2};
        port_mode = port == FILL_PORT ? PORT_FILL_ONLY : PORT_READ_ONLY;
        hold_beats = 1;
        send_write(address, first_mask, random_sector());
        while (!live_line.exists(address[34:2])) @(negedge clk);
        request_cycle = cycle;
        beat_cycle = request_cycle + 12;
        send(2'd0, address, second_mask, random_sector(), beat_cycle + offset);
        if (variant == 3) send(2'd0, address, 32'h00FF_0000, random_sector(), beat_cycle + offset + 1);
        if (variant == 4) send(2'd0, sector_of(address[34:2], address[1:0] ^ 2'd1), 32'hFFFF_FFFF, random_sector(), beat_cycle + offset);
        while (cycle < beat_cycle - 1) @(negedge clk);
        hold_beats = 0;
        wait_quiet(300);
        if (write_accept_cycle.exists(address) && beat_accept_cycle.exists(address)) begin
          offsets_seen[int'(write_accept_cycle[address] - beat_accept_cycle[address]) - (variant == 3 ? 1 : 0)] = 1;
        end
      end
      drain_and_check($sformatf("merge sweep, variant %0d", variant));
    end
    port_mode = PORT_EITHER;
    covered = "";
    foreach (offsets_seen[offset]) covered = {covered, $sformatf(" %0d", offset)};
    note({"write to beat offsets covered:", covered});

    // same sweep under random port timing
    offer_percent = 100;
    return_delay_min = 0;
    return_delay_max = 6;
    return_valid_percent = 80;
    single_error_percent = 20;
    double_error_percent = 10;
    for (int i = 0; i < 300; i++) begin
      sector_address_t address;
      address = sector_of(fresh_line(), random_below(4));
      send_write(address, partial_mask(), random_sector());
      send(2'd0, address, random_mask(), random_sector(), cycle + random_range(2, 16));
      if (chance(30)) send(2'd0, address, random_mask(), random_sector(), cycle + random_range(10, 18));
      wait_cycles(random_range(0, 6));
    end
    drain_and_check("merge window, random timing");
  endtask

  // back-to-back writes to one line (R1)
  task automatic test_back_to_back();
    offer_percent = 100;
    fill_ready_mode = DRIVE_ALWAYS;
    bank_free_mode = DRIVE_ALWAYS;
    return_valid_percent = 100;
    return_delay_min = 1;
    return_delay_max = 10;
    for (int setting = 0; setting < 3; setting++) begin
      case (setting)
        0: send_config(1, 24, 48);
        1: send_config(1, 65535, 0);
        default: send_config(1, 6, 2);
      endcase
      for (int gap = 0; gap < 3; gap++) begin
        for (int pair = 0; pair < 8; pair++) begin
          line_address_t line;
          logic [1:0] first_sector;
          logic [1:0] second_sector;
          byte_mask_t first_mask;
          byte_mask_t second_mask;
          line = fresh_line();
          first_sector = random_below(4);
          first_mask = partial_mask();
          case (pair)
            0: begin second_sector = first_sector; second_mask = 32'hFFFF_FFFF; end
            1: begin second_sector = first_sector; second_mask = partial_mask(); end
            2: begin second_sector = first_sector ^ 2'd1; second_mask = 32'hFFFF_FFFF; end
            3: begin second_sector = first_sector ^ 2'd1; second_mask = partial_mask(); end
            4: begin second_sector = first_sector; second_mask = first_mask; end
            5: begin second_sector = first_sector ^ 2'd3; second_mask = 32'hFFFF_FFFF; end
            6: begin second_sector = first_sector; second_mask = ~first_mask; end
            default: begin second_sector = first_sector ^ 2'd2; second_mask = partial_mask(); end
          endcase
          send_write(sector_of(line, first_sector), first_mask, random_sector());
          send(2'd0, sector_of(line, second_sector), second_mask, random_sector(), cycle + 1 + 2 * gap);
          if (pair == 0) send(2'd0, sector_of(line, first_sector), random_mask(), random_sector(), cycle + 2 + 2 * gap);
          // full then partial, the other order
          send_write(sector_of(line + 33'd1, first_sector), 32'hFFFF_FFFF, random_sector());
          send_write(sector_of(line + 33'd1, first_sector), first_mask, random_sector());
          send_write(sector_of(line + 33'd2, second_sector), second_mask, random_sector());
          send_write(sector_of(line + 33'd2, first_sector), first_mask, random_sector());
          wait_cycles(random_range(0, 4));
        end
        drain_and_check($sformatf("back to back, setting %0d, gap %0d", setting, gap));
      end
    end

    // partial writes completing a sector on consecutive cycles, written without a fill (R2)
    send_config(1, 200, 64);
    wait_xbar_idle();
    wait_cycles(8);
    for (int round = 0; round < 12; round++) begin
      line_address_t line;
      logic [1:0] sector;
      longint fills_before;
      line = fresh_line();
      sector = random_below(4);
      fills_before = fill_requests;
      case (round % 4)
        0: for (int q = 0; q < 4; q++) send_write(sector_of(line, sector), 32'hFF << (8 * q), random_sector());
        1: for (int q = 0; q < 32; q++) send_write(sector_of(line, sector), 32'h1 << q, random_sector());
        2: begin
          send_write(sector_of(line, sector), 32'h5555_5555, random_sector());
          send_write(sector_of(line, sector), 32'hAAAA_AAAA, random_sector());
        end
        default: begin
          send_write(sector_of(line, sector), 32'hFFFF_0000, random_sector());
          send_write(sector_of(line, sector ^ 2'd1), 32'h0000_FFFF, random_sector());
          send_write(sector_of(line, sector), 32'h0000_FFFF, random_sector());
          send_write(sector_of(line, sector ^ 2'd1), 32'hFFFF_0000, random_sector());
        end
      endcase
      wait_xbar_idle();
      wait_quiet(400);
      if (fill_requests != fills_before) error($sformatf("completed sector on line %h was filled", line));
    end
    drain_and_check("sectors completed by consecutive writes");

    // fills and partial writes to sectors 0 and 1 together (R4)
    begin
      longint start;
      send_config(1, 65535, 0);
      return_delay_min = 0;
      return_delay_max = 2;
      for (int i = 0; i < 400; i++) begin
        send_write(sector_of(fresh_line(), i % 2), 32'h0000_0001 << (i % 32), random_sector());
      end
      start = cycle;
      wait_xbar_idle();
      note($sformatf("400 partial writes to sectors 0 and 1 with fills took %0d cycles", cycle - start));
      drain_and_check("sectors 0 and 1 with fills");
    end
  endtask

  // bank free and fill ready toggling every cycle (R10)
  task automatic test_bank_toggle();
    offer_percent = 100;
    bank_free_mode = DRIVE_TOGGLE;
    fill_ready_mode = DRIVE_TOGGLE;
    return_valid_percent = 100;
    return_delay_min = 0;
    return_delay_max = 8;
    single_error_percent = 5;
    send_config(1, 8, 4);
    for (int i = 0; i < 1500; i++) begin
      while (xbar_queue.size() > 3) @(negedge clk);
      send_write(sector_of(line_base + 33'h1000 + i, random_below(4)), 32'hFFFF_FFFF, random_sector());
    end
    random_traffic(1500, 30, 40, 0, 0);
    bank_free_mode = DRIVE_RANDOM;
    bank_free_percent = 50;
    fill_ready_mode = DRIVE_RANDOM;
    fill_ready_percent = 50;
    random_traffic(1000, 30, 40, 0, 0);
    bank_free_mode = DRIVE_TOGGLE;
    fill_ready_mode = DRIVE_TOGGLE;
    drain_and_check("bank free toggling");
  endtask

  // reset alone in mid-traffic on each interface (R6)
  task automatic reset_during(int interface_index);
    string names [5] = '{"crossbar", "fill request", "return ports", "l2 write", "idle"};
    offer_percent = 90;
    fill_ready_mode = DRIVE_RANDOM;
    fill_ready_percent = 60;
    bank_free_mode = DRIVE_RANDOM;
    bank_free_percent = 60;
    return_valid_percent = 80;
    return_delay_min = 0;
    return_delay_max = 10;
    single_error_percent = 5;
    send_config(1, 16, 4);
    traffic_stop = 0;
    fork
      random_traffic(100000, 16, 25, 0, 0);
    join_none
    wait_cycles(150);
    case (interface_index)
      0: while (!xbar_req_valid) @(negedge clk);
      1: begin
        fill_ready_mode = DRIVE_LOW;
        while (!fill_req_valid) @(negedge clk);
      end
      2: begin
        return_delay_max = 0;
        while (!((fill_rsp_valid && !fill_rsp_ready) || (l2_rd_valid && !l2_rd_ready))) @(negedge clk);
      end
      3: begin
        bank_free_mode = DRIVE_LOW;
        while (!l2_wr_valid) @(negedge clk);
        wait_cycles(2);
      end
      default: ;
    endcase
    note($sformatf("reset with the %s busy", names[interface_index]));
    traffic_stop = 1;
    xbar_queue.delete();
    if (interface_index == 1) fill_ready_mode = DRIVE_RANDOM;
    if (interface_index == 3) bank_free_mode = DRIVE_RANDOM;
    apply_reset(random_range(1, 4));
    wait_reset_done();
    drain_and_check($sformatf("after reset with the %s busy", names[interface_index]));
  endtask

  task automatic test_reset();
    bit seen;
    longint start;
    longint fills_before;
    line_address_t stale [$];
    for (int i = 0; i < 4; i++) reset_during(i);

    // an access offered in the first cycle after reset ends
    for (int round = 0; round < 4; round++) begin
      sector_address_t address;
      longint release_cycle;
      @(negedge clk);
      apply_reset(2 + round);
      release_cycle = cycle;
      address = sector_of(fresh_line(), round);
      // rst_n rose at this falling edge, so the synchronized reset ends at the fourth rising edge
      send(2'd0, address, round[0] ? 32'hFFFF_FFFF : 32'h00FF_FF00, random_sector(), release_cycle + 4);
      wait_reset_done();
      wait_xbar_idle();
      if (xbar_last_accept - release_cycle > 10) begin
        error($sformatf("first access after reset accepted %0d cycles after rst_n rose", xbar_last_accept - release_cycle));
      end else begin
        note($sformatf("first access after reset accepted %0d cycles after rst_n rose", xbar_last_accept - release_cycle));
      end
      drain_and_check($sformatf("first access after reset, round %0d", round));
    end

    // configuration and lines before the reset must not survive it (R7)
    offer_percent = 100;
    fill_ready_mode = DRIVE_ALWAYS;
    bank_free_mode = DRIVE_ALWAYS;
    return_valid_percent = 100;
    return_delay_min = 1;
    return_delay_max = 4;
    single_error_percent = 0;
    send_config(0, 65535, 127);
    for (int i = 0; i < 6; i++) begin
      stale.push_back(fresh_line());
      send_write(sector_of(stale[i], i % 4), 32'h0000_FFFF, random_sector());
    end
    wait_xbar_idle();
    wait_cycles(20);
    apply_reset(3);
    wait_reset_done();
    wait_cycles(4);

    // reset values: ecc on, timeout 1024, watermark 48
    begin
      sector_address_t first;
      first = sector_of(stale[0], 1);
      forced_error[first] = '{64 * 3 + 12};
      fills_before = fill_requests;
      send_write(first, 32'h0000_00FF, random_sector());
      for (int i = 1; i < 47; i++) begin
        line_address_t line;
        line = i < 6 ? stale[i] : fresh_line();
        if (i < 6) forced_error[sector_of(line, i % 4)] = '{64 * 2 + 12};
        send_write(sector_of(line, i % 4), 32'hFFFF_0000, random_sector());
      end
      wait_xbar_idle();
      start = xbar_last_accept - 46;
      wait_cycles(150);
      if (fill_requests != fills_before) error("after reset: a fill was requested with 47 lines buffered");
      send_write(sector_of(fresh_line(), 2), 32'h0000_0F00, random_sector());
      wait_xbar_idle();
      wait_cycles(60);
      if (fill_requests == fills_before) error("after reset: 48 buffered lines did not drain (watermark not back to 48)");
      else if (fill_log[fills_before] != stale[0]) error($sformatf("after reset: drained line %h, oldest is %h", fill_log[fills_before], stale[0]));
      fills_before = fill_requests;
      while (cycle < start + 960) @(negedge clk);
      if (fill_requests != fills_before) error("after reset: lines drained before the 1024-cycle timeout");
      wait_fill_request(seen, 300);
      if (!seen) error("after reset: no drain by the 1024-cycle timeout");
      else note($sformatf("after reset: timeout drain %0d cycles after the first write", last_fill_cycle - start));
      wait_quiet(3000);
      if (model.expected_corrected < 6) error($sformatf("after reset: %0d of 6 single errors counted for correction", model.expected_corrected));
      drain_and_check("configuration back to reset values");
    end

    // traffic resumes normally
    traffic_stop = 0;
    offer_percent = 80;
    fill_ready_mode = DRIVE_RANDOM;
    bank_free_mode = DRIVE_RANDOM;
    random_traffic(600, 20, 25, 0, 0);
    drain_and_check("traffic after resets");
  endtask

  // cases from the protocol models (tests/cases), replayed with a reset before every point
  localparam line_address_t   CASE_LINE = 33'h0_0000_0010;
  localparam sector_address_t CASE_OTHER = 35'h0_0000_0044;
  localparam byte_mask_t      LOW_HALF = 32'h0000_FFFF;
  localparam byte_mask_t      HIGH_HALF = 32'hFFFF_0000;
  localparam byte_mask_t      ALL_BYTES = 32'hFFFF_FFFF;
  localparam int              CASE_LENGTH = 40;
  localparam int              PROBE = -1000;
  localparam longint          FOREVER = 1_000_000_000;

  longint case_origin;
  int     case_writes;
  int     case_swept;
  int     case_fill_listed;
  int     case_points;
  int     case_errors;
  int     case_shift;
  int     swept_cycles [int];
  int     fill_cycles [int];
  int     beat_cycles [int];
  int     beat_offsets [int];

  function automatic sector_address_t case_sector(int sector);
    return {CASE_LINE, sector[1:0]};
  endfunction

  function automatic sector_data_t halves(logic [7:0] low, logic [7:0] high);
    return {{16{high}}, {16{low}}};
  endfunction

  function automatic string int_set(int values [int]);
    string text;
    text = "";
    foreach (values[value]) text = {text, text == "" ? "" : " ", $sformatf("%0d", value)};
    return text == "" ? "none" : text;
  endfunction

  // listed cycles count from case_origin, and a write is listed where it enters W1, one edge after its transfer
  task automatic case_write(sector_address_t address, byte_mask_t mask, int listed, bit swept = 0);
    logic [7:0] value;
    case_writes++;
    value = 8'h11 * case_writes;
    if (swept) case_swept = case_writes;
    send(2'd0, address, mask, {32{value}}, case_origin + listed - 2);
  endtask

  function automatic void case_ready(int first, int last = FOREVER);
    ready_windows.push_back('{first: case_origin + first, last: case_origin + last, transfers: -1});
  endfunction

  function automatic void case_free(int first, int last = FOREVER);
    free_windows.push_back('{first: case_origin + first, last: case_origin + last, transfers: -1});
  endfunction

  // a single listed edge of l2_bank_free stays high until one word has transferred
  function automatic void case_free_once(int listed);
    free_windows.push_back('{first: case_origin + listed, last: case_origin + FOREVER, transfers: 1});
  endfunction

  // the block may offer the request later than the model did, so ready stays high from the listed edge until
  // the request transfers, and the beat follows it
  function automatic void case_fill(int listed, int beat);
    case_fill_listed = listed;
    ready_windows.push_back('{first: case_origin + listed, last: case_origin + FOREVER, transfers: 1});
    beat_hold_until = case_origin + beat - 1;
  endfunction

  task automatic case_start();
    fill_ready_mode = DRIVE_SCRIPT;
    bank_free_mode = DRIVE_SCRIPT;
    ready_windows.delete();
    free_windows.delete();
    beat_hold_until = 0;
    @(negedge clk);
    apply_reset(2);
    wait_reset_done();

    // the bank starts with zeros and clean check bits
    for (int s = 0; s < 4; s++) model.preset(case_sector(s), '0);
    model.preset(CASE_OTHER, '0);

    // configuration listed at cycle -4, so a write can be listed from -1
    send_config(1, 65535, 0);
    wait_xbar_idle();
    case_origin = xbar_last_accept + 5;
    case_writes = 0;
    case_swept = 0;
    case_fill_listed = 0;
    case_log.delete();
    case_logging = 1;
  endtask

  task automatic case_finish(string label, int length = CASE_LENGTH);
    string problems [$];
    int fills;
    int writes;
    longint beat;
    while (cycle < case_origin + length) @(negedge clk);
    fill_ready_mode = DRIVE_ALWAYS;
    bank_free_mode = DRIVE_ALWAYS;
    beat_hold_until = 0;
    wait_quiet(3000);
    case_logging = 0;
    model.final_check(problems);
    model.pulse_check(1, problems);
    foreach (problems[i]) error({label, ": ", problems[i]});
    model.seen_corrected = model.expected_corrected;
    model.seen_uncorrectable = model.expected_uncorrectable;
    model.possible_uncorrectable = model.expected_uncorrectable;
    case_points++;
    if ($test$plusargs("trace")) begin
      foreach (case_log[i]) begin
        $display("trace %s: %0d %s %h %b %h", label, case_log[i].cycle - case_origin, case_log[i].kind.name(),
                 case_log[i].address, case_log[i].sectors, case_log[i].data[135:120]);
      end
    end

    // where the model's timing landed on the ports
    fills = 0;
    writes = 0;
    beat = -1;
    foreach (case_log[i]) begin
      if (case_log[i].kind == SEEN_FILL && case_log[i].address[34:2] == CASE_LINE) begin
        if (fills == 0) fill_cycles[int'(case_log[i].cycle - case_origin)] = 1;
        fills++;
      end
      if (case_log[i].kind == SEEN_BEAT && beat < 0) begin
        beat = case_log[i].cycle;
        beat_cycles[int'(beat - case_origin)] = 1;
      end
    end
    foreach (case_log[i]) begin
      if (case_log[i].kind == SEEN_REQUEST && case_log[i].sectors == 4'd0) begin
        writes++;
        if (writes == case_swept) begin
          swept_cycles[int'(case_log[i].cycle - case_origin + 1)] = 1;
          if (beat >= 0) beat_offsets[int'(case_log[i].cycle - beat)] = 1;
        end
      end
    end
  endtask

  // exact expectations of the case files
  function automatic void expect_sector(string label, sector_address_t address, logic [7:0] low, logic [7:0] high);
    if (model.read_data(address) != halves(low, high)) begin
      error($sformatf("%s: sector %h ends as %h, expected %h in bytes 0-15 and %h in bytes 16-31",
                      label, address, model.read_data(address), low, high));
    end
  endfunction

  function automatic void expect_order(string label, sector_address_t address, logic [7:0] older, logic [7:0] newer);
    bit newer_seen = 0;
    foreach (case_log[i]) begin
      if (case_log[i].kind == SEEN_WRITE && case_log[i].address == address) begin
        if (case_log[i].data[7:0] == newer) newer_seen = 1;
        else if (newer_seen && case_log[i].data[7:0] == older) begin
          error($sformatf("%s: l2 write of %h at cycle %0d carries %h in byte 0 after one carrying %h",
                          label, address, case_log[i].cycle, older, newer));
        end
      end
    end
  endfunction

  function automatic void expect_fills(string label, int count, logic [3:0] first_sectors);
    int fills = 0;
    foreach (case_log[i]) begin
      if (case_log[i].kind == SEEN_FILL && case_log[i].address[34:2] == CASE_LINE) begin
        if (fills == 0 && case_log[i].sectors != first_sectors) begin
          error($sformatf("%s: first fill request for line %h at cycle %0d wants sectors %b, expected %b",
                          label, CASE_LINE, case_log[i].cycle, case_log[i].sectors, first_sectors));
        end
        fills++;
      end
    end
    if (fills == 0 || (count > 0 && fills != count)) begin
      error($sformatf("%s: %0d fill requests for line %h, expected %0d", label, fills, CASE_LINE, count > 0 ? count : 1));
    end
  endfunction

  // the line's fill requests want every required sector between them, and no sector outside the optional ones
  function automatic void expect_fill_sectors(string label, logic [3:0] required, logic [3:0] optional = '0);
    logic [3:0] wanted = '0;
    foreach (case_log[i]) begin
      if (case_log[i].kind == SEEN_FILL && case_log[i].address[34:2] == CASE_LINE) wanted |= case_log[i].sectors;
    end
    if ((wanted & required) != required || (wanted & ~(required | optional)) != '0) begin
      error($sformatf("%s: fill requests for line %h want sectors %b, expected %b with %b optional", label, CASE_LINE, wanted,
                      required, optional));
    end
  endfunction

  function automatic void expect_writes(string label, sector_address_t address, int count);
    int writes = 0;
    foreach (case_log[i]) if (case_log[i].kind == SEEN_WRITE && case_log[i].address == address) writes++;
    if (writes != count) error($sformatf("%s: %0d l2 writes of %h, expected %0d", label, writes, address, count));
  endfunction

  // a fill for the line is offered only after every sector of the line's previous fill has left on l2_wr
  function automatic void expect_one_live_entry(string label);
    logic [3:0] outstanding = '0;
    foreach (case_log[i]) begin
      if (case_log[i].address[34:2] != CASE_LINE) continue;
      case (case_log[i].kind)
        SEEN_FILL_VALID: if (outstanding != 0) begin
          error($sformatf("%s: rule 2: fill request for line %h offered at cycle %0d while sectors %b of the previous fill are unwritten",
                          label, CASE_LINE, case_log[i].cycle, outstanding));
        end
        SEEN_FILL: outstanding = case_log[i].sectors;
        SEEN_WRITE: outstanding[case_log[i].address[1:0]] = 1'b0;
        default: ;
      endcase
    end
  endfunction

  // no fill for the line is offered until the sector's first l2 write has transferred
  function automatic void expect_fill_after_write(string label, sector_address_t address);
    longint written = -1;
    foreach (case_log[i]) begin
      if (case_log[i].kind == SEEN_WRITE && case_log[i].address == address && written < 0) written = case_log[i].cycle;
      if (case_log[i].kind == SEEN_FILL_VALID && case_log[i].address[34:2] == CASE_LINE && written < 0) begin
        error($sformatf("%s: rule 3: fill request for line %h offered at cycle %0d before the l2 write of %h",
                        label, CASE_LINE, case_log[i].cycle, address));
      end
    end
  endfunction

  function automatic void expect_latency(string label, sector_address_t address, int limit);
    longint beat = -1;
    foreach (case_log[i]) begin
      if (case_log[i].kind == SEEN_BEAT && case_log[i].address == address && beat < 0) beat = case_log[i].cycle;
      if (case_log[i].kind == SEEN_WRITE_VALID && case_log[i].address == address && beat >= 0) begin
        if (case_log[i].cycle - beat > limit) begin
          error($sformatf("%s: beat for %h accepted at cycle %0d reached l2_wr_valid after %0d cycles with the bank free",
                          label, address, beat, case_log[i].cycle - beat));
        end
        return;
      end
    end
    error($sformatf("%s: no beat for %h reached l2_wr_valid", label, address));
  endfunction

  // one point of a case, with the swept event left out of a probe
  task automatic case_point(string name, int variant, int swept);
    string label;
    bit probe;
    sector_address_t merged;
    sector_address_t direct;
    probe = swept == PROBE;
    label = probe ? $sformatf("%s variant %0d probe", name, variant) : $sformatf("%s variant %0d at %0d", name, variant, swept);
    merged = case_sector(variant[1] ? 1 : 0);
    direct = case_sector(variant[1] ? 0 : 1);
    case_start();

    // port actions as listed
    case (name)
      "r1_back_to_back": begin
        case_write(direct, ALL_BYTES, 1);
        case_write(merged, LOW_HALF, 2);
        case_write(merged, variant[0] ? LOW_HALF : ALL_BYTES, swept, 1);
        case_write(merged, HIGH_HALF, swept + 1);
        case_free(11);
      end
      "r3_read_write_same_edge": begin
        case_write(case_sector(1), LOW_HALF, 1);
        case_write(case_sector(0), LOW_HALF, 2);
        case_write(case_sector(0), LOW_HALF, swept, 1);
        case_free(11);
      end
      "r3_fold_in_window": begin
        case_write(case_sector(1), ALL_BYTES, 1);
        case_write(case_sector(0), LOW_HALF, 2);
        if (!probe) case_write(case_sector(0), LOW_HALF, swept, 1);
        case_free_once(6);
        case_fill(8, 9);
        case_free(14);
      end
      "r5_fill_priority_at_encoder": begin
        case_write(case_sector(1), ALL_BYTES, 1);
        case_write(case_sector(0), LOW_HALF, 2);
        if (!probe) case_write(CASE_OTHER, ALL_BYTES, swept, 1);
        case_free_once(6);
        if (variant == 1) case_free(9);
        case_fill(8, 9);
      end
      "drain_first_write_race": begin
        if (variant == 0) begin
          case_write(case_sector(1), LOW_HALF, swept, 1);
        end else if (variant == 1) begin
          // the valid field is left all ones by a complete sector on the same directory line
          case_write(case_sector(1), LOW_HALF, 1);
          case_write(case_sector(1), HIGH_HALF, 2);
          case_free(8);
          case_write(case_sector(1), ALL_BYTES, 12);
          case_write(case_sector(1), LOW_HALF, swept, 1);
        end else begin
          // the drain of line A starts with the first write to A.0, and the first write to A.1 is swept over its read
          case_write(case_sector(0), HIGH_HALF, 1);
          case_write(case_sector(1), LOW_HALF, swept, 1);
        end
      end
      "merge_close_write_behind": begin
        case_write(case_sector(1), LOW_HALF, 1);
        case_write(case_sector(1), LOW_HALF, 3);
        if (!probe) case_write(case_sector(1), LOW_HALF, swept, 1);
        case_fill(7, 8);
        case_free(14);
        case_ready(20);
      end
      "merge_close_first_write_behind": begin
        case_write(case_sector(1), ALL_BYTES, 1);
        case_write(case_sector(0), LOW_HALF, 2);
        if (!probe) begin
          case_write(case_sector(0), LOW_HALF, swept, 1);
          case_write(case_sector(0), HIGH_HALF, swept + 1);
        end
        case_free_once(6);
        case_fill(8, 9);
        case_free(15);
        case_ready(19);
      end
      "rule2_second_entry": begin
        case_write(case_sector(0), LOW_HALF, 1);
        if (!probe) case_write(case_sector(1), LOW_HALF, swept, 1);
        case_fill(6, 7);
        case_free(16);
        case_ready(16);
      end
      "drain_keeps_line_for_held_write": begin
        case_write(case_sector(0), LOW_HALF, 1);
        case_write(case_sector(0), HIGH_HALF, 2);
        case_write(case_sector(1), LOW_HALF, swept, 1);
        case_free(12);
        case_ready(12);
      end
      "drain_without_read_keeps_line": begin
        case_write(case_sector(1), HIGH_HALF, 2);
        case_write(case_sector(1), LOW_HALF, 3);
        // writes are numbered in the order sent, so a swept write goes ahead of the later writes to B
        for (int k = 0; k < 4; k++) begin
          if (case_swept == 0 && (k == 3 || swept <= 7 + k)) begin
            case_write(case_sector(0), LOW_HALF, swept, 1);
            if (variant > 0) case_write(case_sector(1), LOW_HALF, swept + variant);
          end
          if (k < 3) case_write(CASE_OTHER, ALL_BYTES, 7 + k);
        end
        case_free(1);
        case_ready(24);
      end
      "rule3_fill_behind_direct_write": begin
        case_write(case_sector(0), ALL_BYTES, 1);
        case_write(case_sector(0), LOW_HALF, 2, 1);
        case_ready(3, 12);
        case_free(swept);
      end
      default: error($sformatf("unknown case %s", name));
    endcase

    case_finish(label);

    // expected results
    case (name)
      "r1_back_to_back": begin
        expect_sector(label, merged, 8'h33, 8'h44);
        expect_sector(label, direct, 8'h11, 8'h11);
        expect_order(label, merged, 8'h22, 8'h33);
      end
      "r3_read_write_same_edge": begin
        expect_fills(label, 1, 4'b0011);
        expect_sector(label, case_sector(0), 8'h33, 8'h00);
        expect_sector(label, case_sector(1), 8'h11, 8'h00);
      end
      "r3_fold_in_window": begin
        if (!probe) expect_sector(label, case_sector(0), 8'h33, 8'h00);
        expect_sector(label, case_sector(1), 8'h11, 8'h11);
      end
      "r5_fill_priority_at_encoder": begin
        expect_sector(label, case_sector(0), 8'h22, 8'h00);
        expect_sector(label, case_sector(1), 8'h11, 8'h11);
        if (!probe) expect_sector(label, CASE_OTHER, 8'h33, 8'h33);
        if (variant == 1) expect_latency(label, case_sector(0), 7);
      end
      "drain_first_write_race": begin
        if (variant == 0) begin
          expect_fills(label, 0, 4'b0010);
          expect_sector(label, case_sector(1), 8'h11, 8'h00);
        end else if (variant == 1) begin
          expect_sector(label, case_sector(1), 8'h44, 8'h33);
        end else begin
          expect_sector(label, case_sector(0), 8'h00, 8'h11);
          expect_sector(label, case_sector(1), 8'h22, 8'h00);
        end
      end
      "merge_close_write_behind": begin
        expect_sector(label, case_sector(1), probe ? 8'h22 : 8'h33, 8'h00);
        expect_order(label, case_sector(1), 8'h22, 8'h33);
      end
      "merge_close_first_write_behind": begin
        if (probe) expect_sector(label, case_sector(0), 8'h22, 8'h00);
        else expect_sector(label, case_sector(0), 8'h33, 8'h44);
        expect_sector(label, case_sector(1), 8'h11, 8'h11);
      end
      "rule2_second_entry": begin
        expect_one_live_entry(label);
        expect_sector(label, case_sector(0), 8'h11, 8'h00);
        if (!probe) expect_sector(label, case_sector(1), 8'h22, 8'h00);
      end
      "drain_keeps_line_for_held_write": begin
        expect_writes(label, case_sector(0), 1);
        expect_fills(label, 1, 4'b0010);
        expect_sector(label, case_sector(0), 8'h11, 8'h22);
        expect_sector(label, case_sector(1), 8'h33, 8'h00);
      end
      "drain_without_read_keeps_line": begin
        // the later write to A.1 joins the complete sector if it lands before the read of the valid words, and needs a
        // fill only once A.1 has closed, which is certain once A.1 has been written
        if (variant == 0) expect_fill_sectors(label, 4'b0001);
        else if (first_event(SEEN_WRITE, case_sector(1)) < case_request(case_swept + 1)) expect_fill_sectors(label, 4'b0011);
        else expect_fill_sectors(label, 4'b0001, 4'b0010);
        expect_one_live_entry(label);
        expect_sector(label, CASE_OTHER, 8'h11 * (case_swept > 5 ? 5 : case_writes), 8'h11 * (case_swept > 5 ? 5 : case_writes));
        expect_sector(label, case_sector(0), 8'h11 * case_swept, 8'h00);
        if (variant > 0) expect_sector(label, case_sector(1), 8'h11 * (case_swept + 1), 8'h11);
        else expect_sector(label, case_sector(1), 8'h22, 8'h11);
      end
      "rule3_fill_behind_direct_write": begin
        expect_fill_after_write(label, case_sector(0));
        expect_sector(label, case_sector(0), 8'h22, 8'h11);
      end
      default: ;
    endcase
  endtask

  typedef struct {
    string name;
    int    first_variant;
    int    last_variant;
    int    low;
    int    high;
    bit    probed;
  } sweep_t;

  // a case with a listed fill is probed first without its swept write, and its sweep is stretched by the
  // number of cycles the block offers the fill behind the model
  task automatic test_cases();
    sweep_t sweeps [$];
    offer_percent = 100;
    return_valid_percent = 100;
    return_delay_min = 0;
    return_delay_max = 0;
    port_mode = PORT_FILL_ONLY;
    sweeps.push_back('{"r1_back_to_back", 0, 3, 3, 6, 0});
    sweeps.push_back('{"r3_read_write_same_edge", 0, 0, 3, 14, 0});
    sweeps.push_back('{"r3_fold_in_window", 0, 0, 4, 17, 1});
    sweeps.push_back('{"r5_fill_priority_at_encoder", 0, 1, 6, 16, 1});
    sweeps.push_back('{"drain_first_write_race", 0, 0, -1, 7, 0});
    sweeps.push_back('{"drain_first_write_race", 1, 1, 13, 19, 0});
    sweeps.push_back('{"drain_first_write_race", 2, 2, 2, 14, 0});
    sweeps.push_back('{"merge_close_write_behind", 0, 0, 5, 16, 1});
    sweeps.push_back('{"merge_close_first_write_behind", 0, 0, 6, 17, 1});
    sweeps.push_back('{"rule2_second_entry", 0, 0, 2, 12, 1});
    sweeps.push_back('{"drain_keeps_line_for_held_write", 0, 0, 3, 10, 0});
    sweeps.push_back('{"rule3_fill_behind_direct_write", 0, 0, 8, 18, 0});
    sweeps.push_back('{"drain_without_read_keeps_line", 0, 3, 4, 18, 0});

    foreach (sweeps[k]) begin
      int variant;
      int swept;
      case_points = 0;
      case_errors = error_count;
      case_shift = 0;
      swept_cycles.delete();
      fill_cycles.delete();
      beat_cycles.delete();
      beat_offsets.delete();
      variant = sweeps[k].first_variant;
      swept = sweeps[k].probed ? PROBE : sweeps[k].low;
      while (variant <= sweeps[k].last_variant) begin
        case_point(sweeps[k].name, variant, swept);
        if (swept == PROBE) begin
          foreach (case_log[i]) begin
            if (case_log[i].kind == SEEN_FILL) begin
              case_shift = int'(case_log[i].cycle - case_origin) - case_fill_listed;
              break;
            end
          end
          if (case_shift < 0) case_shift = 0;
          case_points = 0;
          swept_cycles.delete();
          fill_cycles.delete();
          beat_cycles.delete();
          beat_offsets.delete();
          swept = sweeps[k].low;
        end else if (swept < sweeps[k].high + case_shift) begin
          swept++;
        end else begin
          variant++;
          swept = sweeps[k].low;
        end
      end
      note($sformatf("case %s, variants %0d to %0d: %0d points, fill %0d cycles behind the model, swept event at cycles %s, first fill at %s, first beat at %s, swept write minus beat %s, %0d errors",
                     sweeps[k].name, sweeps[k].first_variant, sweeps[k].last_variant, case_points, case_shift,
                     int_set(swept_cycles), int_set(fill_cycles), int_set(beat_cycles), int_set(beat_offsets),
                     error_count - case_errors));
    end
  endtask

  // port events of the last point, for the directed sweeps below
  function automatic int line_fills(line_address_t line);
    int fills = 0;
    foreach (case_log[i]) if (case_log[i].kind == SEEN_FILL && case_log[i].address[34:2] == line) fills++;
    return fills;
  endfunction

  function automatic longint first_event(seen_kind_t kind, sector_address_t address);
    foreach (case_log[i]) if (case_log[i].kind == kind && case_log[i].address == address) return case_log[i].cycle;
    return -1;
  endfunction

  function automatic longint case_request(int number);
    int writes = 0;
    foreach (case_log[i]) begin
      if (case_log[i].kind == SEEN_REQUEST && case_log[i].sectors == 4'd0) begin
        writes++;
        if (writes == number) return case_log[i].cycle;
      end
    end
    return -1;
  endfunction

  function automatic sector_data_t case_value(int number);
    logic [7:0] value;
    value = 8'h11 * number;
    return {32{value}};
  endfunction

  // the beats of the line's fill are sent back to back, first sector first
  task automatic order_beats(line_address_t line, logic [1:0] first, logic [1:0] second, longint deadline);
    int first_serial = -1;
    int second_index = -1;
    while (!live_line.exists(line) && cycle < deadline) @(negedge clk);
    foreach (beat_pool[i]) begin
      if (beat_pool[i].line == line && !beat_pool[i].spurious && beat_pool[i].sector == first) first_serial = beat_pool[i].serial;
      if (beat_pool[i].line == line && !beat_pool[i].spurious && beat_pool[i].sector == second) second_index = i;
    end
    if (first_serial < 0 || second_index < 0) begin
      error($sformatf("setup: fill for line %h with beats for sectors %0d and %0d was not requested by cycle %0d",
                      line, first, second, deadline));
      return;
    end
    beat_pool[second_index].after = first_serial;
  endtask

  function automatic string offsets_missing(int covered [int], int low, int high);
    string text = "";
    for (int offset = low; offset <= high; offset++) begin
      if (!covered.exists(offset)) text = {text, text == "" ? "" : " ", $sformatf("%0d", offset)};
    end
    return text;
  endfunction

  // a buffer line keeps the all-ones valid field of an earlier line's complete sector, and the first write to
  // that sector of the line now held there is swept over the line's drain
  localparam line_address_t REUSE_LINE = CASE_LINE + 33'd2;

  task automatic test_stale_valid();
    offer_percent = 100;
    return_valid_percent = 100;
    return_delay_min = 0;
    return_delay_max = 0;
    single_error_percent = 0;
    double_error_percent = 0;
    spurious_percent = 0;
    port_mode = PORT_FILL_ONLY;
    for (int variant = 0; variant < 2; variant++) begin
      int covered [int];
      int errors_before;
      int reuse_start;
      errors_before = error_count;
      reuse_start = variant == 0 ? 20 : 34;
      for (int offset = 1; offset <= 10; offset++) begin
        string label;
        sector_address_t stale;
        sector_address_t reused;
        longint write;
        longint beat;
        longint written;
        label = $sformatf("stale_valid variant %0d at %0d", variant, offset);
        stale = case_sector(2);
        reused = {REUSE_LINE, 2'd2};
        case_start();
        for (int s = 0; s < 4; s++) model.preset({REUSE_LINE, 2'(s)}, '0);
        case_ready(0);
        case_free(0);

        // the directory allocates the lowest free line, so both lines take line 0 of an empty buffer
        if (variant == 0) begin
          case_write(stale, LOW_HALF, 1);
          case_write(stale, HIGH_HALF, 2);
        end else begin
          case_write(case_sector(0), LOW_HALF, 1);
          case_write(stale, ALL_BYTES, 2);
        end
        case_write({REUSE_LINE, 2'd0}, LOW_HALF, reuse_start);
        case_write(reused, 32'h0000_00F0, reuse_start + offset, 1);
        case_finish(label, reuse_start + 24);

        if (variant == 0) expect_sector(label, stale, 8'h11, 8'h22);
        else expect_sector(label, stale, 8'h22, 8'h22);
        expect_sector(label, {REUSE_LINE, 2'd0}, 8'h33, 8'h00);
        if (model.read_data(reused) != overlay('0, 32'h0000_00F0, case_value(4))) begin
          error($sformatf("%s: sector %h ends as %h, expected bytes 4-7 of write 4 over zeros", label, reused, model.read_data(reused)));
        end

        // the sector was written partly, so it reaches the bank only over a beat
        beat = first_event(SEEN_BEAT, reused);
        written = first_event(SEEN_WRITE, reused);
        if (written < 0) error($sformatf("%s: sector %h never written", label, reused));
        else if (beat < 0 || beat > written) error($sformatf("%s: sector %h written at cycle %0d with no fill beat before it", label, reused, written - case_origin));
        write = case_request(4);
        foreach (case_log[i]) begin
          if (case_log[i].kind == SEEN_FILL && case_log[i].address[34:2] == REUSE_LINE) begin
            covered[int'(write - case_log[i].cycle)] = 1;
            break;
          end
        end
      end
      note($sformatf("stale_valid variant %0d: write to the reused sector minus the line's first fill request %s, %0d errors",
                     variant, int_set(covered), error_count - errors_before));
    end
  endtask

  // fill beats for the two sectors of a valid-word pair on consecutive cycles, with a write to the first sector
  // swept around its merge
  task automatic test_beat_pair();
    offer_percent = 100;
    return_valid_percent = 100;
    return_delay_min = 0;
    return_delay_max = 0;
    single_error_percent = 0;
    double_error_percent = 0;
    spurious_percent = 0;
    for (int order = 0; order < 4; order++) begin
      logic [1:0] first;
      logic [1:0] second;
      int covered [int];
      int errors_before;
      string missing;
      first = {order[1], order[0]};
      second = first ^ 2'd1;
      errors_before = error_count;
      for (int port = 0; port < 2; port++) begin
        for (int offset = -5; offset <= 3; offset++) begin
          string label;
          longint beat;
          int shift;
          int fills;
          label = $sformatf("beat_pair sectors %0d then %0d, port %0d, at %0d", first, second, port, offset);
          port_mode = port == FILL_PORT ? PORT_FILL_ONLY : PORT_READ_ONLY;
          case_start();
          case_write(case_sector(first), LOW_HALF, 1);
          case_write(case_sector(second), LOW_HALF, 2);
          case_write(case_sector(first), HIGH_HALF, 21 + offset, 1);
          case_fill(8, 20);
          case_free(0);
          order_beats(CASE_LINE, first, second, case_origin + 18);
          case_finish(label);

          beat = first_event(SEEN_BEAT, case_sector(first));
          if (beat < 0 || first_event(SEEN_BEAT, case_sector(second)) != beat + 1) begin
            error($sformatf("%s: setup: beats for sectors %0d and %0d at cycles %0d and %0d, not back to back", label, first, second,
                            beat - case_origin, first_event(SEEN_BEAT, case_sector(second)) - case_origin));
            continue;
          end
          shift = int'(case_request(3) - beat);
          covered[shift] = 1;
          expect_sector(label, case_sector(first), 8'h11, 8'h33);
          expect_sector(label, case_sector(second), 8'h22, 8'h00);

          // a write in W2 at any cycle from e1 until the merge register passes the sector on joins that merge
          fills = line_fills(CASE_LINE);
          if (shift <= 0 && fills != 1) begin
            error($sformatf("%s: rule 5: write accepted %0d cycles after the beat for sector %0d missed its merge, %0d fill requests for line %h, expected 1",
                            label, shift, first, fills, CASE_LINE));
          end
          if (shift > 0 && fills != 2) begin
            error($sformatf("%s: write accepted %0d cycles after the beat for sector %0d is behind its merge, %0d fill requests for line %h, expected 2",
                            label, shift, first, fills, CASE_LINE));
          end
        end
      end
      missing = offsets_missing(covered, -3, 1);
      if (missing != "") error($sformatf("beat_pair sectors %0d then %0d: sweep missed write minus beat %s", first, second, missing));
      note($sformatf("beat_pair sectors %0d then %0d: write minus first beat %s, %0d errors", first, second, int_set(covered),
                     error_count - errors_before));
    end
    port_mode = PORT_EITHER;
  endtask

  // the bank is blocked with the write buffer full, the merge register holds the first beat of a line and the
  // second waits at its port, and a write to either sector is swept over the whole stall
  localparam int HELD_BEAT = 20;
  localparam int HELD_STALL = 10;

  task automatic test_held_merge();
    offer_percent = 100;
    return_valid_percent = 100;
    return_delay_min = 0;
    return_delay_max = 0;
    single_error_percent = 0;
    double_error_percent = 0;
    spurious_percent = 0;
    port_mode = PORT_FILL_ONLY;
    for (int variant = 0; variant < 8; variant++) begin
      logic [1:0] held;
      logic [1:0] waiting;
      logic [1:0] target;
      bit stepped;
      int covered [int];
      int errors_before;
      string missing;
      held = variant[2] ? 2'd2 : 2'd0;
      waiting = 2'd1;
      target = variant[0] ? held : waiting;
      stepped = variant[1];
      errors_before = error_count;
      for (int offset = -3; offset <= HELD_STALL + (stepped ? 16 : 8); offset++) begin
        string label;
        longint beat;
        int shift;
        sector_address_t order [$];
        label = $sformatf("held_merge sectors %0d and %0d, write to %0d, %s release, at %0d", held, waiting, target,
                          stepped ? "stepped" : "full", offset);
        case_start();
        case_write(case_sector(held), LOW_HALF, 1);
        case_write(case_sector(waiting), LOW_HALF, 2);

        // four direct writes take the encoder register, both write-buffer entries and the l2_wr register
        for (int k = 0; k < 4; k++) case_write({CASE_LINE + 33'd1 + 33'(k), 2'd3}, ALL_BYTES, 12 + k);
        case_write(case_sector(target), 32'h0000_0008, HELD_BEAT + 1 + offset, 1);
        case_fill(8, HELD_BEAT);
        if (stepped) begin
          for (int k = 0; k < 4; k++) case_free_once(HELD_BEAT + HELD_STALL + 3 * k);
          case_free(HELD_BEAT + HELD_STALL + 12);
        end else begin
          case_free(HELD_BEAT + HELD_STALL);
        end
        order_beats(CASE_LINE, held, waiting, case_origin + HELD_BEAT - 2);
        case_finish(label, HELD_BEAT + HELD_STALL + 24);

        beat = first_event(SEEN_BEAT, case_sector(held));
        if (beat < 0 || first_event(SEEN_BEAT, case_sector(waiting)) != beat + 1) begin
          error($sformatf("%s: setup: beats for sectors %0d and %0d at cycles %0d and %0d, not back to back", label, held, waiting,
                          beat - case_origin, first_event(SEEN_BEAT, case_sector(waiting)) - case_origin));
          continue;
        end
        shift = int'(case_request(7) - beat);
        covered[shift] = 1;

        // the held beat leaves after the four direct writes, so the merge register held it through the stall
        foreach (case_log[i]) if (case_log[i].kind == SEEN_WRITE) order.push_back(case_log[i].address);
        if (order.size() < 6 || order[4] != case_sector(held)) begin
          error($sformatf("%s: setup: the fifth l2 write is not sector %0d, so the merge register did not hold it", label, held));
        end
        expect_sector(label, case_sector(target == held ? waiting : held), 8'h11 * (target == held ? 2 : 1), 8'h00);
        if (model.read_data(case_sector(target)) != overlay(halves(8'h11 * (target == held ? 1 : 2), 8'h00), 32'h0000_0008, case_value(7))) begin
          error($sformatf("%s: sector %h ends as %h, expected byte 3 of write 7 over write %0d", label, case_sector(target),
                          model.read_data(case_sector(target)), target == held ? 1 : 2));
        end
      end
      missing = offsets_missing(covered, -1, HELD_STALL + (stepped ? 12 : 4));
      if (missing != "") error($sformatf("held_merge variant %0d: sweep missed write minus first beat %s", variant, missing));
      note($sformatf("held_merge sectors %0d and %0d, write to %0d, %s release: write minus first beat %s, %0d errors", held, waiting,
                     target, stepped ? "stepped" : "full", int_set(covered), error_count - errors_before));
    end
    port_mode = PORT_EITHER;
  endtask

  // sectors made complete by separate partial writes, drained by the timeout with the read of the valid words
  localparam int COMPLETE_TIMEOUT = 3000;
  localparam int COMPLETE_ROUNDS = 48;

  // masks whose union is every byte, none of them full
  function automatic void complete_split(int style, ref byte_mask_t masks [$]);
    masks.delete();
    case (style)
      0: begin
        masks.push_back(LOW_HALF);
        masks.push_back(HIGH_HALF);
      end
      1: for (int q = 0; q < 4; q++) masks.push_back(32'hFF << (8 * q));
      2: begin
        masks.push_back(32'h5555_5555);
        masks.push_back(32'hAAAA_AAAA);
      end
      3: begin
        byte_mask_t first;
        byte_mask_t second;
        first = partial_mask();
        second = ~first | (byte_mask_t'(random64()) & first);
        if (second == ALL_BYTES) second = ~first;
        masks.push_back(first);
        masks.push_back(second);
      end
      default: begin
        int parts;
        int start;
        parts = random_range(2, 4);
        start = random_below(32);
        for (int k = 0; k < parts; k++) masks.push_back('0);
        for (int b = 0; b < 32; b++) begin
          int part;
          part = b < parts ? b : random_below(parts);
          masks[part][(start + b) % 32] = 1'b1;
        end
      end
    endcase
  endfunction

  // one or two writes that leave at least one byte unwritten
  function automatic void partial_split(ref byte_mask_t masks [$]);
    int hole;
    int count;
    masks.delete();
    hole = random_below(32);
    count = random_range(1, 2);
    for (int k = 0; k < count; k++) begin
      byte_mask_t mask;
      mask = partial_mask() & ~(32'h1 << hole);
      if (mask == '0) mask = 32'h1 << ((hole + 1) % 32);
      masks.push_back(mask);
    end
  endfunction

  typedef struct {
    sector_address_t address;
    byte_mask_t      mask;
  } planned_t;

  task automatic test_complete_sectors();
    int splits [int];
    int complete_count = 0;
    int partial_count = 0;
    int errors_before;
    bit logging;
    line_address_t lines [COMPLETE_ROUNDS];
    logic [3:0] complete [COMPLETE_ROUNDS];
    logic [3:0] partial [COMPLETE_ROUNDS];
    offer_percent = 100;
    fill_ready_mode = DRIVE_ALWAYS;
    bank_free_mode = DRIVE_ALWAYS;
    return_valid_percent = 100;
    return_delay_min = 0;
    return_delay_max = 4;
    port_mode = PORT_EITHER;
    single_error_percent = 0;
    double_error_percent = 0;
    spurious_percent = 0;
    errors_before = error_count;
    logging = case_logging;
    send_config(1, COMPLETE_TIMEOUT, 64);
    wait_xbar_idle();
    wait_cycles(8);

    // every line stays in the directory until the timeout, so the lines take directory lines 0 up to COMPLETE_ROUNDS - 1
    // and each read flag of those is exercised
    case_log.delete();
    case_logging = 1;
    for (int round = 0; round < COMPLETE_ROUNDS; round++) begin
      planned_t plan [$];

      // the first four lines complete sectors 0 to 3 in turn and write nothing else
      lines[round] = fresh_line();
      complete[round] = '0;
      partial[round] = '0;
      for (int s = 0; s < 4; s++) begin
        byte_mask_t masks [$];
        int kind;
        kind = round < 4 ? (s == round ? 1 : 0) : random_below(3);
        if (round >= 4 && s == round % 4) kind = 1;
        if (kind == 1) begin
          int style;
          style = round < 4 ? round : random_below(5);
          splits[style] = 1;
          complete_split(style, masks);
          complete[round][s] = 1'b1;
        end else if (kind == 2) begin
          partial_split(masks);
          partial[round][s] = 1'b1;
        end
        foreach (masks[k]) plan.push_back('{address: sector_of(lines[round], s), mask: masks[k]});
      end
      plan.shuffle();
      complete_count += $countones(complete[round]);
      partial_count += $countones(partial[round]);
      foreach (plan[k]) begin
        send_write(plan[k].address, plan[k].mask, random_sector());
        wait_cycles(random_range(1, 3));
      end
    end
    wait_xbar_idle();
    wait_quiet(COMPLETE_TIMEOUT + 2000);
    case_logging = logging;

    for (int round = 0; round < COMPLETE_ROUNDS; round++) begin
      logic [3:0] wanted;
      int fills;
      int writes [4];
      string label;
      label = $sformatf("complete sectors on line %h (complete %b, partial %b)", lines[round], complete[round], partial[round]);
      fills = 0;
      wanted = '0;
      writes = '{0, 0, 0, 0};
      foreach (case_log[i]) begin
        if (case_log[i].address[34:2] != lines[round]) continue;
        if (case_log[i].kind == SEEN_FILL) begin
          fills++;
          wanted |= case_log[i].sectors;
        end
        if (case_log[i].kind == SEEN_WRITE) writes[case_log[i].address[1:0]]++;
      end
      if (wanted & complete[round]) error($sformatf("%s: fill requested for complete sectors %b", label, wanted & complete[round]));
      if (partial[round] != '0 && (fills != 1 || wanted != partial[round])) begin
        error($sformatf("%s: %0d fill requests wanting sectors %b, expected one wanting %b", label, fills, wanted, partial[round]));
      end
      if (partial[round] == '0 && fills != 0) error($sformatf("%s: %0d fill requests, expected none", label, fills));
      for (int s = 0; s < 4; s++) begin
        if ((complete[round][s] || partial[round][s]) && writes[s] != 1) begin
          error($sformatf("%s: %0d l2 writes of sector %0d, expected one", label, writes[s], s));
        end
      end
    end
    drain_and_check("complete sectors");
    note($sformatf("complete sectors: %0d lines, %0d complete and %0d partial sectors, mask splits %s, %0d errors",
                   COMPLETE_ROUNDS, complete_count, partial_count, int_set(splits), error_count - errors_before));
  endtask

  // reset asserted at a chosen point of the cycle while an interface holds valid and ready high
  function automatic bit about_to_transfer(int interface_index);
    case (interface_index)
      0: return xbar_req_valid && xbar_req_ready;
      1: return fill_req_valid && fill_req_ready;
      2: return (fill_rsp_valid && fill_rsp_ready) || (l2_rd_valid && l2_rd_ready);
      default: return l2_wr_valid && l2_bank_free;
    endcase
  endfunction

  task automatic reset_at(int interface_index, real offset_ns, string where);
    string names [4] = '{"crossbar", "fill request", "return ports", "l2 write"};
    string busy;
    string label;
    bit found;
    longint release_cycle;
    label = $sformatf("reset %s with the %s about to transfer", where, names[interface_index]);
    offer_percent = 90;
    fill_ready_mode = DRIVE_RANDOM;
    fill_ready_percent = 60;
    bank_free_mode = DRIVE_RANDOM;
    bank_free_percent = 60;
    return_valid_percent = 80;
    return_delay_min = 0;
    return_delay_max = 6;
    single_error_percent = 5;
    send_config(1, 16, 4);
    traffic_stop = 0;
    fork
      random_traffic(100000, 16, 25, 0, 0);
    join_none
    wait_cycles(100);

    found = 0;
    for (int tries = 0; tries < 2000 && !found; tries++) begin
      @(posedge clk);
      #(offset_ns);
      found = about_to_transfer(interface_index);
    end
    if (!found) error($sformatf("%s: setup: the interface never held valid and ready high at that point", label));
    busy = "";
    for (int i = 0; i < 4; i++) if (about_to_transfer(i)) busy = {busy, busy == "" ? "" : ", ", names[i]};

    traffic_stop = 1;
    xbar_queue.delete();
    rst_n = 1'b0;
    fall_edges = 0;
    // the reset acts at the second rising edge after the fall, and transfers at the first two still count
    repeat (2) @(posedge clk);
    #(0.001);
    check_quiet_outputs($sformatf("1 ps after the second rising edge after rst_n fell %s", where));
    beat_pool.delete();
    port_busy[0] = 0;
    port_busy[1] = 0;
    live_fill.delete();
    live_line.delete();
    latency_watch.delete();
    forced_error.delete();
    model.reset_state(cycle);
    note($sformatf("%s, at %0.3f ns (%s holding valid and ready)", label, $realtime, busy));

    // released at the same point of a later cycle
    repeat (random_range(1, 3)) @(posedge clk);
    #(offset_ns);
    rst_n = 1'b1;
    release_edges = 0;
    release_cycle = cycle;
    send(2'd0, sector_of(fresh_line(), interface_index), interface_index[0] ? 32'hFFFF_FFFF : 32'h0FF0_0FF0, random_sector(),
         release_cycle + 4);
    wait_reset_done();
    wait_xbar_idle();
    if (xbar_last_accept - release_cycle > 10) begin
      error($sformatf("%s: first access after reset accepted %0d cycles after rst_n rose", label, xbar_last_accept - release_cycle));
    end
    drain_and_check(label);
  endtask

  task automatic test_reset_async();
    real offsets [4];
    string wheres [4] = '{"early in the cycle", "in mid-cycle", "5 ps before an edge", "2 ps before an edge"};
    offsets = '{0.040, period_ns / 2.0 - 0.040, period_ns - 0.005, period_ns - 0.002};
    reset_watch = 1;
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 4; k++) reset_at(i, offsets[k], wheres[k]);
    end
    reset_watch = 0;
  endtask

  // steady partial writes, one for each sector, to lines of one or of four dirty sectors, with the bank free
  // and both return ports answering at once
  bit merged_feeding = 0;

  task automatic merged_window(int dirty, output longint ingress, output longint egress);
    longint ingress_start;
    longint egress_start;
    offer_percent = 100;
    fill_ready_mode = DRIVE_ALWAYS;
    bank_free_mode = DRIVE_ALWAYS;
    return_valid_percent = 100;
    return_delay_min = 0;
    return_delay_max = 2;
    port_mode = PORT_EITHER;
    single_error_percent = 0;
    double_error_percent = 0;
    spurious_percent = 0;
    send_config(1, 1024, 16);
    wait_xbar_idle();
    merged_feeding = 1;
    fork
      while (merged_feeding) begin
        line_address_t line;
        while (xbar_queue.size() > 4 && merged_feeding) @(negedge clk);
        if (!merged_feeding) break;
        line = fresh_line();
        if (dirty == 1) send_write(sector_of(line, random_below(4)), partial_mask(), random_sector());
        else for (int s = 0; s < 4; s++) send_write(sector_of(line, s), partial_mask(), random_sector());
      end
    join_none

    // the directory and the miss table settle during the first 500 cycles
    wait_cycles(500);
    ingress_start = xbar_transfers;
    egress_start = l2_transfers;
    wait_cycles(1000);
    ingress = xbar_transfers - ingress_start;
    egress = l2_transfers - egress_start;
    merged_feeding = 0;
    xbar_queue.delete();
    note($sformatf("partial writes to lines of %0d dirty sector%s: %0d sectors in and %0d merged sectors out in 1,000 cycles",
                   dirty, dirty == 1 ? "" : "s", ingress, egress));
    drain_and_check($sformatf("partial writes to lines of %0d dirty sector%s", dirty, dirty == 1 ? "" : "s"));
  endtask

  // one sector in and one merged sector out per cycle
  function automatic void merged_bar(int dirty, longint ingress, longint egress);
    if (ingress < 1000 || egress < 1000) begin
      error($sformatf("partial writes to lines of %0d dirty sector%s: %0d sectors in and %0d out per 1,000 cycles, below 1,000 each way",
                      dirty, dirty == 1 ? "" : "s", ingress, egress));
    end
  endfunction

  // steady writes, each to a sector of a line of its own, a share of them with all 32 mask bits set, every beat
  // offered a fixed delay after its request's transfer and taken within 12 cycles of it
  task automatic stream_window(string label, int direct_percent, int timeout, int watermark, int delay,
                               output longint ingress, output longint egress);
    longint ingress_start;
    longint egress_start;
    offer_percent = 100;
    fill_ready_mode = DRIVE_ALWAYS;
    bank_free_mode = DRIVE_ALWAYS;
    return_valid_percent = 100;
    return_delay_min = delay;
    return_delay_max = delay;
    port_mode = PORT_EITHER;
    single_error_percent = 0;
    double_error_percent = 0;
    spurious_percent = 0;
    send_config(1, timeout, watermark);
    wait_xbar_idle();
    merged_feeding = 1;
    fork
      while (merged_feeding) begin
        while (xbar_queue.size() > 4 && merged_feeding) @(negedge clk);
        if (!merged_feeding) break;
        if (chance(direct_percent)) send_write(sector_of(fresh_line(), random_below(4)), 32'hFFFF_FFFF, random_sector());
        else send_write(sector_of(fresh_line(), random_below(4)), partial_mask(), random_sector());
      end
    join_none

    wait_cycles(500);
    ingress_start = xbar_transfers;
    egress_start = l2_transfers;
    return_latency_max = 0;
    wait_cycles(1000);
    ingress = xbar_transfers - ingress_start;
    egress = l2_transfers - egress_start;
    merged_feeding = 0;
    xbar_queue.delete();
    note($sformatf("%s: %0d sectors in and %0d out in 1,000 cycles, beats taken up to %0d cycles after their request",
                   label, ingress, egress, return_latency_max));
    if (return_latency_max > 12) error($sformatf("%s: beats were taken up to %0d cycles after their request", label, return_latency_max));
    if (ingress < 1000 || egress < 1000) error($sformatf("%s: %0d sectors in and %0d out per 1,000 cycles, below 1,000 each way", label, ingress, egress));
    drain_and_check(label);
  endtask

  // the reset configuration (timeout 1024, watermark 48) and mixes of direct and partial writes
  task automatic stream_windows(output longint ingress, output longint egress);
    longint window_ingress;
    longint window_egress;
    ingress = 1000;
    egress = 1000;
    stream_window("partial writes at the reset configuration", 0, 1024, 48, 5, window_ingress, window_egress);
    if (window_ingress < ingress) ingress = window_ingress;
    if (window_egress < egress) egress = window_egress;
    $display("FIGURE reset_config_ingress_sectors_per_kcycle %0d", window_ingress);
    $display("FIGURE reset_config_egress_sectors_per_kcycle %0d", window_egress);
    for (int percent = 10; percent <= 50; percent += 40) begin
      stream_window($sformatf("%0d%% direct writes among partial writes", percent), percent, 1024, 0, 4, window_ingress, window_egress);
      if (window_ingress < ingress) ingress = window_ingress;
      if (window_egress < egress) egress = window_egress;
      $display("FIGURE mixed_%0d_ingress_sectors_per_kcycle %0d", percent, window_ingress);
      $display("FIGURE mixed_%0d_egress_sectors_per_kcycle %0d", percent, window_egress);
    end
  endtask

  task automatic test_merged_rate();
    longint ingress;
    longint egress;
    for (int dirty = 1; dirty <= 4; dirty += 3) begin
      merged_window(dirty, ingress, egress);
      merged_bar(dirty, ingress, egress);
    end
    stream_windows(ingress, egress);
  endtask

  // a line written in every cycle, or every second, must not hold back a line queued behind it: that line is
  // drained once its age reaches the timeout, after at most one fill's life behind the front line's live entry
  task automatic test_hot_line();
    offer_percent = 100;
    fill_ready_mode = DRIVE_ALWAYS;
    bank_free_mode = DRIVE_ALWAYS;
    return_valid_percent = 100;
    return_delay_min = 8;
    return_delay_max = 8;
    port_mode = PORT_EITHER;
    single_error_percent = 0;
    double_error_percent = 0;
    spurious_percent = 0;
    for (int period = 1; period <= 2; period++) begin
      for (int timeout = 0; timeout <= 100; timeout += 100) begin
        line_address_t hot;
        line_address_t other;
        sector_address_t other_sector;
        int fills_seen;
        longint sent;
        longint requested;
        send_config(1, timeout, timeout == 0 ? 0 : 127);
        wait_xbar_idle();
        wait_cycles(4);
        hot = fresh_line();
        other = fresh_line();
        other_sector = sector_of(other, 1);
        send_write(sector_of(hot, 0), partial_mask(), random_sector());
        send_write(other_sector, partial_mask(), random_sector());
        fills_seen = fill_log.size();
        requested = -1;
        sent = 0;
        for (int n = 0; n < 3000 && requested < 0; n++) begin
          if (n % period == 0 && xbar_queue.size() < 2) send_write(sector_of(hot, random_below(4)), partial_mask(), random_sector());
          @(negedge clk);
          for (int k = fills_seen; k < fill_log.size(); k++) begin
            if (fill_log[k] == other) requested = cycle;
          end
          fills_seen = fill_log.size();
        end
        xbar_queue.delete();
        if (write_accept_cycle.exists(other_sector)) sent = write_accept_cycle[other_sector];
        if (requested < 0) begin
          error($sformatf("hot line written every %0d cycles, timeout %0d: the line behind it was not requested in 3,000 cycles",
                          period, timeout));
        end else begin
          note($sformatf("hot line written every %0d cycles, timeout %0d: the line behind it was requested %0d cycles after its write",
                         period, timeout, requested - sent));
          if (requested - sent > timeout + 64) begin
            error($sformatf("hot line written every %0d cycles, timeout %0d: the line behind it was requested %0d cycles after its write",
                            period, timeout, requested - sent));
          end
        end
        drain_and_check($sformatf("hot line every %0d cycles, timeout %0d", period, timeout));
      end
    end
  endtask

  // sustained workload: figures and activity for power
  task automatic test_workload();
    longint ingress_start;
    longint egress_start;
    longint ingress;
    longint egress;
    longint merged_ingress;
    longint merged_egress;
    longint dense_ingress;
    longint dense_egress;
    longint stream_ingress;
    longint stream_egress;
    sector_address_t base;

    offer_percent = 100;
    fill_ready_mode = DRIVE_ALWAYS;
    bank_free_mode = DRIVE_ALWAYS;
    return_valid_percent = 100;
    send_config(1, 64, 32);
    wait_xbar_idle();
    wait_cycles(10);

    // steady window of full-mask direct writes
    base = sector_of(line_base + 33'h10_0000, 0);
    for (int i = 0; i < 1300; i++) send_write(base + i, 32'hFFFF_FFFF, random_sector());
    while (xbar_transfers < 100) @(negedge clk);
    ingress_start = xbar_transfers;
    egress_start = l2_transfers;
    wait_cycles(1000);
    ingress = xbar_transfers - ingress_start;
    egress = l2_transfers - egress_start;
    wait_xbar_idle();
    wait_quiet(2000);

    // partial writes, fills on both ports, bank free
    return_valid_percent = 85;
    return_delay_min = 0;
    return_delay_max = 12;
    offer_percent = 90;
    single_error_percent = 4;
    double_error_percent = 1;
    fill_to_l2_max = 0;
    fill_to_l2_count = 0;
    send_config(1, 32, 16);
    random_traffic(3000, 48, 40, 0, 0);
    wait_quiet(4000);

    // the same mix with the bank and fill port pushing back
    bank_free_mode = DRIVE_RANDOM;
    bank_free_percent = 80;
    fill_ready_mode = DRIVE_RANDOM;
    fill_ready_percent = 70;
    random_traffic(1500, 48, 40, 0, 0);
    drain_and_check("workload");

    // steady windows of partial writes, over lines of one dirty sector and of four
    merged_window(1, merged_ingress, merged_egress);
    merged_window(4, dense_ingress, dense_egress);

    // the reset configuration and mixed streams, with beats returned within 12 cycles of their request
    stream_windows(stream_ingress, stream_egress);

    // the throughput figures are those of the slowest window
    $display("FIGURE direct_ingress_sectors_per_kcycle %0d", ingress);
    $display("FIGURE direct_egress_sectors_per_kcycle %0d", egress);
    if (merged_ingress < ingress) ingress = merged_ingress;
    if (dense_ingress < ingress) ingress = dense_ingress;
    if (stream_ingress < ingress) ingress = stream_ingress;
    if (merged_egress < egress) egress = merged_egress;
    if (dense_egress < egress) egress = dense_egress;
    if (stream_egress < egress) egress = stream_egress;
    $display("FIGURE ingress_sectors_per_kcycle %0d", ingress);
    $display("FIGURE egress_sectors_per_kcycle %0d", egress);
    $display("FIGURE merged_ingress_sectors_per_kcycle %0d", merged_ingress);
    $display("FIGURE merged_egress_sectors_per_kcycle %0d", merged_egress);
    $display("FIGURE merged_dense_ingress_sectors_per_kcycle %0d", dense_ingress);
    $display("FIGURE merged_dense_egress_sectors_per_kcycle %0d", dense_egress);
    $display("FIGURE fill_to_l2_max_cycles %0d", fill_to_l2_max);
    $display("FIGURE cycles %0d", cycle);
    merged_bar(1, merged_ingress, merged_egress);
    merged_bar(4, dense_ingress, dense_egress);
    if (fill_to_l2_count == 0) error("workload: no beat was measured with the bank free");
  endtask

  function automatic void finish_run();
    finished = 1;
    if ($test$plusargs("trace")) begin
      foreach (case_log[i]) begin
        $display("trace: %0d %s %h %b %h", case_log[i].cycle, case_log[i].kind.name(), case_log[i].address, case_log[i].sectors,
                 case_log[i].data[135:120]);
      end
    end
    $display("note: %0d cycles, %0d writes accepted, %0d sectors written (%0d merged over a beat), %0d fills, %0d beats (%0d dropped on purpose), %0d corrected and %0d uncorrectable pulses, %0d poisoned words",
             cycle, model.writes_accepted, model.sectors_written, model.merged_writes, fill_requests, beats_accepted, spurious_accepted,
             pulses_corrected, pulses_uncorrectable, model.poisoned_words);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
    $finish;
  endfunction

  // each test runs in a process of its own, because Verilator inlines every task into its caller and a single
  // process calling them all became one C++ function that took gcc 14 minutes to compile
  typedef enum int {
    NO_TEST, TEST_RANDOM, TEST_HOT, TEST_PORTS, TEST_ECC, TEST_CONFIG, TEST_MERGE, TEST_BEAT_PAIR, TEST_HELD_MERGE,
    TEST_COMPLETE_SECTORS, TEST_BACK_TO_BACK, TEST_BANK_TOGGLE, TEST_RESET, TEST_RESET_ASYNC, TEST_WORKLOAD, TEST_CASES,
    TEST_STALE_VALID, TEST_MERGED_RATE, TEST_HOT_LINE
  } test_t;

  test_t current_test = NO_TEST;
  test_t tests [$];

  initial begin wait (current_test == TEST_RANDOM); test_random(); current_test = NO_TEST; end
  initial begin wait (current_test == TEST_HOT); test_hot(); current_test = NO_TEST; end
  initial begin wait (current_test == TEST_PORTS); test_ports(); current_test = NO_TEST; end
  initial begin wait (current_test == TEST_ECC); test_ecc(); current_test = NO_TEST; end
  initial begin wait (current_test == TEST_CONFIG); test_config(); current_test = NO_TEST; end
  initial begin wait (current_test == TEST_MERGE); test_merge(); current_test = NO_TEST; end
  initial begin wait (current_test == TEST_BEAT_PAIR); test_beat_pair(); current_test = NO_TEST; end
  initial begin wait (current_test == TEST_HELD_MERGE); test_held_merge(); current_test = NO_TEST; end
  initial begin wait (current_test == TEST_COMPLETE_SECTORS); test_complete_sectors(); current_test = NO_TEST; end
  initial begin wait (current_test == TEST_BACK_TO_BACK); test_back_to_back(); current_test = NO_TEST; end
  initial begin wait (current_test == TEST_BANK_TOGGLE); test_bank_toggle(); current_test = NO_TEST; end
  initial begin wait (current_test == TEST_RESET); test_reset(); current_test = NO_TEST; end
  initial begin wait (current_test == TEST_RESET_ASYNC); test_reset_async(); current_test = NO_TEST; end
  initial begin wait (current_test == TEST_WORKLOAD); test_workload(); current_test = NO_TEST; end
  initial begin wait (current_test == TEST_CASES); test_cases(); current_test = NO_TEST; end
  initial begin wait (current_test == TEST_STALE_VALID); test_stale_valid(); current_test = NO_TEST; end
  initial begin wait (current_test == TEST_MERGED_RATE); test_merged_rate(); current_test = NO_TEST; end
  initial begin wait (current_test == TEST_HOT_LINE); test_hot_line(); current_test = NO_TEST; end

  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    source.state = mix64(longint'(seed) ^ 64'h5A5A_0F0F_3C3C_9696);
    line_base = {random64()} & 33'h1_FFF0_0000;
    port_busy[0] = 0;
    port_busy[1] = 0;
    $display("note: test %s, seed %0d, period %0.4f ns", test_name, seed, period_ns);
    case_logging = $test$plusargs("trace");

    // power-on reset, asserted away from the clock edge
    #(period_ns / 4.0);
    rst_n = 1'b0;
    fall_edges = 0;
    wait_cycles(6);
    rst_n = 1'b1;
    release_edges = 0;
    wait_reset_done();
    wait_cycles(4);

    // the sign-off bench allows twelve runs, so the later directed sweeps also run inside the run they extend
    case (test_name)
      "random":       tests = '{TEST_RANDOM};
      "hot":          tests = '{TEST_HOT, TEST_HOT_LINE};
      "ports":        tests = '{TEST_PORTS};
      "ecc":          tests = '{TEST_ECC};
      "config":       tests = '{TEST_CONFIG};
      "merge":        tests = '{TEST_MERGE, TEST_BEAT_PAIR, TEST_HELD_MERGE, TEST_COMPLETE_SECTORS};
      "back_to_back": tests = '{TEST_BACK_TO_BACK};
      "bank_toggle":  tests = '{TEST_BANK_TOGGLE};
      "reset":        tests = '{TEST_RESET, TEST_RESET_ASYNC};
      "workload":     tests = '{TEST_WORKLOAD};
      "cases":        tests = '{TEST_CASES, TEST_STALE_VALID};
      "stale_valid":  tests = '{TEST_STALE_VALID};
      "beat_pair":    tests = '{TEST_BEAT_PAIR};
      "held_merge":   tests = '{TEST_HELD_MERGE};
      "complete_sectors": tests = '{TEST_COMPLETE_SECTORS};
      "reset_async":  tests = '{TEST_RESET_ASYNC};
      "merged_rate":  tests = '{TEST_MERGED_RATE};
      "hot_line":     tests = '{TEST_HOT_LINE};
      default:        error($sformatf("unknown test %s", test_name));
    endcase
    foreach (tests[i]) begin
      current_test = tests[i];
      wait (current_test == NO_TEST);
    end
    if (!finished) finish_run();
  end

endmodule
