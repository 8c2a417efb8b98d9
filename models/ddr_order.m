-- DDR write and read ordering

const
  BURST_ROWS : 2;
  RING_ROWS : 4;
  LAST_ROW : 9;
  FIFO_ROWS : 4;
  PRE_ROWS : 2;
  POST_ROWS : 3;
  READ_LIMIT : 2;
  AW_DEPTH : 3;
  AR_DEPTH : 2;

  -- Rules under test. run.sh clears each in turn and expects the check to fail.
  HOLD_AW_ON_READ : true;
  CLEAR_ON_DRAIN_GRANT : true;
  READ_ONLY_ACKED : true;
  CUT_ON_OVERWRITE : true;
  FLUSH_ON_TIMEOUT : true;

type
  row_t : 0..LAST_ROW;
  count_t : 0..LAST_ROW + 1;
  index_t : 0..LAST_ROW + POST_ROWS + 1;
  data_t : -1..LAST_ROW;
  slot_t : 0..RING_ROWS - 1;
  burst_t : 1..BURST_ROWS;
  read_t : 1..READ_LIMIT;
  math_t : -32..32;

  acq_t : enum { RUNNING, IDLE, STOPPED };
  entry_t : enum { EMPTY, OPEN, CLOSED };

  write_burst : record
    row : row_t;
    rows : burst_t;
    done : 0..BURST_ROWS;
  end;

  read_burst : record
    row : row_t;
    rows : read_t;
    done : 0..READ_LIMIT;
  end;

var
  -- acquisition
  acq : acq_t;
  stop_comes : boolean;
  rows_done : count_t;

  -- trigger entry and its window
  entry : entry_t;
  win_start : row_t;
  win_end : index_t;

  -- drain
  aw_row : count_t;
  ack_row : count_t;
  aw_open : array [0..AW_DEPTH - 1] of burst_t;
  aw_open_count : 0..AW_DEPTH;

  -- segment reader
  req_valid : boolean;
  req_rows : read_t;
  next_row : index_t;
  recv_row : index_t;
  sent_row : index_t;
  oldest_row : index_t;
  reads : array [0..AR_DEPTH - 1] of read_t;
  reads_count : 0..AR_DEPTH;
  read_beats : 0..READ_LIMIT;
  cut : boolean;

  -- DDR controller
  mem : array [slot_t] of data_t;
  aw_queue : array [0..AW_DEPTH - 1] of write_burst;
  aw_count : 0..AW_DEPTH;
  ar_queue : array [0..AR_DEPTH - 1] of read_burst;
  ar_count : 0..AR_DEPTH;
  r_queue : array [0..READ_LIMIT - 1] of data_t;
  r_count : 0..READ_LIMIT;
  b_count : 0..AW_DEPTH;

function least(a : math_t; b : math_t) : math_t;
begin
  if a < b then return a; else return b; end;
end;

function group_end(row : math_t) : math_t;
begin
  return (row / BURST_ROWS + 1) * BURST_ROWS;
end;

-- Two runs of ring slots meet when either starts inside the other
function slots_meet(a : math_t; a_rows : math_t; b : math_t; b_rows : math_t) : boolean;
begin
  if a_rows <= 0 | b_rows <= 0 then
    return false;
  end;
  return (b - a + RING_ROWS * 4) % RING_ROWS < a_rows
       | (a - b + RING_ROWS * 4) % RING_ROWS < b_rows;
end;

-- An AW for the same slot one lap later has been issued
function overwritten(row : math_t) : boolean;
begin
  return aw_row > row + RING_ROWS;
end;

-- The row can never be read again
function lost(row : math_t) : boolean;
begin
  return (CUT_ON_OVERWRITE & overwritten(row)) | (acq = STOPPED & row >= rows_done);
end;

function request_size() : math_t;
var size : math_t;
begin
  size := least(win_end + 1 - next_row, READ_LIMIT);
  size := least(size, READ_LIMIT - (next_row - sent_row));
  size := least(size, RING_ROWS - next_row % RING_ROWS);
  if READ_ONLY_ACKED then
    size := least(size, ack_row - next_row);
  else
    size := least(size, rows_done - next_row);
  end;
  return size;
end;

function drain_rows() : math_t;
begin
  return least(rows_done, group_end(aw_row)) - aw_row;
end;

