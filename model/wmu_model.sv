package wmu_model_pkg;

  typedef logic [34:0]  sector_address_t;
  typedef logic [32:0]  line_address_t;
  typedef logic [255:0] sector_data_t;
  typedef logic [31:0]  sector_check_t;
  typedef logic [31:0]  byte_mask_t;

  typedef enum int {WORD_CLEAN, WORD_CORRECTED, WORD_UNCORRECTABLE} word_status_t;

  localparam int unsigned RESET_TIMEOUT = 1024;
  localparam int unsigned RESET_WATERMARK = 48;

  // hsiao (72,64) tables
  logic [7:0]  hsiao_column [64];
  logic [63:0] hsiao_row [8];
  int          hsiao_syndrome_bit [256];
  bit          hsiao_built = 0;

  function automatic void hsiao_build();
    int three = 0;
    int five = 0;
    if (hsiao_built) return;
    for (int value = 0; value < 256; value++) begin
      logic [7:0] column;
      column = value[7:0];
      if ($countones(column) == 3 && three < 56) begin
        hsiao_column[three] = column;
        three++;
      end else if ($countones(column) == 5 && five < 8) begin
        hsiao_column[56 + five] = column;
        five++;
      end
    end
    for (int i = 0; i < 8; i++) begin
      hsiao_row[i] = '0;
      for (int j = 0; j < 64; j++) begin
        hsiao_row[i][j] = hsiao_column[j][i];
      end
    end
    for (int s = 0; s < 256; s++) begin
      hsiao_syndrome_bit[s] = -1;
    end
    for (int j = 0; j < 64; j++) begin
      hsiao_syndrome_bit[hsiao_column[j]] = j;
    end
    hsiao_built = 1;
  endfunction

  function automatic logic [7:0] hsiao_encode(logic [63:0] word);
    logic [7:0] check;
    for (int i = 0; i < 8; i++) begin
      check[i] = ^(word & hsiao_row[i]);
    end
    return check;
  endfunction

  function automatic word_status_t hsiao_decode(input logic [63:0] word, input logic [7:0] check,
                                                output logic [63:0] corrected);
    logic [7:0] syndrome;
    syndrome = hsiao_encode(word) ^ check;
    corrected = word;
    if (syndrome == 8'h00) return WORD_CLEAN;
    if ($countones(syndrome) == 1) return WORD_CORRECTED;
    if (hsiao_syndrome_bit[syndrome] >= 0) begin
      corrected[hsiao_syndrome_bit[syndrome]] = ~word[hsiao_syndrome_bit[syndrome]];
      return WORD_CORRECTED;
    end
    return WORD_UNCORRECTABLE;
  endfunction

  function automatic sector_check_t encode_sector(sector_data_t data);
    sector_check_t check;
    for (int w = 0; w < 4; w++) begin
      check[8*w +: 8] = hsiao_encode(data[64*w +: 64]);
    end
    return check;
  endfunction

  // sector helpers
  function automatic sector_data_t mask_bits(byte_mask_t mask);
    sector_data_t bits;
    for (int b = 0; b < 32; b++) begin
      bits[8*b +: 8] = {8{mask[b]}};
    end
    return bits;
  endfunction

  function automatic sector_data_t overlay(sector_data_t base, byte_mask_t mask, sector_data_t data);
    sector_data_t bits;
    bits = mask_bits(mask);
    return (base & ~bits) | (data & bits);
  endfunction

  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // bank contents before any write, a fixed function of the address
  function automatic sector_data_t initial_sector(sector_address_t address);
    sector_data_t data;
    for (int w = 0; w < 4; w++) begin
      data[64*w +: 64] = mix64({27'd0, address, w[1:0]});
    end
    return data;
  endfunction

  typedef struct {
    byte_mask_t   mask;
    sector_data_t data;
    longint       serial;
    longint       cycle;
  } write_record_t;

  // fill data as the merge sees it after the check
  typedef struct {
    sector_data_t data;
    logic [3:0]   uncorrectable;
    bit           tainted;
    longint       cycle;
  } beat_view_t;

  class wmu_scoreboard;

    sector_data_t  bank_data [sector_address_t];
    sector_check_t bank_check [sector_address_t];
    sector_data_t  golden [sector_address_t];
    bit            tainted [sector_address_t];
    write_record_t pending [sector_address_t][$];
    beat_view_t    beat_view [sector_address_t];

    longint write_serial;
    longint writes_accepted;
    longint sectors_written;
    longint merged_writes;
    longint poisoned_words;

    // configuration as last accepted
    bit          ecc_enable;
    int unsigned timeout;
    int unsigned watermark;
    longint      ecc_change_cycle [$];

    // status pulse bookkeeping
    longint expected_corrected;
    longint seen_corrected;
    longint expected_uncorrectable;
    longint possible_uncorrectable;
    longint seen_uncorrectable;

    function new();
      hsiao_build();
      write_serial = 0;
      writes_accepted = 0;
      sectors_written = 0;
      merged_writes = 0;
      poisoned_words = 0;
      reset_state(0);
    endfunction

    function void reset_state(longint cycle);
      pending.delete();
      beat_view.delete();
      foreach (golden[address]) begin
        golden[address] = read_data(address);
        tainted[address] = 0;
      end
      if (ecc_enable != 1) ecc_change_cycle.push_back(cycle);
      ecc_enable = 1;
      timeout = RESET_TIMEOUT;
      watermark = RESET_WATERMARK;
      expected_corrected = 0;
      seen_corrected = 0;
      expected_uncorrectable = 0;
      possible_uncorrectable = 0;
      seen_uncorrectable = 0;
    endfunction

    function sector_data_t read_data(sector_address_t address);
      if (bank_data.exists(address)) return bank_data[address];
      return initial_sector(address);
    endfunction

    function sector_check_t read_check(sector_address_t address);
      if (bank_check.exists(address)) return bank_check[address];
      return encode_sector(initial_sector(address));
    endfunction

    // the slice's bank holds these contents from now on, which is safe only with nothing pending for the sector
    function void preset(sector_address_t address, sector_data_t data);
      bank_data[address] = data;
      bank_check[address] = encode_sector(data);
      golden[address] = data;
      tainted[address] = 0;
    endfunction

    function int pending_count(sector_address_t address);
      if (!pending.exists(address)) return 0;
      return pending[address].size();
    endfunction

    function int pending_total();
      int total = 0;
      foreach (pending[address]) total += pending[address].size();
      return total;
    endfunction

    // ingress
    function void write_accepted(sector_address_t address, byte_mask_t mask, sector_data_t data, longint cycle);
      write_record_t record;
      record.mask = mask;
      record.data = data;
      record.serial = write_serial++;
      record.cycle = cycle;
      pending[address].push_back(record);
      if (!golden.exists(address)) begin
        golden[address] = read_data(address);
        tainted[address] = 0;
      end
      golden[address] = overlay(golden[address], mask, data);
      writes_accepted++;
    endfunction

    function void config_accepted(sector_data_t data, longint cycle);
      if (ecc_enable != data[0]) ecc_change_cycle.push_back(cycle);
      ecc_enable = data[0];
      timeout = data[31:16];
      watermark = data[38:32];
    endfunction

    // ecc enable of a fill request sampled at some cycle from first_cycle to transfer_cycle
    function bit request_ecc(longint first_cycle, longint transfer_cycle, output bit ambiguous);
      ambiguous = 0;
      foreach (ecc_change_cycle[i]) begin
        if (ecc_change_cycle[i] >= first_cycle && ecc_change_cycle[i] <= transfer_cycle) ambiguous = 1;
      end
      return ecc_enable;
    endfunction

    // a fill or l2 read beat accepted by the block; returns the number of corrected words
    function int beat_accepted(sector_address_t address, sector_data_t beat_data, sector_check_t beat_check,
                               bit ecc, longint cycle, output string message);
      beat_view_t view;
      int corrected_words = 0;
      message = "";
      view.data = beat_data;
      view.uncorrectable = '0;
      view.cycle = cycle;
      if (ecc) begin
        for (int w = 0; w < 4; w++) begin
          logic [63:0] fixed;
          word_status_t status;
          status = hsiao_decode(beat_data[64*w +: 64], beat_check[8*w +: 8], fixed);
          view.data[64*w +: 64] = fixed;
          if (status == WORD_CORRECTED) corrected_words++;
          if (status == WORD_UNCORRECTABLE) view.uncorrectable[w] = 1;
        end
      end
      view.tainted = view.data != read_data(address);
      if (beat_view.exists(address)) begin
        message = $sformatf("second beat for sector %h before its merged write", address);
      end
      if (pending_count(address) == 0) begin
        message = $sformatf("beat for sector %h which has no write pending", address);
      end
      beat_view[address] = view;
      if (corrected_words > 0) expected_corrected++;
      if (view.uncorrectable != 0) possible_uncorrectable++;
      return corrected_words;
    endfunction

    // rule 1: every l2 write of a sector is its base overlaid with the next k pending writes, k >= 1
    function string l2_write(sector_address_t address, sector_data_t data, sector_check_t check);
      sector_data_t base;
      sector_data_t candidate;
      byte_mask_t covered;
      logic [3:0] uncorrectable;
      int matched;
      int best;
      int best_bytes;
      bit from_beat;
      sector_check_t expected_check;
      int poisoned;
      string text;

      // read beat_view only under exists(), because a read of a missing key can create it
      from_beat = beat_view.exists(address);
      base = read_data(address);
      uncorrectable = 4'b0000;
      if (from_beat) begin
        base = beat_view[address].data;
        uncorrectable = beat_view[address].uncorrectable;
      end
      if (pending_count(address) == 0) begin
        return $sformatf("l2 write of sector %h with no write pending (data %h)", address, data);
      end

      candidate = base;
      covered = '0;
      matched = 0;
      best = 0;
      best_bytes = 33;
      for (int k = 1; k <= pending[address].size(); k++) begin
        int differing = 0;
        candidate = overlay(candidate, pending[address][k-1].mask, pending[address][k-1].data);
        covered |= pending[address][k-1].mask;
        for (int b = 0; b < 32; b++) begin
          if (candidate[8*b +: 8] != data[8*b +: 8]) differing++;
        end
        if (differing < best_bytes) begin
          best_bytes = differing;
          best = k;
        end
        if (differing == 0) begin
          matched = k;
          break;
        end
      end

      if (matched == 0) begin
        candidate = base;
        for (int k = 1; k <= best; k++) candidate = overlay(candidate, pending[address][k-1].mask, pending[address][k-1].data);
        text = $sformatf("l2 write of sector %h matches no prefix of its %0d pending writes (oldest accepted at cycle %0d, serial %0d%s); closest is %0d writes with %0d bytes wrong:",
                         address, pending[address].size(), pending[address][0].cycle, pending[address][0].serial,
                         from_beat ? ", merged over a beat" : "", best, best_bytes);
        for (int b = 0, shown = 0; b < 32 && shown < 4; b++) begin
          if (candidate[8*b +: 8] != data[8*b +: 8]) begin
            text = {text, $sformatf(" byte %0d got %h expected %h", b, data[8*b +: 8], candidate[8*b +: 8])};
            shown++;
          end
        end
        return text;
      end

      expected_check = encode_sector(data);
      poisoned = 0;
      for (int w = 0; w < 4; w++) begin
        if (uncorrectable[w] && covered[8*w +: 8] != 8'hFF) begin
          expected_check[8*w +: 8] ^= 8'h03;
          poisoned++;
        end
      end
      text = "";
      if (check != expected_check) begin
        text = $sformatf("l2 write of sector %h has check bits %h, expected %h (uncorrectable words %b, bytes written %h)",
                         address, check, expected_check, uncorrectable, covered);
      end

      if (poisoned > 0) expected_uncorrectable++;
      poisoned_words += poisoned;
      if (from_beat) begin
        merged_writes++;
        if (beat_view[address].tainted) tainted[address] = 1;
        beat_view.delete(address);
      end
      for (int k = 0; k < matched; k++) void'(pending[address].pop_front());
      if (pending[address].size() == 0) pending.delete(address);
      bank_data[address] = data;
      bank_check[address] = check;
      sectors_written++;
      return text;
    endfunction

    // rule 1 at the end: the bank holds every write's bytes
    function void final_check(ref string problems[$]);
      foreach (pending[address]) begin
        sector_data_t image;
        image = read_data(address);
        foreach (pending[address][k]) image = overlay(image, pending[address][k].mask, pending[address][k].data);
        if (image != read_data(address)) begin
          problems.push_back($sformatf("sector %h: %0d writes never reached the bank (first accepted at cycle %0d)",
                                       address, pending[address].size(), pending[address][0].cycle));
        end
      end
      foreach (beat_view[address]) begin
        problems.push_back($sformatf("sector %h: beat accepted at cycle %0d was never written", address, beat_view[address].cycle));
      end
      foreach (golden[address]) begin
        if (!tainted[address] && !pending.exists(address) && golden[address] != read_data(address)) begin
          problems.push_back($sformatf("sector %h: bank %h differs from the image of all writes %h",
                                       address, read_data(address), golden[address]));
        end
      end
    endfunction

    function void pulse_check(bit quiet, ref string problems[$]);
      if (seen_corrected > expected_corrected) begin
        problems.push_back($sformatf("stat_ecc_corrected pulsed %0d times for %0d beats with a corrected word",
                                     seen_corrected, expected_corrected));
      end
      if (seen_uncorrectable > possible_uncorrectable) begin
        problems.push_back($sformatf("stat_ecc_uncorrectable pulsed %0d times for %0d beats with an uncorrectable word",
                                     seen_uncorrectable, possible_uncorrectable));
      end
      if (quiet && seen_corrected != expected_corrected) begin
        problems.push_back($sformatf("stat_ecc_corrected pulsed %0d times, expected %0d",
                                     seen_corrected, expected_corrected));
      end
      if (quiet && seen_uncorrectable != expected_uncorrectable) begin
        problems.push_back($sformatf("stat_ecc_uncorrectable pulsed %0d times, expected %0d",
                                     seen_uncorrectable, expected_uncorrectable));
      end
    endfunction

  endclass

endpackage
