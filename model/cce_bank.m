-- One directory bank from its queue to the result register, one rule per clock
-- edge. Each copy of an entry (SRAM row, read data, result, write-back) is
-- abstracted to one bit that says whether it still holds the row's latest
-- update. An update clears the bit in every other copy of its row.
--
-- Left out: the crossbar (a flit may offer zero to three messages to this
-- bank per cycle, and a queue without room holds the crossbar), two of the
-- six queue entries (a queue of six runs past five minutes, and the depth
-- does not change which reads can miss a write), the transition rules
-- themselves, the reset sweep, and the other banks (they share nothing with
-- this one).

const
  ROWS: 2;
  QUEUE: 4;

  -- the write-back edge as built, and the number of results the forward reads
  WRITE_AT_E8: false;
  FORWARD_DEPTH: 2;

type
  row_t: 0..ROWS-1;
  count_t: 0..QUEUE;
  gap_t: 0..5;

  message_t: record
    row: row_t;
    update: boolean;
  end;

  stage_t: record
    valid: boolean;
    message: message_t;
    unknown: boolean;
    current: boolean;
  end;

  result_t: record
    valid: boolean;
    row: row_t;
    current: boolean;
  end;

var
  queue: array [0..QUEUE-1] of message_t;
  queued: count_t;
  e5: stage_t;
  e6: stage_t;
  results: array [0..2] of result_t;
  write_back: record
    valid: boolean;
    row: row_t;
    current: boolean;
  end;
  sram: array [row_t] of boolean;

  -- ghost state
  since: array [row_t] of gap_t;
  last_gap: gap_t;
  last_forward: boolean;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.message;
  undefine s.unknown;
  undefine s.current;
end;

procedure retire_copies(row: row_t);
begin
  sram[row] := false;
  if e5.valid & !e5.unknown & e5.message.row = row then
    e5.current := false;
  end;
  if e6.valid & !e6.unknown & e6.message.row = row then
    e6.current := false;
  end;
  for i: 0..2 do
    if results[i].valid & results[i].row = row then
      results[i].current := false;
    end;
  end;
  if write_back.valid & write_back.row = row then
    write_back.current := false;
  end;
end;

procedure push(row: row_t; update: boolean);
begin
  queue[queued].row := row;
  queue[queued].update := update;
  queued := queued + 1;
end;

procedure clock(arrivals: 0..3; row0: row_t; update0: boolean; row1: row_t; update1: boolean;
                row2: row_t; update2: boolean);
var found: boolean;
var old: boolean;
var result: result_t;
var write_valid: boolean;
var write_row: row_t;
var write_data: boolean;
var head: message_t;
begin
  -- E7: forward, check and result
  undefine result;
  result.valid := false;
  last_gap := 0;
  undefine last_forward;
  if e6.valid then
    found := false;
    last_forward := false;
    for i: 0..2 do
      if !found & i < FORWARD_DEPTH & results[i].valid then
        if results[i].row = e6.message.row then
          found := true;
          old := results[i].current;
          last_forward := true;
        end;
      end;
    end;
    if !found then
      assert !e6.unknown "read of a row written on the same edge, not forwarded";
      old := e6.current;
    end;
    assert old "stale directory entry at the check";

    result.valid := true;
    result.row := e6.message.row;
    if e6.message.update then
      retire_copies(e6.message.row);
    end;
    result.current := true;

    last_gap := since[e6.message.row];
  end;

  -- SRAM write port
  write_valid := false;
  undefine write_row;
  undefine write_data;
  if WRITE_AT_E8 then
    if write_back.valid then
      write_valid := true;
      write_row := write_back.row;
      write_data := write_back.current;
    end;
    write_back.valid := result.valid & e6.message.update;
    if write_back.valid then
      write_back.row := result.row;
      write_back.current := result.current;
    else
      undefine write_back.row;
      undefine write_back.current;
    end;
  elsif result.valid & e6.message.update then
    write_valid := true;
    write_row := result.row;
    write_data := result.current;
  end;

  -- E6 registers the read data of E5
  e6 := e5;

  -- E5 reads the queue head
  clear_stage(e5);
  if queued > 0 then
    head := queue[0];
    for i: 0..QUEUE-2 do
      if i + 1 < queued then
        queue[i] := queue[i + 1];
      end;
    end;
    queued := queued - 1;
    undefine queue[queued];
    e5.valid := true;
    e5.message := head;
    e5.unknown := write_valid & write_row = head.row;
    if e5.unknown then
      undefine e5.current;
    else
      e5.current := sram[head.row];
    end;
  end;

  if write_valid then
    sram[write_row] := write_data;
  end;

  -- result registers
  results[2] := results[1];
  results[1] := results[0];
  results[0] := result;
  if !results[0].valid then
    undefine results[0].row;
    undefine results[0].current;
  end;

  -- crossbar writes up to three messages into the queue
  if arrivals >= 1 then
    push(row0, update0);
  end;
  if arrivals >= 2 then
    push(row1, update1);
  end;
  if arrivals = 3 then
    push(row2, update2);
  end;

  -- ghost: cycles since each row's last result
  for r: row_t do
    if result.valid & result.row = r then
      since[r] := 1;
    elsif since[r] > 0 & since[r] < 5 then
      since[r] := since[r] + 1;
    end;
  end;
end;

startstate
begin
  undefine queue;
  queued := 0;
  clear_stage(e5);
  clear_stage(e6);
  for i: 0..2 do
    results[i].valid := false;
    undefine results[i].row;
    undefine results[i].current;
  end;
  write_back.valid := false;
  undefine write_back.row;
  undefine write_back.current;
  for r: row_t do
    sram[r] := true;
    since[r] := 0;
  end;
  last_gap := 0;
  undefine last_forward;
end;

-- The crossbar counts the entry that leaves the queue on the same edge, which
-- never stalls, so a full queue still takes one message.
ruleset arrivals: 0..3; row0: row_t; update0: boolean; row1: row_t; update1: boolean;
        row2: row_t; update2: boolean do
  rule "clock edge"
    queued - (queued > 0 ? 1 : 0) + arrivals <= QUEUE
    & (arrivals >= 1 | (row0 = 0 & !update0))
    & (arrivals >= 2 | (row1 = 0 & !update1))
    & (arrivals = 3 | (row2 = 0 & !update2))
  ==>
  begin
    clock(arrivals, row0, update0, row1, update1, row2, update2);
  end;
end;

-- one row checked again 1 to 4 cycles after its previous result
cover "same row at a gap of 1 cycle" last_gap = 1;
cover "same row at a gap of 2 cycles" last_gap = 2;
cover "same row at a gap of 3 cycles" last_gap = 3;
cover "same row at a gap of 4 cycles" last_gap = 4;
cover "entry taken from the forward" last_gap > 0 & last_forward;
cover "full queue" queued = QUEUE;
