const
  SECTOR_COUNT: 2;
  BYTE_COUNT: 2;
  WRITE_LIMIT: 4;
  OTHER_LIMIT: 1;
  BUFFER_DEPTH: 2;
  EGRESS_SLOTS: 4;
  FILL_BOUND: 7;

type
  sector_t: 0..SECTOR_COUNT-1;
  byte_t: 0..BYTE_COUNT-1;
  count_t: 0..WRITE_LIMIT;
  write_index_t: 1..WRITE_LIMIT;
  offer_t: 0..SECTOR_COUNT*3+1;
  age_t: 0..FILL_BOUND;
  slots_t: 0..EGRESS_SLOTS;

  -- a byte holds the index of the write that last wrote it, 0 for the bank's reset contents,
  -- and WRITE_LIMIT + 1 for macro contents that no write has set or for an unknown read
  value_t: 0..WRITE_LIMIT+1;
  bytes_t: array [byte_t] of value_t;
  mask_t: array [byte_t] of boolean;

  sector_state_t: enum { EMPTY, BUFFERED, WANTED, COMPLETE_PENDING };
  kind_t: enum { DIRECT, COMPLETE, MERGE, OTHER_LINE };

  write_stage_t: record
    valid: boolean;
    other_line: boolean;
    sector: sector_t;
    mask: mask_t;
    index: write_index_t;
    first: boolean;
  end;

  beat_stage_t: record
    valid: boolean;
    sector: sector_t;
    data: bytes_t;
    read_data: bytes_t;
    read_valid: mask_t;
    timed: boolean;
    age: age_t;
  end;

  sector_word_t: record
    valid: boolean;
    kind: kind_t;
    sector: sector_t;
    data: bytes_t;
    timed: boolean;
    age: age_t;
  end;

  entry_t: record
    live: boolean;
    wanted: array [sector_t] of boolean;
    merged: array [sector_t] of boolean;
    requested: boolean;
    sent: boolean;
    pending: 0..SECTOR_COUNT;
  end;

var
  written: count_t;
  others: 0..OTHER_LIMIT;
  log: array [write_index_t] of record
    sector: sector_t;
    mask: mask_t;
  end;

  w1: write_stage_t;
  w2: write_stage_t;

  allocated: boolean;
  state: array [sector_t] of sector_state_t;
  buffer_data: array [sector_t] of bytes_t;
  buffer_valid: array [sector_t] of mask_t;
  drain: record
    valid: boolean;
    snapshot: array [sector_t] of mask_t;
  end;

  entry: entry_t;
  fill_request: boolean;
  slice: array [sector_t] of record
    held: boolean;
    data: bytes_t;
  end;
  return_ready: boolean;

  f1: beat_stage_t;
  f2: beat_stage_t;
  f3: beat_stage_t;
  complete: sector_word_t;
  encoder: sector_word_t;
  write_buffer: array [0..BUFFER_DEPTH-1] of sector_word_t;
  output: sector_word_t;

  bank: array [sector_t] of bytes_t;
  order: array [sector_t] of count_t;
  resting: boolean;

-- reference contents

function Expected(sector: sector_t; upto: count_t; b: byte_t): value_t;
var
  result: value_t;
begin
  result := 0;
  for i: write_index_t do
    if i <= upto then
      if log[i].sector = sector & log[i].mask[b] then
        result := i;
      end;
    end;
  end;
  return result;
end;

function Matches(sector: sector_t; upto: count_t; data: bytes_t): boolean;
begin
  return forall b: byte_t do data[b] = Expected(sector, upto, b) endforall;
end;

function FullMask(mask: mask_t): boolean;
begin
  return forall b: byte_t do mask[b] endforall;
end;

function Overlay(base: bytes_t; data: bytes_t; mask: mask_t): bytes_t;
var
  result: bytes_t;
begin
  result := base;
  for b: byte_t do
    if mask[b] then
      result[b] := data[b];
    end;
  end;
  return result;
end;

function WriteData(index: write_index_t): bytes_t;
var
  result: bytes_t;
begin
  for b: byte_t do
    result[b] := index;
  end;
  return result;
end;

function Unknown(): bytes_t;
var
  result: bytes_t;
begin
  for b: byte_t do
    result[b] := WRITE_LIMIT + 1;
  end;
  return result;
end;

function BufferCount(): 0..BUFFER_DEPTH;
var
  result: 0..BUFFER_DEPTH;
begin
  result := 0;
  for i: 0..BUFFER_DEPTH-1 do
    if write_buffer[i].valid then
      result := result + 1;
    end;
  end;
  return result;
