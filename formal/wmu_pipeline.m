const
  SECTOR_COUNT: 2;
  BYTE_COUNT: 2;
  WRITE_LIMIT: 3;
  OTHER_LIMIT: 3;
  SKID_DEPTH: 2;
  BUFFER_DEPTH: 2;
  DIRECT_DEPTH: 2;
  EGRESS_SLOTS: 5;
  FILL_BOUND: 7;
  OTHER_OFFER: 7;

type
  sector_t: 0..SECTOR_COUNT-1;
  byte_t: 0..BYTE_COUNT-1;
  count_t: 0..WRITE_LIMIT;
  write_index_t: 1..WRITE_LIMIT;
  offer_t: 0..OTHER_OFFER;
  age_t: 0..FILL_BOUND;
  slots_t: 0..EGRESS_SLOTS+2;

  -- a byte holds the index of the write that last wrote it, 0 for the bank's reset contents,
  -- and WRITE_LIMIT + 1 for macro contents that no write has set or for an unknown read
  value_t: 0..WRITE_LIMIT+1;
  bytes_t: array [byte_t] of value_t;
  mask_t: array [byte_t] of boolean;
  sectors_t: array [sector_t] of boolean;

  sector_state_t: enum { EMPTY, BUFFERED, WANTED, COMPLETE_PENDING };
  kind_t: enum { DIRECT, COMPLETE, MERGE, OTHER_LINE };
  drain_state_t: enum { DRAIN_IDLE, DRAIN_LOOK, DRAIN_READ };

  request_t: record
    valid: boolean;
    other_line: boolean;
    sector: sector_t;
    mask: mask_t;
    index: write_index_t;
  end;

  -- W1 carries the compare made on the skid head a cycle earlier
  w1_t: record
    valid: boolean;
    other_line: boolean;
    sector: sector_t;
    mask: mask_t;
    index: write_index_t;
    hit: boolean;
    forward: boolean;
    entry_match: boolean;
  end;

  w2_t: record
    valid: boolean;
    sector: sector_t;
    mask: mask_t;
    index: write_index_t;
    first: boolean;
  end;

  beat_t: record
    sector: sector_t;
    data: bytes_t;
    timed: boolean;
    age: age_t;
  end;

  item_t: record
    valid: boolean;
    kind: kind_t;
    sector: sector_t;
    data: bytes_t;
    timed: boolean;
    age: age_t;
  end;

  -- a direct write keeps only its index, because its bytes all carry it
  direct_item_t: record
    kind: kind_t;
    sector: sector_t;
    index: write_index_t;
  end;

  entry_t: record
    live: boolean;
    wanted: sectors_t;
    merged: sectors_t;
    pending: sectors_t;
    requested: boolean;
  end;

var
  written: count_t;
  others: 0..OTHER_LIMIT;
  log: array [write_index_t] of record
    sector: sector_t;
    mask: mask_t;
  end;

  head: request_t;
  w1: w1_t;
  w2: w2_t;

  allocated: boolean;
  queued: boolean;
  line_read: boolean;
  free_found: boolean;
  state: array [sector_t] of sector_state_t;
  known_complete: sectors_t;
  buffer_data: array [sector_t] of bytes_t;
  buffer_valid: array [sector_t] of mask_t;

  drain: record
    state: drain_state_t;
    buffered: sectors_t;
    field: array [sector_t] of mask_t;
  end;
  request: record
    valid: boolean;
    wanted: sectors_t;
  end;
  line_pending: boolean;
  direct: record
    count: 0..DIRECT_DEPTH;
    items: array [0..DIRECT_DEPTH-1] of direct_item_t;
  end;

  -- complete jobs flattened into sectors in drain order, lowest sector first within a drain
  job: record
    count: 0..SECTOR_COUNT;
    sectors: array [0..SECTOR_COUNT-1] of sector_t;
  end;

  entry: entry_t;
  candidate: boolean;
  fill_request: boolean;
  slice: array [sector_t] of record
    held: boolean;
    data: bytes_t;
  end;

  return_ready: boolean;
  skid: record
    count: 0..SKID_DEPTH;
    beats: array [0..SKID_DEPTH-1] of beat_t;
  end;

  f2: item_t;
  f3: item_t;
  f4: item_t;
  write_buffer: array [0..BUFFER_DEPTH-1] of item_t;
  output: item_t;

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