-- Nothing left to do but wait for rows that never come
function at_rest() : boolean;
begin
  return acq != RUNNING
       & aw_count = 0 & b_count = 0 & ar_count = 0 & r_count = 0
       & ack_row = rows_done
       & (entry != OPEN
          | (acq = IDLE & next_row <= win_end & next_row >= rows_done
             & reads_count = 0 & sent_row = recv_row));
end;

ruleset stops : boolean do
  startstate "reset"
  begin
    acq := RUNNING;
    stop_comes := stops;
    rows_done := 0;
    entry := EMPTY;
    undefine win_start;
    undefine win_end;
    aw_row := 0;
    ack_row := 0;
    undefine aw_open;
    aw_open_count := 0;
    req_valid := false;
    undefine req_rows;
    undefine next_row;
    undefine recv_row;
    undefine sent_row;
    undefine oldest_row;
    undefine reads;
    reads_count := 0;
    read_beats := 0;
    cut := false;
    for s : slot_t do mem[s] := -1; end;
    undefine aw_queue;
    aw_count := 0;
    undefine ar_queue;
    ar_count := 0;
    undefine r_queue;
    r_count := 0;
    b_count := 0;
  end;
end;

-- Acquisition

ruleset mark : boolean do
  rule "row stored"
    acq = RUNNING & rows_done <= LAST_ROW & rows_done - aw_row < FIFO_ROWS
    & (!mark | entry = EMPTY)
  ==>
  begin
    if mark then
      entry := OPEN;
      if rows_done < PRE_ROWS then
        win_start := 0;
        cover "window start clamped to row 0" true;
      else
        win_start := rows_done - PRE_ROWS;
      end;
      win_end := rows_done + POST_ROWS;
      next_row := win_start;
      recv_row := win_start;
      sent_row := win_start;
      oldest_row := win_start;
    end;
    rows_done := rows_done + 1;
  end;
end;

rule "lanes go idle"
  acq = RUNNING
==>
begin
  acq := IDLE;
end;

rule "stop"
  stop_comes & acq != STOPPED
==>
begin
  acq := STOPPED;
end;

-- Drain

rule "drain AW granted"
  drain_rows() > 0 & aw_open_count < AW_DEPTH & aw_count < AW_DEPTH
  & (rows_done >= group_end(aw_row) | FLUSH_ON_TIMEOUT | acq = STOPPED)
  & !(HOLD_AW_ON_READ & reads_count > 0
      & slots_meet(aw_row, drain_rows(), oldest_row, next_row - oldest_row))
==>
var rows : math_t;
begin
  rows := drain_rows();

  -- cancel a request that this write makes stale
  if CLEAR_ON_DRAIN_GRANT & req_valid & slots_meet(aw_row, rows, next_row, req_rows) then
    req_valid := false;
    undefine req_rows;
    cover "request cancelled by a drain grant" true;
  end;
  cover "partial burst before a stop" rows < BURST_ROWS & acq != STOPPED;

  aw_queue[aw_count].row := aw_row;
  aw_queue[aw_count].rows := rows;
  aw_queue[aw_count].done := 0;
  aw_count := aw_count + 1;
  aw_open[aw_open_count] := rows;
  aw_open_count := aw_open_count + 1;
  aw_row := aw_row + rows;
end;

rule "drain takes B"
  b_count > 0
==>
begin
  if aw_open_count = 0 then
    error "B response with no write outstanding";
  end;
  ack_row := ack_row + aw_open[0];
  for i : 0..AW_DEPTH - 1 do
    if i + 1 < aw_open_count then aw_open[i] := aw_open[i + 1]; else undefine aw_open[i]; end;
  end;
  aw_open_count := aw_open_count - 1;
  b_count := b_count - 1;
end;

-- Segment reader

rule "reader computes request"
  entry = OPEN & !cut & !req_valid & next_row <= win_end
  & (lost(next_row) | request_size() > 0)
==>
begin
  if lost(next_row) then
    cut := true;
    cover "row overwritten before its own acknowledgement" next_row >= ack_row & acq != STOPPED;
  else
    req_valid := true;
    req_rows := request_size();
  end;
end;

rule "reader AR granted"
  req_valid & ar_count < AR_DEPTH & reads_count < AR_DEPTH
