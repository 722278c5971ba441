const
  LINE_COUNT: 2;
  SLOT_COUNT: 2;
  ENTRY_COUNT: 2;
  SECTOR_COUNT: 2;
  BYTE_COUNT: 2;
  QUEUE_DEPTH: 4;
  DIRECT_DEPTH: 2;
  SKID_DEPTH: 2;
  WRITE_LIMIT: 4;

type
  line_t: scalarset(LINE_COUNT);
  slot_t: scalarset(SLOT_COUNT);
  entry_t: scalarset(ENTRY_COUNT);
  sector_t: 0..SECTOR_COUNT-1;
  byte_t: 0..BYTE_COUNT-1;
  port_t: 0..1;
  count_t: 0..WRITE_LIMIT;
  write_index_t: 1..WRITE_LIMIT;

  -- a byte holds the index of the write that last wrote it, 0 for the bank's reset contents
  bytes_t: array [byte_t] of count_t;
  mask_t: array [byte_t] of boolean;

  sector_state_t: enum { EMPTY, BUFFERED, WANTED, COMPLETE_PENDING };
  kind_t: enum { DIRECT, COMPLETE, MERGE };

  write_t: record
    line: line_t;
    sector: sector_t;
    mask: mask_t;
  end;

  directory_line_t: record
    valid: boolean;
    tag: line_t;
    state: array [sector_t] of sector_state_t;
    data: array [sector_t] of bytes_t;
    byte_valid: array [sector_t] of mask_t;
  end;

  miss_entry_t: record
    live: boolean;
    line: line_t;
    slot: slot_t;
    wanted: array [sector_t] of boolean;
    merged: array [sector_t] of boolean;
    requested: boolean;
    sent: boolean;
    pending: 0..QUEUE_DEPTH;
  end;

  beat_t: record
    entry: entry_t;
    sector: sector_t;
    data: bytes_t;
  end;

  skid_t: record
    count: 0..SKID_DEPTH;
    beats: array [0..SKID_DEPTH-1] of beat_t;
  end;

  -- a direct write keeps only its index, because its bytes all carry it
  direct_write_t: record
    line: line_t;
    sector: sector_t;
    index: write_index_t;
  end;

  bank_write_t: record
    kind: kind_t;
    line: line_t;
    sector: sector_t;
    data: bytes_t;
    entry: entry_t;
  end;

var
  written: count_t;
  log: array [write_index_t] of write_t;
  directory: array [slot_t] of directory_line_t;
  entries: array [entry_t] of miss_entry_t;
  fill_request: record
    valid: boolean;
    entry: entry_t;
  end;
  slice: array [entry_t] of array [sector_t] of record
    held: boolean;
    data: bytes_t;
  end;
  ports: array [port_t] of skid_t;
  direct: record
    count: 0..DIRECT_DEPTH;
    items: array [0..DIRECT_DEPTH-1] of direct_write_t;
  end;
  queue: record
    count: 0..QUEUE_DEPTH;
    items: array [0..QUEUE_DEPTH-1] of bank_write_t;
  end;
  bank: array [line_t] of array [sector_t] of bytes_t;
  order: array [line_t] of array [sector_t] of count_t;
  resting: boolean;

-- reference contents

function Expected(line: line_t; sector: sector_t; upto: count_t; b: byte_t): count_t;
var
  result: count_t;
begin
  result := 0;
  for i: write_index_t do
    if i <= upto then
      if log[i].line = line & log[i].sector = sector & log[i].mask[b] then
        result := i;
      end;
    end;
  end;
  return result;
end;

function Matches(line: line_t; sector: sector_t; upto: count_t; data: bytes_t): boolean;
begin
  return forall b: byte_t do data[b] = Expected(line, sector, upto, b) endforall;
end;

function FullMask(mask: mask_t): boolean;
begin
  for b: byte_t do
    if !mask[b] then
      return false;
    end;
  end;
  return true;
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

-- structure queries