function AllValid(): mask_t;
var
  result: mask_t;
begin
  for b: byte_t do
    result[b] := true;
  end;
  return result;
end;

function AnySet(bits: sectors_t): boolean;
begin
  return exists s: sector_t do bits[s] endexists;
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

-- F3 to the l2_wr register
function SlotsTaken(): slots_t;
var
  result: slots_t;
begin
  result := BufferCount();
  if f3.valid then result := result + 1; end;
  if f4.valid then result := result + 1; end;
  if output.valid then result := result + 1; end;
  return result;
end;

function HoldsLine(item: item_t): boolean;
begin
  return item.valid & item.kind != OTHER_LINE;
end;

-- items read from the line buffer, which W2 writes may join
function FromBuffer(item: item_t): boolean;
begin
  return item.valid & (item.kind = MERGE | item.kind = COMPLETE);
end;

function InJob(sector: sector_t): boolean;
begin
  return exists i: 0..SECTOR_COUNT-1 do i < job.count & job.sectors[i] = sector endexists;
end;

function DirectFor(sector: sector_t): boolean;
begin
  return exists i: 0..DIRECT_DEPTH-1 do
    i < direct.count & direct.items[i].kind = DIRECT & direct.items[i].sector = sector
  endexists;
end;

function DirectQueued(): boolean;
begin
  return exists i: 0..DIRECT_DEPTH-1 do i < direct.count & direct.items[i].kind = DIRECT endexists;
end;

function Holds(item: item_t; sector: sector_t): boolean;
begin
  return HoldsLine(item) & item.sector = sector;
end;

-- a write for the sector between the drain and the bank
function InFlight(sector: sector_t): boolean;
begin
  return InJob(sector) | DirectFor(sector)
    | Holds(f2, sector) | Holds(f3, sector) | Holds(f4, sector) | Holds(output, sector)
    | (exists i: 0..BUFFER_DEPTH-1 do Holds(write_buffer[i], sector) endexists);
end;

function Quiescent(): boolean;
begin
  return !head.valid & !w1.valid & !w2.valid & !allocated & drain.state = DRAIN_IDLE
    & !request.valid & job.count = 0 & direct.count = 0 & !entry.live & !candidate & !fill_request & skid.count = 0
    & !f2.valid & !f3.valid & !f4.valid & !output.valid & BufferCount() = 0
    & (forall s: sector_t do !slice[s].held endforall);
end;

procedure Release(var item: item_t);
begin
  undefine item;
  item.valid := false;
end;

procedure Fold(var data: bytes_t; write: w2_t);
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

procedure BankWrite(item: item_t);
var
  found: boolean;
begin
  if item.kind = OTHER_LINE then
    return;
  end;

  -- data: reset contents overlaid with writes 1..k to the sector
  found := false;
  for k: count_t do
    if k <= written & !found then
      if Matches(item.sector, k, item.data) then
        found := true;
      end;
    end;
  end;
  assert found "bank write is not the sector overlaid with a prefix of its writes";

  -- order: k never falls from one bank write of the sector to the next
  found := false;
  for k: count_t do
    if k >= order[item.sector] & k <= written & !found then
      if Matches(item.sector, k, item.data) then
        found := true;
        order[item.sector] := k;
      end;
    end;
  end;
  assert found "writes to one sector reached the bank out of order";

  bank[item.sector] := item.data;
end;

-- one clock edge; every decision reads the registers as they were before it