==>
begin
  if next_row + req_rows > ack_row then
    error "read of a row not yet acknowledged";
  end;
  if reads_count = 0 then
    oldest_row := next_row;
  end;
  ar_queue[ar_count].row := next_row;
  ar_queue[ar_count].rows := req_rows;
  ar_queue[ar_count].done := 0;
  ar_count := ar_count + 1;
  reads[reads_count] := req_rows;
  reads_count := reads_count + 1;
  next_row := next_row + req_rows;
  req_valid := false;
  undefine req_rows;
end;

rule "reader takes R beat"
  r_count > 0
==>
begin
  if entry != OPEN | reads_count = 0 then
    error "R beat with no read outstanding";
  end;
  if r_queue[0] != recv_row then
    error "R data is not the row requested";
  end;
  for i : 0..READ_LIMIT - 1 do
    if i + 1 < r_count then r_queue[i] := r_queue[i + 1]; else undefine r_queue[i]; end;
  end;
  r_count := r_count - 1;
  recv_row := recv_row + 1;
  read_beats := read_beats + 1;

  -- release the slots on the last beat
  if read_beats = reads[0] then
    read_beats := 0;
    for i : 0..AR_DEPTH - 1 do
      if i + 1 < reads_count then reads[i] := reads[i + 1]; else undefine reads[i]; end;
    end;
    reads_count := reads_count - 1;
    oldest_row := recv_row;
  end;
end;

rule "reader sends row"
  entry = OPEN & sent_row < recv_row
==>
begin
  sent_row := sent_row + 1;
end;

rule "reader ends window"
  entry = OPEN & !req_valid & reads_count = 0 & sent_row = recv_row
  & (cut | next_row > win_end)
==>
begin
  if cut then
    if sent_row > win_end | !lost(sent_row) then
      error "window cut with no row lost";
    end;
    cover "window cut by an overwrite" overwritten(sent_row);
    cover "window cut at a stop" acq = STOPPED & sent_row >= rows_done;
    cover "window cut before its first row" sent_row = win_start;
  else
    cover "window complete" true;
    if sent_row != win_end + 1 then
      error "window ended short without the cut mark";
    end;
  end;
  entry := CLOSED;
  undefine win_start;
  undefine win_end;
  undefine next_row;
  undefine recv_row;
  undefine sent_row;
  undefine oldest_row;
  cut := false;
end;

-- DDR controller

rule "controller reads a beat"
  ar_count > 0 & r_count < READ_LIMIT
==>
var row : math_t;
begin
  row := ar_queue[0].row + ar_queue[0].done;
  r_queue[r_count] := mem[row % RING_ROWS];
  r_count := r_count + 1;
  ar_queue[0].done := ar_queue[0].done + 1;
  if ar_queue[0].done = ar_queue[0].rows then
    for i : 0..AR_DEPTH - 1 do
      if i + 1 < ar_count then ar_queue[i] := ar_queue[i + 1]; else undefine ar_queue[i]; end;
    end;
    ar_count := ar_count - 1;
  end;
end;

rule "controller writes a beat"
  aw_count > 0
==>
var row : math_t;
begin
  row := aw_queue[0].row + aw_queue[0].done;
  mem[row % RING_ROWS] := row;
  aw_queue[0].done := aw_queue[0].done + 1;
  if aw_queue[0].done = aw_queue[0].rows then
    for i : 0..AW_DEPTH - 1 do
      if i + 1 < aw_count then aw_queue[i] := aw_queue[i + 1]; else undefine aw_queue[i]; end;
    end;
    aw_count := aw_count - 1;
    b_count := b_count + 1;
  end;
end;

-- End of the run

rule "rest"
  at_rest()
==>
begin
end;

cover "AW held by an outstanding read"
  reads_count > 0 & drain_rows() > 0
  & slots_meet(aw_row, drain_rows(), oldest_row, next_row - oldest_row);

cover "read and write queued together"
  ar_count > 0 & aw_count > 0;

cover "window waits for rows that never come"
  at_rest() & entry = OPEN;

invariant "request is for the next row"
  req_valid -> (entry = OPEN & next_row + req_rows <= win_end + 1);

invariant "reader holds at most its buffer"
  entry = OPEN -> next_row - sent_row <= READ_LIMIT;

liveness "every window ends and every row is acknowledged"
  at_rest();