function SlotOf(line: line_t): slot_t;
begin
  for slot: slot_t do
    if directory[slot].valid then
      if directory[slot].tag = line then
        return slot;
      end;
    end;
  end;
  error "SlotOf called for a line that is not buffered";
end;

function Buffered(line: line_t): boolean;
begin
  return exists slot: slot_t do
    directory[slot].valid & directory[slot].tag = line
  endexists;
end;

function LiveEntryFor(line: line_t): boolean;
begin
  return exists e: entry_t do
    entries[e].live & entries[e].line = line
  endexists;
end;

function InQueue(line: line_t): boolean;
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue.count then
      if queue.items[i].line = line then
        return true;
      end;
    end;
  end;
  return false;
end;

function InQueueSector(line: line_t; sector: sector_t): boolean;
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue.count then
      if queue.items[i].line = line & queue.items[i].sector = sector then
        return true;
      end;
    end;
  end;
  return false;
end;

function InDirectQueue(line: line_t): boolean;
begin
  return exists i: 0..DIRECT_DEPTH-1 do
    i < direct.count & direct.items[i].line = line
  endexists;
end;

function InDirectQueueSector(line: line_t; sector: sector_t): boolean;
begin
  return exists i: 0..DIRECT_DEPTH-1 do
    i < direct.count & direct.items[i].line = line & direct.items[i].sector = sector
  endexists;
end;

function LinePending(line: line_t): boolean;
begin
  return exists slot: slot_t do
    directory[slot].valid & directory[slot].tag = line
    & (exists s: sector_t do directory[slot].state[s] = COMPLETE_PENDING endexists)
  endexists;
end;

function Quiescent(): boolean;
begin
  return queue.count = 0
    & direct.count = 0
    & !fill_request.valid
    & ports[0].count = 0
    & ports[1].count = 0
    & (forall slot: slot_t do !directory[slot].valid endforall)
    & (forall e: entry_t do !entries[e].live endforall);
end;

-- updates

procedure Push(kind: kind_t; line: line_t; sector: sector_t; data: bytes_t);
begin
  assert queue.count < QUEUE_DEPTH "push into a full write buffer";
  queue.items[queue.count].kind := kind;
  queue.items[queue.count].line := line;
  queue.items[queue.count].sector := sector;
  queue.items[queue.count].data := data;
  undefine queue.items[queue.count].entry;
  queue.count := queue.count + 1;
end;

-- a line is kept while a miss entry of it is live
procedure FreeIfIdle(slot: slot_t);
begin
  if (forall s: sector_t do directory[slot].state[s] = EMPTY endforall)
     & !(exists e: entry_t do entries[e].live & entries[e].slot = slot endexists) then
    undefine directory[slot];
    directory[slot].valid := false;
  end;
end;

procedure Retire(e: entry_t);
var
  slot: slot_t;
begin
  slot := entries[e].slot;
  undefine entries[e];
  entries[e].live := false;
  for s: sector_t do
    undefine slice[e][s];
    slice[e][s].held := false;
  end;
  if directory[slot].valid then
    FreeIfIdle(slot);
  end;
end;

procedure CheckBankWrite(line: line_t; sector: sector_t; data: bytes_t);
var
  found: boolean;
begin
  -- data: reset contents overlaid with writes 1..k to the sector
  found := false;
  for k: count_t do
    if k <= written & !found then
      if Matches(line, sector, k, data) then
        found := true;
      end;
    end;
  end;
  assert found "bank write is not the sector overlaid with a prefix of its writes";

  -- order: k never falls from one bank write of the sector to the next
  found := false;
  for k: count_t do
    if k >= order[line][sector] & k <= written & !found then
      if Matches(line, sector, k, data) then
        found := true;
        order[line][sector] := k;
      end;
    end;
  end;
  assert found "writes to one sector reached the bank out of order";
end;

-- ingress: tag compare, directory update and line buffer write