ruleset offer: offer_t; beat: 0..SECTOR_COUNT; bank_free: boolean; fill_ready: boolean; drain_go: boolean do
  rule "edge"
    (offer = 0 | (offer = OTHER_OFFER & others < OTHER_LIMIT) | (offer < OTHER_OFFER & written < WRITE_LIMIT))
    & (beat = SECTOR_COUNT | (return_ready & slice[beat].held))
    & (bank_free | output.valid)
    & (!fill_ready | fill_request)
    & (!drain_go | (drain.state = DRAIN_IDLE & queued))
    & !resting
  ==>
  var
    old_head: request_t;
    old_w1: w1_t;
    old_w2: w2_t;
    old_f2: item_t;
    old_f3: item_t;
    old_f4: item_t;
    old_output: item_t;
    old_buffer: array [0..BUFFER_DEPTH-1] of item_t;
    old_entry: entry_t;
    old_state: array [sector_t] of sector_state_t;
    old_data: array [sector_t] of bytes_t;
    old_valid: array [sector_t] of mask_t;
    old_known: sectors_t;
    old_allocated: boolean;
    old_queued: boolean;

    slots: slots_t;
    admit_ok: boolean;
    admit_beat: boolean;
    admit_direct: boolean;
    job_blocked: boolean;
    complete_request: boolean;
    admit_complete: boolean;
    beat_merge: boolean;
    beat_sector: sector_t;
    complete_sector: sector_t;
    direct_head: direct_item_t;

    drain_ready: boolean;
    drain_quick: boolean;
    drain_read: boolean;
    reading: boolean;
    drain_pop: boolean;
    drain_dequeue: boolean;
    front_requeue: boolean;
    complete: sectors_t;
    partial: sectors_t;

    hold: boolean;
    join_f2: boolean;
    join_f3: boolean;
    w2_write: boolean;
    w2_done: boolean;

    count: 0..BUFFER_DEPTH;
    output_free: boolean;
    encoder_take: boolean;
    bypass: boolean;
    f3_move: boolean;

    line_hit: boolean;
    go_direct: boolean;
    direct_room: boolean;
    allocate: boolean;
    w2_load: boolean;
    direct_load: boolean;
    first: boolean;
    w1_advance: boolean;
    requeue: boolean;
    pushes: 0..2;
    release: boolean;

    blocked: boolean;
    candidate_take: boolean;
    candidate_load: boolean;
    transfer: boolean;
    retire: boolean;
    retire_sector: sector_t;

    skid_head: beat_t;
    read_data: bytes_t;
    read_valid: mask_t;
    s: sector_t;
    mask: mask_t;
  begin
    old_head := head;
    old_w1 := w1;
    old_w2 := w2;
    old_f2 := f2;
    old_f3 := f3;
    old_f4 := f4;
    old_output := output;
    old_buffer := write_buffer;
    old_entry := entry;
    old_state := state;
    old_data := buffer_data;
    old_valid := buffer_valid;
    old_known := known_complete;
    old_allocated := allocated;
    old_queued := queued;

    -- F1 slot: a waiting beat, then a complete sector, then the direct queue
    -- a complete sector waits while a direct write to its line is queued, because that write is older
    slots := SlotsTaken();
    admit_ok := slots + (old_f2.valid ? 1 : 0) <= EGRESS_SLOTS - 1;
    job_blocked := DirectQueued();
    complete_request := job.count > 0 & !job_blocked;
    admit_beat := skid.count > 0 & admit_ok;
    admit_complete := skid.count = 0 & admit_ok & complete_request;
    admit_direct := skid.count = 0 & admit_ok & direct.count > 0 & !complete_request;
    beat_merge := false;
    if admit_beat then
      skid_head := skid.beats[0];
      beat_sector := skid_head.sector;
      beat_merge := old_entry.live;
      if beat_merge then
        beat_merge := old_entry.wanted[beat_sector] & !old_entry.merged[beat_sector];
      end;
    end;
    if admit_direct then
      direct_head := direct.items[0];
    end;
    if admit_complete then
      complete_sector := job.sectors[0];
    end;

    -- drain: a line with its read flag clear is classified from its states at once, any other
    -- line waits for F1 free of beats, reads its valid words at edge d and is classified at d+1
    -- at most two complete sectors wait here, so the wait for room in the job queue is left out
    drain_ready := drain.state = DRAIN_IDLE & drain_go & !old_entry.live & !request.valid;
    drain_quick := drain_ready & !line_read;
    drain_read := drain.state = DRAIN_LOOK & !admit_beat;
    reading := drain.state = DRAIN_READ;
    drain_pop := drain_quick | reading;
    for x: sector_t do
      complete[x] := false;
      partial[x] := false;
      if drain_quick then
        complete[x] := old_state[x] = BUFFERED & old_known[x];
        partial[x] := old_state[x] = BUFFERED & !old_known[x];
      elsif reading then
        if drain.buffered[x] then
          complete[x] := FullMask(drain.field[x]);
          partial[x] := !complete[x];
        end;
      end;
    end;

    -- W2: held by a read of its macro word and through the drain of its line; only a beat of the
    -- line's live entry can read it
    hold := false;
    join_f2 := false;
    join_f3 := false;
    if old_w2.valid then
      hold := (admit_beat & old_entry.live) | (admit_complete & complete_sector = old_w2.sector) | drain_read | reading;
      join_f2 := FromBuffer(old_f2) & old_f2.sector = old_w2.sector;
      join_f3 := FromBuffer(old_f3) & old_f3.sector = old_w2.sector;
    end;
    w2_write := old_w2.valid & !join_f2 & !join_f3 & !hold;
    w2_done := old_w2.valid & (join_f2 | join_f3 | !hold);

    -- a write still in W2 lands after the classification, so the drained line goes back to the tail
    drain_dequeue := drain_pop;
    front_requeue := drain_pop & old_w2.valid;

    -- egress
    count := BufferCount();
    output_free := !old_output.valid | bank_free;
    encoder_take := old_f4.valid & (count != BUFFER_DEPTH | output_free);
    bypass := count = 0 & output_free;
    f3_move := old_f3.valid & (!old_f4.valid | encoder_take);

    -- W1 decision
    line_hit := false;
    go_direct := false;
    allocate := false;
    w2_load := false;
    direct_load := false;
    first := false;
    direct_room := direct.count < DIRECT_DEPTH;
    if old_w1.valid then
      line_hit := old_w1.hit | old_w1.forward;
      if old_w1.other_line then
        -- another line waits here while the direct queue is full, where the RTL would give it a directory line
        go_direct := true;
        direct_load := direct_room;
      else
        go_direct := !line_hit & !old_w1.entry_match & FullMask(old_w1.mask);
        direct_load := go_direct & direct_room;
        allocate := !line_hit & !direct_load & free_found;
        w2_load := (line_hit | allocate) & (!old_w2.valid | w2_done);
        first := !line_hit;
        if line_hit then
          first := old_state[old_w1.sector] = EMPTY & !(w2_write & old_w2.sector = old_w1.sector);
        end;
      end;
    end;
    w1_advance := !old_w1.valid | w2_load | direct_load;
    requeue := w2_load & line_hit & (!old_queued | drain_dequeue) & !front_requeue;

    -- the line is queued at most once
    pushes := 0;
    if allocate | requeue then pushes := pushes + 1; end;
    if front_requeue then pushes := pushes + 1; end;
    if pushes = 2 | (pushes = 1 & old_queued & !drain_dequeue) then
      error "line queued twice";
    end;

    -- a line is kept while anything may still name it
    release := old_allocated & !old_queued
      & (forall x: sector_t do old_state[x] = EMPTY endforall)
      & !(old_w1.valid & old_w1.hit)
      & !(old_head.valid & !old_head.other_line & old_allocated)
      & !(old_w2.valid | (old_w1.valid & old_w1.forward))
      & !FromBuffer(old_f2) & !FromBuffer(old_f3)
      & !old_entry.live;

    -- fill request candidate, rule 3 compare with the pending flag a cycle late
    blocked := line_pending | HoldsLine(old_f2) | HoldsLine(old_f3) | HoldsLine(old_f4) | HoldsLine(old_output)
      | (exists i: 0..BUFFER_DEPTH-1 do HoldsLine(old_buffer[i]) endexists)
      | DirectQueued();
    candidate_take := candidate & !blocked & (!fill_request | fill_ready);
    candidate_load := old_entry.live & !old_entry.requested & (!candidate | candidate_take);
    transfer := fill_request & fill_ready;

    -- fill request transfer: the slice reads the bank
    if transfer then
      for x: sector_t do
        if old_entry.wanted[x] then
          if InFlight(x) then
            error "fill request transferred with a write to its sector in flight";
          end;
          slice[x].held := true;
          slice[x].data := bank[x];
        end;
      end;
    end;

    -- l2_wr register and write buffer
    retire := false;
    if old_output.valid & bank_free then
      BankWrite(old_output);
      if old_output.kind = MERGE then
        retire := true;
        retire_sector := old_output.sector;
      end;
    end;
    if output_free then
      if count > 0 then
        output := old_buffer[0];
        for i: 0..BUFFER_DEPTH-1 do
          if i + 1 < BUFFER_DEPTH then
            write_buffer[i] := write_buffer[i+1];
          end;
        end;
        Release(write_buffer[BUFFER_DEPTH-1]);
      elsif old_f4.valid then
        output := old_f4;
      else
        Release(output);
      end;
    end;
    if encoder_take & !bypass then
      write_buffer[BufferCount()] := old_f4;
    end;

    -- encoder register, loaded from the merge register only
    if f3_move then
      f4 := old_f3;
      if join_f3 then
        Fold(f4.data, old_w2);
      end;
    elsif encoder_take then
      Release(f4);
    end;

    -- merge register, held while the encoder is blocked and folding writes while it waits
    if old_f2.valid then
      if old_f3.valid & !f3_move then
        error "merge register overwritten while held";
      end;
      f3 := old_f2;
      if join_f2 then
        Fold(f3.data, old_w2);
      end;
    elsif old_f3.valid & !f3_move then
      if join_f3 then
        Fold(f3.data, old_w2);
      end;
    else
      Release(f3);
    end;

    -- F2 from the read captured at this edge, unknown if the word is also written
    if beat_merge then
      if old_state[beat_sector] != WANTED then
        error "beat for a sector the directory does not want";
      end;
      read_data := old_data[beat_sector];
      read_valid := old_valid[beat_sector];
      if w2_write then
        read_valid := AllValid();
        if old_w2.sector = beat_sector then
          read_data := Unknown();
        end;
      end;
      f2.valid := true;
      f2.kind := MERGE;
      f2.sector := beat_sector;
      f2.data := Overlay(skid_head.data, read_data, read_valid);
      f2.timed := skid_head.timed;
      if skid_head.timed then
        f2.age := skid_head.age;
      else
        undefine f2.age;
      end;
    elsif admit_direct then
      -- no line-buffer read and no overlay
      f2.valid := true;
      f2.kind := direct_head.kind;
      if direct_head.kind = DIRECT then
        f2.sector := direct_head.sector;
        f2.data := WriteData(direct_head.index);
      else
        undefine f2.sector;
        undefine f2.data;
      end;
      f2.timed := false;
      undefine f2.age;
    elsif admit_complete then
      if old_state[complete_sector] != COMPLETE_PENDING then
        error "complete read of a sector that is not pending";
      end;
      read_data := old_data[complete_sector];
      if w2_write & old_w2.sector = complete_sector then
        read_data := Unknown();
      end;
      f2.valid := true;
      f2.kind := COMPLETE;
      f2.sector := complete_sector;
      f2.data := read_data;
      f2.timed := false;
      undefine f2.age;
    else
      Release(f2);
    end;

    -- direct queue
    if admit_direct then
      for i: 0..DIRECT_DEPTH-2 do
        direct.items[i] := direct.items[i+1];
      end;
      undefine direct.items[DIRECT_DEPTH-1];
      direct.count := direct.count - 1;
    end;
    if direct_load then
      if old_w1.other_line then
        direct.items[direct.count].kind := OTHER_LINE;
      else
        direct.items[direct.count].kind := DIRECT;
        direct.items[direct.count].sector := old_w1.sector;
        direct.items[direct.count].index := old_w1.index;
      end;
      direct.count := direct.count + 1;
    end;

    -- return skid buffer; the ready is registered and given only if at most one beat waits after the edge
    if admit_beat then
      for i: 0..SKID_DEPTH-2 do
        skid.beats[i] := skid.beats[i+1];
      end;
      undefine skid.beats[SKID_DEPTH-1];
      skid.count := skid.count - 1;
    end;
    if beat < SECTOR_COUNT then
      skid.beats[skid.count].sector := beat;
      skid.beats[skid.count].data := slice[beat].data;
      skid.beats[skid.count].timed := true;
      skid.beats[skid.count].age := 0;
      skid.count := skid.count + 1;
      undefine slice[beat];
      slice[beat].held := false;
    end;
    return_ready := skid.count <= 1;

    -- miss entry
    if request.valid then
      if old_entry.live then
        error "miss entry allocated while in use";
      end;
      entry.live := true;
      entry.wanted := request.wanted;
      for x: sector_t do
        entry.merged[x] := false;
        entry.pending[x] := false;
      end;
      entry.requested := false;
    elsif old_entry.live then
      if (forall x: sector_t do old_entry.merged[x] = old_entry.wanted[x] & !old_entry.pending[x] endforall) then
        undefine entry;
        entry.live := false;
      else
        if candidate_load then
          entry.requested := true;
        end;
        if beat_merge then
          entry.merged[beat_sector] := true;
          entry.pending[beat_sector] := true;
        end;
        if retire then
          if !old_entry.pending[retire_sector] then
            error "merged sector leaves for an entry with none outstanding";
          end;
          entry.pending[retire_sector] := false;
        end;
      end;
    elsif retire then
      error "merged sector leaves after its entry retired";
    end;
    candidate := candidate_load | (candidate & !candidate_take);
    fill_request := candidate_take | (fill_request & !transfer);

    -- drain registers
    request.valid := drain_pop & AnySet(partial);
    if request.valid then
      request.wanted := partial;
    else
      undefine request.wanted;
    end;
    if admit_complete then
      for i: 0..SECTOR_COUNT-2 do
        if i + 1 < job.count then
          job.sectors[i] := job.sectors[i+1];
        else
          undefine job.sectors[i];
        end;
      end;
      undefine job.sectors[SECTOR_COUNT-1];
      job.count := job.count - 1;
    end;
    for x: sector_t do
      if complete[x] then
        job.sectors[job.count] := x;
        job.count := job.count + 1;
      end;
    end;
    if drain_read then
      drain.state := DRAIN_READ;
      for x: sector_t do
        drain.buffered[x] := old_state[x] = BUFFERED;
      end;
      drain.field := old_valid;
      if w2_write then
        for x: sector_t do
          drain.field[x] := AllValid();
        end;
      end;
    elsif reading then
      drain.state := DRAIN_IDLE;
      undefine drain.buffered;
      undefine drain.field;
    elsif drain_ready & line_read then
      drain.state := DRAIN_LOOK;
    end;

    -- read flag: a partial write landing on a buffered sector that is not known complete
    if w2_write & !FullMask(old_w2.mask) & old_state[old_w2.sector] = BUFFERED & !old_known[old_w2.sector] then
      line_read := true;
    elsif reading then
      line_read := false;
    end;

    -- sector states
    line_pending := exists x: sector_t do old_state[x] = COMPLETE_PENDING endexists;
    for x: sector_t do
      if beat_merge & beat_sector = x then
        state[x] := EMPTY;
      elsif complete[x] then
        state[x] := COMPLETE_PENDING;
      elsif partial[x] then
        state[x] := WANTED;
      elsif w2_write & old_w2.sector = x & old_state[x] = EMPTY then
        state[x] := BUFFERED;
      elsif admit_complete & complete_sector = x then
        state[x] := EMPTY;
      end;
      known_complete[x] := state[x] = BUFFERED
        & (old_known[x] | (w2_write & old_w2.sector = x & FullMask(old_w2.mask)));
    end;

    -- line valid, age queue and free line
    if allocate then
      if !(forall x: sector_t do old_state[x] = EMPTY endforall) then
        error "line allocated with a busy sector";
      end;
      allocated := true;
    elsif release then
      allocated := false;
    end;
    if pushes > 0 then
      queued := true;
    elsif drain_dequeue then
      queued := false;
    end;
    free_found := !allocate & !old_allocated;

    -- W2 landing: data with the byte mask, valid bits through the bit mask
    if w2_write then
      if !old_allocated then
        error "write lands on a line the directory has freed";
      end;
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
    end;
    if w2_load then
      w2.valid := true;
      w2.sector := old_w1.sector;
      w2.mask := old_w1.mask;
      w2.index := old_w1.index;
      w2.first := first;
    elsif w2_done then
      undefine w2;
      w2.valid := false;
    end;

    -- W1 from the skid head with its compare; a write that allocates and stays is a hit from then on
    if w1_advance then
      if old_head.valid then
        undefine w1;
        w1.valid := true;
        w1.other_line := old_head.other_line;
        w1.hit := false;
        w1.forward := false;
        w1.entry_match := false;
        if !old_head.other_line then
          w1.sector := old_head.sector;
          w1.mask := old_head.mask;
          w1.index := old_head.index;
          w1.hit := old_allocated;
          w1.forward := w2_load;
          w1.entry_match := old_entry.live;
        end;
      else
        undefine w1;
        w1.valid := false;
      end;
    elsif allocate then
      w1.hit := true;
      w1.forward := false;
    end;

    -- skid head of the ingress
    if w1_advance | !old_head.valid then
      undefine head;
      head.valid := false;
      if offer = OTHER_OFFER then
        others := others + 1;
        head.valid := true;
        head.other_line := true;
      elsif offer > 0 then
        written := written + 1;
        s := (offer - 1) / 3;
        mask[0] := (offer - 1) % 3 != 1;
        mask[1] := (offer - 1) % 3 != 0;
        log[written].sector := s;
        log[written].mask := mask;
        head.valid := true;
        head.other_line := false;
        head.sector := s;
        head.mask := mask;
        head.index := written;
      end;
    end;

    -- fill-to-l2 bound, counted while the bank stays free
    for i: 0..SKID_DEPTH-1 do
      if i < skid.count then
        if !(beat < SECTOR_COUNT & i = skid.count - 1) then
          Age(skid.beats[i].timed, skid.beats[i].age, bank_free);
        end;
      end;
    end;
    if f2.valid & f2.kind = MERGE then Age(f2.timed, f2.age, bank_free); end;
    if f3.valid & f3.kind = MERGE then Age(f3.timed, f3.age, bank_free); end;
    if f4.valid & f4.kind = MERGE then Age(f4.timed, f4.age, bank_free); end;
    for i: 0..BUFFER_DEPTH-1 do
      if write_buffer[i].valid & write_buffer[i].kind = MERGE then
        Age(write_buffer[i].timed, write_buffer[i].age, bank_free);
      end;
    end;
    if output.valid then
      output.timed := false;
      undefine output.age;
    end;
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
  undefine head;
  head.valid := false;
  undefine w1;
  w1.valid := false;
  undefine w2;
  w2.valid := false;
  allocated := false;
  queued := false;
  line_read := false;
  free_found := false;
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
    known_complete[s] := false;
  end;
  undefine direct;
  direct.count := 0;
  undefine job;
  job.count := 0;
  undefine drain;
  drain.state := DRAIN_IDLE;
  undefine request;
  request.valid := false;
  line_pending := false;
  undefine entry;
  entry.live := false;
  candidate := false;
  fill_request := false;
  return_ready := false;
  undefine skid;
  skid.count := 0;
  Release(f2);
  Release(f3);
  Release(f4);
  for i: 0..BUFFER_DEPTH-1 do
    Release(write_buffer[i]);
  end;
  Release(output);
  resting := false;
end;

-- rule 3: nothing for a requested sector is on its way to the bank
invariant "fill sees every older write"
  fill_request ->
    forall s: sector_t do
      entry.wanted[s] -> !InFlight(s)
    endforall;

invariant "directory and miss entry agree"
  forall s: sector_t do
    (allocated & state[s] = WANTED)
      = ((entry.live & entry.wanted[s] & !entry.merged[s]) | (request.valid & request.wanted[s]))
  endforall;

invariant "a live miss entry keeps its line"
  entry.live -> allocated;

invariant "complete jobs match the directory"
  forall s: sector_t do
    InJob(s) = (allocated & state[s] = COMPLETE_PENDING)
  endforall;

invariant "a known-complete sector has every byte valid"
  forall s: sector_t do
    known_complete[s] -> (allocated & state[s] = BUFFERED & forall b: byte_t do buffer_valid[s][b] endforall)
  endforall;

invariant "drained bank holds the last write of every byte"
  Quiescent() ->
    forall s: sector_t do
      Matches(s, written, bank[s])
    endforall;