end;

function FillsInFlight(): slots_t;
var
  result: slots_t;
begin
  result := 0;
  if f1.valid then result := result + 1; end;
  if f2.valid then result := result + 1; end;
  if f3.valid then result := result + 1; end;
  return result;
end;

function EgressUsed(): slots_t;
var
  result: slots_t;
begin
  result := BufferCount();
  if encoder.valid then result := result + 1; end;
  if output.valid then result := result + 1; end;
  return result;
end;

function Holds(word: sector_word_t; sector: sector_t): boolean;
begin
  return word.valid & word.kind != OTHER_LINE & word.sector = sector;
end;

function HoldsLine(word: sector_word_t): boolean;
begin
  return word.valid & word.kind != OTHER_LINE;
end;

function InFlight(sector: sector_t): boolean;
begin
  return Holds(encoder, sector) | Holds(output, sector) | Holds(complete, sector)
    | (exists i: 0..BUFFER_DEPTH-1 do Holds(write_buffer[i], sector) endexists);
end;

function Quiescent(): boolean;
begin
  return !w1.valid & !w2.valid & !allocated & !drain.valid
    & !entry.live & !fill_request
    & !f1.valid & !f2.valid & !f3.valid
    & !complete.valid & !encoder.valid & !output.valid & BufferCount() = 0
    & (forall s: sector_t do !slice[s].held endforall);
end;

procedure Release(var word: sector_word_t);
begin
  undefine word;
  word.valid := false;
end;

procedure ReleaseBeat(var beat: beat_stage_t);
begin
  undefine beat;
  beat.valid := false;
end;

procedure Fold(var data: bytes_t; write: write_stage_t);
begin
  for b: byte_t do
    if write.mask[b] then
      data[b] := write.index;
    end;
  end;
end;

procedure Age(var timed: boolean; var age: age_t; bank_free: boolean);
begin
  if timed & bank_free then
    if age + 1 >= FILL_BOUND then
      error "fill beat missed its bound to l2_wr_valid";
    end;
    age := age + 1;
  else
    timed := false;
    undefine age;
  end;
end;

procedure BankWrite(word: sector_word_t);
var
  found: boolean;
begin
  if word.kind = OTHER_LINE then
    return;
  end;

  -- data: reset contents overlaid with writes 1..k to the sector
  found := false;
  for k: count_t do
    if k <= written & !found then
      if Matches(word.sector, k, word.data) then
        found := true;
      end;
    end;
  end;
  assert found "bank write is not the sector overlaid with a prefix of its writes";

  -- order: k never falls from one bank write of the sector to the next
  found := false;
  for k: count_t do
    if k >= order[word.sector] & k <= written & !found then
      if Matches(word.sector, k, word.data) then
        found := true;
        order[word.sector] := k;
      end;
    end;
  end;
  assert found "writes to one sector reached the bank out of order";

  bank[word.sector] := word.data;

  if word.kind = MERGE then
    if !entry.live | entry.pending = 0 then
      error "merged sector for an entry with none outstanding";
    end;
    entry.pending := entry.pending - 1;
    if entry.pending = 0 & (forall s: sector_t do entry.wanted[s] -> entry.merged[s] endforall) then
      undefine entry;
      entry.live := false;
    end;
  end;
end;

-- one clock edge; every decision reads the registers as they were before it