ruleset line: line_t; sector: sector_t; mask_code: 1..3 do
  rule "xbar write"
    written < WRITE_LIMIT
  ==>
  var
    mask: mask_t;
    index: write_index_t;
    data: bytes_t;
    slot: slot_t;
    placed: boolean;
  begin
    mask[0] := mask_code = 1 | mask_code = 3;
    mask[1] := mask_code >= 2;
    index := written + 1;
    for b: byte_t do
      data[b] := index;
    end;
    placed := false;

    -- a full write that finds the direct queue full is buffered like any other
    if FullMask(mask) & !Buffered(line) & !LiveEntryFor(line) & direct.count < DIRECT_DEPTH then
      direct.items[direct.count].line := line;
      direct.items[direct.count].sector := sector;
      direct.items[direct.count].index := index;
      direct.count := direct.count + 1;
      placed := true;
    else
      if !Buffered(line) then
        for free: slot_t do
          if !placed & !directory[free].valid then
            directory[free].valid := true;
            directory[free].tag := line;
            for s: sector_t do
              directory[free].state[s] := EMPTY;
            end;
            placed := true;
          end;
        end;
      else
        placed := true;
      end;

      if placed then
        slot := SlotOf(line);
        switch directory[slot].state[sector]
        case EMPTY:
          directory[slot].state[sector] := BUFFERED;
          directory[slot].byte_valid[sector] := mask;
          undefine directory[slot].data[sector];
        case BUFFERED, WANTED, COMPLETE_PENDING:
          for b: byte_t do
            if mask[b] then
              directory[slot].byte_valid[sector][b] := true;
            end;
          end;
        endswitch;
        for b: byte_t do
          if mask[b] then
            directory[slot].data[sector][b] := index;
          end;
        end;
      end;
    end;

    -- a write that finds no room stalls in W1 and is offered again later
    if placed then
      written := index;
      log[index].line := line;
      log[index].sector := sector;
      log[index].mask := mask;
    end;
  end;
end;

-- drain: complete sectors and one miss entry for the partial ones
-- a drain takes a free entry even when it needs none
-- at most four complete sectors can wait here, so the 16-line job queue never fills and no drain waits for it

ruleset slot: slot_t; e: entry_t do
  rule "drain"
    directory[slot].valid
    & (exists s: sector_t do directory[slot].state[s] = BUFFERED endexists)
    & (forall s: sector_t do directory[slot].state[s] != WANTED endforall)
    & !(exists other: entry_t do entries[other].live & entries[other].slot = slot endexists)
    & !entries[e].live
  ==>
  var
    partial: boolean;
  begin
    partial := false;
    for s: sector_t do
      if directory[slot].state[s] = BUFFERED then
        if FullMask(directory[slot].byte_valid[s]) then
          directory[slot].state[s] := COMPLETE_PENDING;
        else
          directory[slot].state[s] := WANTED;
          partial := true;
        end;
      end;
    end;

    if partial then
      entries[e].live := true;
      entries[e].line := directory[slot].tag;
      entries[e].slot := slot;
      for s: sector_t do
        entries[e].wanted[s] := directory[slot].state[s] = WANTED;
        entries[e].merged[s] := false;
      end;
      entries[e].requested := false;
      entries[e].sent := false;
      entries[e].pending := 0;
    end;
  end;
end;

-- F1 items without a beat, in any order: the direct queue head and a complete sector
-- a complete sector waits while a direct write to its line is queued, because that write is older

rule "direct write enters fill path"
  direct.count > 0
  & queue.count < QUEUE_DEPTH
==>
var
  item: direct_write_t;
  data: bytes_t;
begin
  item := direct.items[0];
  for i: 0..DIRECT_DEPTH-2 do
    direct.items[i] := direct.items[i+1];
  end;
  undefine direct.items[DIRECT_DEPTH-1];
  direct.count := direct.count - 1;
  for b: byte_t do
    data[b] := item.index;
  end;
  Push(DIRECT, item.line, item.sector, data);
end;