ruleset offer: offer_t; beat: 0..SECTOR_COUNT; bank_free: boolean; fill_ready: boolean; drain_go: boolean do
  rule "edge"
    (offer = 0 | (offer = SECTOR_COUNT*3+1 & others < OTHER_LIMIT) | (offer <= SECTOR_COUNT*3 & written < WRITE_LIMIT))
    & (beat = SECTOR_COUNT | (return_ready & slice[beat].held))
    & (!fill_ready | fill_request)
    & (!drain_go | (allocated & !entry.live & !drain.valid))
    & !resting
  ==>
  var
    old_w1: write_stage_t;
    old_w2: write_stage_t;
    old_f1: beat_stage_t;
    old_f2: beat_stage_t;
    old_f3: beat_stage_t;
    old_complete: sector_word_t;
    old_encoder: sector_word_t;
    old_output: sector_word_t;
    old_buffer: array [0..BUFFER_DEPTH-1] of sector_word_t;
    old_entry: entry_t;
    old_allocated: boolean;
    old_state: array [sector_t] of sector_state_t;
    old_data: array [sector_t] of bytes_t;
    old_valid: array [sector_t] of mask_t;
    old_drain: boolean;
    old_fill_request: boolean;

    f1_read: boolean;
    drain_read: boolean;
    complete_read: boolean;
    complete_sector: sector_t;
    collision: boolean;
    lands: boolean;
    folded: boolean;
    encoder_free: boolean;
    complete_moves: boolean;
    direct: boolean;
    w1_moves: boolean;
    w1_to_w2: boolean;
    first: boolean;
    partial: boolean;
    room: slots_t;
    fills: slots_t;
    s: sector_t;
    mask: mask_t;
  begin
    old_w1 := w1;
    old_w2 := w2;
    old_f1 := f1;
    old_f2 := f2;
    old_f3 := f3;
    old_complete := complete;
    old_encoder := encoder;
    old_output := output;
    old_buffer := write_buffer;
    old_entry := entry;
    old_allocated := allocated;
    old_state := state;
    old_data := buffer_data;
    old_valid := buffer_valid;
    old_drain := drain.valid;
    old_fill_request := fill_request;

    -- reads captured at this edge; F1 owns the read ports
    f1_read := old_f1.valid & old_entry.live;
    if f1_read then
      f1_read := old_entry.wanted[old_f1.sector] & !old_entry.merged[old_f1.sector];
    end;

    -- a first write in W1 or W2 is about to replace its sector's whole valid field, so the drain waits for it
    drain_read := drain_go & !f1_read
      & (exists x: sector_t do old_state[x] = BUFFERED endexists)
      & (forall x: sector_t do old_state[x] != WANTED & old_state[x] != COMPLETE_PENDING endforall)
      & !(old_w2.valid & old_w2.first)
      & !(old_w1.valid & !old_w1.other_line & old_state[old_w1.sector] = EMPTY);

    complete_read := false;
    if !f1_read & !old_complete.valid then
      for x: sector_t do
        if !complete_read & old_state[x] = COMPLETE_PENDING then
          complete_read := true;
          complete_sector := x;
        end;
      end;
    end;

    -- a W2 write never meets a read of its macro word at one edge
    collision := false;
    if old_w2.valid then
      collision := f1_read | drain_read | (complete_read & complete_sector = old_w2.sector);
    end;
    lands := old_w2.valid & !collision;

    direct := false;
    if old_w1.valid then
      direct := old_w1.other_line | (FullMask(old_w1.mask) & !old_allocated & !old_entry.live);
    end;
    w1_to_w2 := old_w1.valid & !direct & (!old_w2.valid | lands);

    -- fill request transfer: the slice reads the bank
    if old_fill_request & fill_ready then
      for x: sector_t do
        if entry.wanted[x] then
          if InFlight(x) then
            error "fill request transferred with a write to its sector in flight";
          end;
          slice[x].held := true;
          slice[x].data := bank[x];
        end;
      end;
      entry.sent := true;
      fill_request := false;
    end;

    -- l2_wr register and write buffer
    if old_output.valid & bank_free then
      BankWrite(old_output);
      Release(output);
    end;
    if !output.valid & write_buffer[0].valid then
      output := write_buffer[0];
      for i: 0..BUFFER_DEPTH-2 do
        write_buffer[i] := write_buffer[i+1];
      end;
      Release(write_buffer[BUFFER_DEPTH-1]);
    end;
    encoder_free := true;
    if old_encoder.valid then
      if BufferCount() < BUFFER_DEPTH then
        write_buffer[BufferCount()] := old_encoder;
        Release(encoder);
      else
        encoder_free := false;
      end;
    end;

    -- fill path F1, F2, F3
    if f1_read then
      if old_state[old_f1.sector] != WANTED then
        error "beat for a sector the directory does not want";
      end;
      f2 := old_f1;
      if lands then
        -- unreachable while the collision stall holds: the macro returns X
        f2.read_data := Unknown();
        for b: byte_t do
          f2.read_valid[b] := true;
        end;
      else
        f2.read_data := old_data[old_f1.sector];
        f2.read_valid := old_valid[old_f1.sector];
      end;
      entry.merged[old_f1.sector] := true;
      entry.pending := entry.pending + 1;
    else
      ReleaseBeat(f2);
    end;

    folded := false;
    if old_f2.valid then
      f3 := old_f2;
      f3.data := Overlay(old_f2.data, old_f2.read_data, old_f2.read_valid);
      undefine f3.read_data;
      undefine f3.read_valid;
      if lands & old_w2.sector = old_f2.sector then
        Fold(f3.data, old_w2);
        folded := true;
      end;
    else
      ReleaseBeat(f3);
    end;

    if old_f3.valid then
      if !encoder_free then
        error "merge register blocked at the encoder";
      end;
      encoder.valid := true;
      encoder.kind := MERGE;
      encoder.sector := old_f3.sector;
      encoder.data := old_f3.data;
      encoder.timed := old_f3.timed;
      if old_f3.timed then
        encoder.age := old_f3.age;
      else
        undefine encoder.age;
      end;
      if lands & old_w2.sector = old_f3.sector then
        Fold(encoder.data, old_w2);
        folded := true;
      end;
      encoder_free := false;
    end;

    if beat < SECTOR_COUNT then
      f1.valid := true;
      f1.sector := beat;
      f1.data := slice[beat].data;
      undefine f1.read_data;
      undefine f1.read_valid;
      f1.timed := true;
      f1.age := 0;
      undefine slice[beat];
      slice[beat].held := false;
    else
      ReleaseBeat(f1);
    end;

    -- complete and direct sectors take the encoder only with room left for every fill in flight
    fills := FillsInFlight();
    room := EgressUsed();
    complete_moves := old_complete.valid & encoder_free & room + fills + 1 <= EGRESS_SLOTS;
    if complete_moves then
      encoder := old_complete;
      encoder_free := false;
      Release(complete);
    end;
    if complete_read then
      complete.valid := true;
      complete.kind := COMPLETE;
      complete.sector := complete_sector;
      complete.data := old_data[complete_sector];
      undefine complete.timed;
      undefine complete.age;
    end;

    -- directory: a read closes its sector, but a write already past W1 that will land after it reopens the sector
    if old_f3.valid then
      if old_state[old_f3.sector] != WANTED then
        error "merge closed on a sector that was not wanted";
      end;
      if (old_w2.valid & old_w2.sector = old_f3.sector & !lands)
         | (w1_to_w2 & old_w1.sector = old_f3.sector) then
        state[old_f3.sector] := BUFFERED;
      else
        state[old_f3.sector] := EMPTY;
      end;
    end;
    if complete_read then
      if (old_w2.valid & old_w2.sector = complete_sector)
         | (w1_to_w2 & old_w1.sector = complete_sector) then
        state[complete_sector] := BUFFERED;
      else
        state[complete_sector] := EMPTY;
      end;
    end;
    if old_drain then
      partial := false;
      for x: sector_t do
        if state[x] = BUFFERED then
          if FullMask(drain.snapshot[x]) then
            state[x] := COMPLETE_PENDING;
          else
            state[x] := WANTED;
            partial := true;
          end;
        end;
      end;
      if partial then
        if old_entry.live then
          error "drain found the miss entry in use";
        end;
        entry.live := true;
        for x: sector_t do
          entry.wanted[x] := state[x] = WANTED;
          entry.merged[x] := false;
        end;
        entry.requested := false;
        entry.sent := false;
        entry.pending := 0;
      end;
      undefine drain;
      drain.valid := false;
    end;
    if drain_read then
      drain.valid := true;
      if lands then
        for x: sector_t do
          for b: byte_t do
            drain.snapshot[x][b] := true;
          end;
        end;
      else
        drain.snapshot := old_valid;
      end;
    end;

    -- W2: macro write of data and byte-valid bits
    if lands then
      s := old_w2.sector;
      for b: byte_t do
        if old_w2.mask[b] then
          buffer_data[s][b] := old_w2.index;
        end;
      end;
      if old_w2.first then
        buffer_valid[s] := old_w2.mask;
      else
        for b: byte_t do
          if old_w2.mask[b] then
            buffer_valid[s][b] := true;
          end;
        end;
      end;
      if !folded then
        if !old_allocated then
          error "write lands on a line the directory has freed";
        end;
        if state[s] = EMPTY then
          error "write lands on a sector the directory holds empty";
        end;
      end;
      undefine w2;
      w2.valid := false;
    end;

    -- W1: tag compare with directory and miss entry, directory update
    w1_moves := false;
    if old_w1.valid then
      if direct then
        if encoder_free & EgressUsed() + FillsInFlight() + 1 <= EGRESS_SLOTS then
          encoder.valid := true;
          if old_w1.other_line then
            encoder.kind := OTHER_LINE;
            undefine encoder.sector;
            undefine encoder.data;
          else
            encoder.kind := DIRECT;
            encoder.sector := old_w1.sector;
            encoder.data := WriteData(old_w1.index);
          end;
          undefine encoder.timed;
          undefine encoder.age;
          encoder_free := false;
          w1_moves := true;
        end;
      elsif w1_to_w2 then
        s := old_w1.sector;
        if !old_allocated then
          allocated := true;
          for x: sector_t do
            state[x] := EMPTY;
          end;
          first := true;
        else
          first := old_state[s] = EMPTY;
        end;
        if first then
          state[s] := BUFFERED;
        end;
        w2 := old_w1;
        w2.first := first;
        w1_moves := true;
      end;
    end;
    if w1_moves then
      undefine w1;
      w1.valid := false;
    end;

    -- ingress: W0 is folded into the offer
    if offer = SECTOR_COUNT*3+1 & !w1.valid then
      -- a full-mask write to another line, which only competes for the egress
      others := others + 1;
      undefine w1;
      w1.valid := true;
      w1.other_line := true;
    elsif offer > 0 & !w1.valid then
      written := written + 1;
      s := (offer - 1) / 3;
      mask[0] := (offer - 1) % 3 != 1;
      mask[1] := (offer - 1) % 3 != 0;
      log[written].sector := s;
      log[written].mask := mask;
      w1.valid := true;
      w1.other_line := false;
      w1.sector := s;
      w1.mask := mask;
      w1.index := written;
      undefine w1.first;
    end;

    -- free the line once nothing in it is busy
    if allocated & (forall x: sector_t do state[x] = EMPTY endforall) then
      allocated := false;
    end;

    -- fill request register load, rule 3 compare
    if old_entry.live & !old_entry.requested & !fill_request
       & !HoldsLine(old_encoder) & !HoldsLine(old_output) & !HoldsLine(old_complete)
       & (forall i: 0..BUFFER_DEPTH-1 do !HoldsLine(old_buffer[i]) endforall) then
      entry.requested := true;
      fill_request := true;
    end;

    -- fill-to-l2 bound, counted while the bank stays free
    if f2.valid then Age(f2.timed, f2.age, bank_free); end;
    if f3.valid then Age(f3.timed, f3.age, bank_free); end;
    if encoder.valid & encoder.kind = MERGE then Age(encoder.timed, encoder.age, bank_free); end;
    for i: 0..BUFFER_DEPTH-1 do
      if write_buffer[i].valid & write_buffer[i].kind = MERGE then
        Age(write_buffer[i].timed, write_buffer[i].age, bank_free);
      end;
    end;
    if output.valid & output.kind = MERGE then
      output.timed := false;
      undefine output.age;
    end;

    -- return ready is registered: high only if the egress can take every beat in flight plus one
    return_ready := EgressUsed() + FillsInFlight() + 1 <= EGRESS_SLOTS;
  end;