ruleset slot: slot_t; sector: sector_t do
  rule "complete read"
    directory[slot].valid
    & directory[slot].state[sector] = COMPLETE_PENDING
    & !InDirectQueue(directory[slot].tag)
    & queue.count < QUEUE_DEPTH
  ==>
  begin
    if LiveEntryFor(directory[slot].tag) then
      if exists e: entry_t do
           entries[e].live & entries[e].line = directory[slot].tag
           & entries[e].wanted[sector] & !entries[e].merged[sector]
         endexists then
        error "complete sector sent while a live miss entry wants it";
      end;
    end;
    Push(COMPLETE, directory[slot].tag, sector, directory[slot].data[sector]);
    directory[slot].state[sector] := EMPTY;
    undefine directory[slot].data[sector];
    undefine directory[slot].byte_valid[sector];
    FreeIfIdle(slot);
  end;
end;

-- fill request register load; rule 2 rests on the drain alone, and the rule 3 compare covers the
-- complete sectors of the line not yet read, the direct queue and the queue

ruleset e: entry_t do
  rule "fill request load"
    entries[e].live
    & !entries[e].requested
    & !fill_request.valid
    & !InQueue(entries[e].line)
    & !InDirectQueue(entries[e].line)
    & !LinePending(entries[e].line)
  ==>
  begin
    entries[e].requested := true;
    fill_request.valid := true;
    fill_request.entry := e;
  end;
end;

-- slice takes the request and reads the bank

rule "fill request transfer"
  fill_request.valid
==>
var
  e: entry_t;
begin
  e := fill_request.entry;
  if !entries[e].live | !entries[e].requested | entries[e].sent then
    error "fill request for an entry that did not ask for one";
  end;
  for s: sector_t do
    if entries[e].wanted[s] then
      if slice[e][s].held then
        error "sector requested twice";
      end;
      slice[e][s].held := true;
      slice[e][s].data := bank[entries[e].line][s];
    end;
  end;
  entries[e].sent := true;
  undefine fill_request;
  fill_request.valid := false;
end;

-- slice returns each sector once, on either port

ruleset e: entry_t; sector: sector_t; port: port_t do
  rule "slice returns beat"
    slice[e][sector].held
    & ports[port].count < SKID_DEPTH
  ==>
  begin
    ports[port].beats[ports[port].count].entry := e;
    ports[port].beats[ports[port].count].sector := sector;
    ports[port].beats[ports[port].count].data := slice[e][sector].data;
    ports[port].count := ports[port].count + 1;
    undefine slice[e][sector];
    slice[e][sector].held := false;
  end;
end;

-- fill path: F1 check and read, F2 overlay, merge register to the encoder

ruleset port: port_t do
  rule "beat enters fill path"
    ports[port].count > 0
    & queue.count < QUEUE_DEPTH
  ==>
  var
    beat: beat_t;
    slot: slot_t;
    line: line_t;
  begin
    beat := ports[port].beats[0];
    for i: 0..SKID_DEPTH-2 do
      ports[port].beats[i] := ports[port].beats[i+1];
    end;
    undefine ports[port].beats[SKID_DEPTH-1];
    ports[port].count := ports[port].count - 1;

    -- stale beats are dropped without a read
    if entries[beat.entry].live then
      if entries[beat.entry].wanted[beat.sector] & !entries[beat.entry].merged[beat.sector] then
        slot := entries[beat.entry].slot;
        line := entries[beat.entry].line;
        if !directory[slot].valid then
          error "beat for a line the directory has freed";
        end;
        if directory[slot].tag != line | directory[slot].state[beat.sector] != WANTED then
          error "beat for a sector the directory does not want";
        end;

        Push(MERGE, line, beat.sector,
             Overlay(beat.data, directory[slot].data[beat.sector], directory[slot].byte_valid[beat.sector]));
        queue.items[queue.count-1].entry := beat.entry;
        entries[beat.entry].merged[beat.sector] := true;
        entries[beat.entry].pending := entries[beat.entry].pending + 1;
        directory[slot].state[beat.sector] := EMPTY;
        undefine directory[slot].data[beat.sector];
        undefine directory[slot].byte_valid[beat.sector];
        FreeIfIdle(slot);
      end;
    end;
  end;