end;

-- end of test: keeps the drained final state from reading as a deadlock

rule "rest"
  written = WRITE_LIMIT & others = OTHER_LIMIT & Quiescent()
==>
begin
  resting := !resting;
end;

startstate "reset"
begin
  written := 0;
  others := 0;
  undefine log;
  undefine w1;
  w1.valid := false;
  undefine w2;
  w2.valid := false;
  allocated := false;
  for s: sector_t do
    state[s] := EMPTY;
    -- macros power up with unknown contents
    for b: byte_t do
      buffer_data[s][b] := WRITE_LIMIT + 1;
      buffer_valid[s][b] := true;
      bank[s][b] := 0;
    end;
    undefine slice[s];
    slice[s].held := false;
    order[s] := 0;
  end;
  undefine drain;
  drain.valid := false;
  undefine entry;
  entry.live := false;
  fill_request := false;
  return_ready := true;
  ReleaseBeat(f1);
  ReleaseBeat(f2);
  ReleaseBeat(f3);
  Release(complete);
  Release(encoder);
  for i: 0..BUFFER_DEPTH-1 do
    Release(write_buffer[i]);
  end;
  Release(output);
  resting := false;
end;

-- rule 3: nothing for a requested sector is on its way to the bank
invariant "fill sees every older write"
  (entry.live & entry.requested) ->
    forall s: sector_t do
      (entry.wanted[s] & !entry.merged[s]) -> !InFlight(s)
    endforall;

invariant "directory and miss entry agree"
  forall s: sector_t do
    (allocated & state[s] = WANTED)
      = (entry.live & (entry.wanted[s]
           & (!entry.merged[s] | (f2.valid & f2.sector = s) | (f3.valid & f3.sector = s))))
  endforall;

invariant "egress never overcommitted"
  EgressUsed() + FillsInFlight() <= EGRESS_SLOTS;

invariant "drained bank holds the last write of every byte"
  Quiescent() ->
    forall s: sector_t do
      Matches(s, written, bank[s])
    endforall;