end;

-- l2_wr transfer

rule "bank write"
  queue.count > 0
==>
var
  item: bank_write_t;
begin
  item := queue.items[0];
  for i: 0..QUEUE_DEPTH-2 do
    queue.items[i] := queue.items[i+1];
  end;
  undefine queue.items[QUEUE_DEPTH-1];
  queue.count := queue.count - 1;

  CheckBankWrite(item.line, item.sector, item.data);
  bank[item.line][item.sector] := item.data;

  if item.kind = MERGE then
    if !entries[item.entry].live | entries[item.entry].pending = 0 then
      error "merged sector for an entry with none outstanding";
    end;
    entries[item.entry].pending := entries[item.entry].pending - 1;
    if entries[item.entry].pending = 0
       & (forall s: sector_t do entries[item.entry].wanted[s] -> entries[item.entry].merged[s] endforall) then
      Retire(item.entry);
    end;
  end;
end;

-- end of test: keeps the drained final state from reading as a deadlock

rule "rest"
  written = WRITE_LIMIT & Quiescent()
==>
begin
  resting := !resting;
end;

startstate "reset"
begin
  written := 0;
  undefine log;
  for slot: slot_t do
    undefine directory[slot];
    directory[slot].valid := false;
  end;
  for e: entry_t do
    undefine entries[e];
    entries[e].live := false;
    for s: sector_t do
      undefine slice[e][s];
      slice[e][s].held := false;
    end;
  end;
  undefine fill_request;
  fill_request.valid := false;
  for port: port_t do
    undefine ports[port];
    ports[port].count := 0;
  end;
  undefine direct;
  direct.count := 0;
  undefine queue;
  queue.count := 0;
  for line: line_t do
    for s: sector_t do
      for b: byte_t do
        bank[line][s][b] := 0;
      end;
      order[line][s] := 0;
    end;
  end;
  resting := false;
end;

-- rule 2 rests on the line's own entries, because the line stays while one is live
invariant "a live miss entry keeps its line"
  forall e: entry_t do
    entries[e].live ->
      (directory[entries[e].slot].valid & directory[entries[e].slot].tag = entries[e].line)
  endforall;

invariant "one live miss entry per line"
  forall a: entry_t do
    forall b: entry_t do
      (a != b & entries[a].live & entries[b].live) -> entries[a].line != entries[b].line
    endforall
  endforall;

-- rule 3: nothing for a requested sector is on its way to the bank
invariant "fill sees every older write"
  forall e: entry_t do
    (entries[e].live & entries[e].requested) ->
      forall s: sector_t do
        (entries[e].wanted[s] & !entries[e].merged[s])
          -> !(InQueueSector(entries[e].line, s) | InDirectQueueSector(entries[e].line, s))
      endforall
  endforall;

invariant "directory and miss table agree"
  forall e: entry_t do
    entries[e].live ->
      forall s: sector_t do
        (entries[e].wanted[s] & !entries[e].merged[s]) ->
          (directory[entries[e].slot].valid
           & directory[entries[e].slot].tag = entries[e].line
           & directory[entries[e].slot].state[s] = WANTED)
      endforall
  endforall
  &
  forall slot: slot_t do
    directory[slot].valid ->
      forall s: sector_t do
        directory[slot].state[s] = WANTED ->
          exists e: entry_t do
            entries[e].live & entries[e].slot = slot & entries[e].line = directory[slot].tag
            & entries[e].wanted[s] & !entries[e].merged[s]
          endexists
      endforall
  endforall;

invariant "drained bank holds the last write of every byte"
  Quiescent() ->
    forall line: line_t do
      forall s: sector_t do
        Matches(line, s, written, bank[line][s])
      endforall
    endforall;

liveness "every write drains"
  written = WRITE_LIMIT & Quiescent();
