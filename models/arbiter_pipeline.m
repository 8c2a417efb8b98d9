-- Arbiter request pipeline, cycle by cycle

const
  BURST_ROWS : 2;
  RING_ROWS : 4;
  LAST_ROW : 8;
  FIFO_ROWS : 4;
  PRE_ROWS : 1;
  POST_ROWS : 1;
  READ_LIMIT : 2;
  AW_DEPTH : 3;
  READERS : 2;

  -- Grant codes. Code 0 grants nobody, and reader i is granted with FIRST_READER + i.
  DRAIN : 1;
  FIRST_READER : 2;

  -- Rules under test. run.sh clears each in turn and expects the check to fail.
  CLEAR_WINNER : true;
  CLEAR_LOADED_REQUEST : true;
  CLEAR_DRAIN_ON_READ : true;

type
  row_t : 0..LAST_ROW;
  count_t : 0..LAST_ROW + 1;
  index_t : 0..LAST_ROW + POST_ROWS + 1;
  burst_t : 1..BURST_ROWS;
  read_t : 1..READ_LIMIT;
  math_t : -32..32;
  reader_t : 0..READERS - 1;
  grant_t : 0..FIRST_READER + READERS - 1;
  mask_t : 0..3;

  window_t : enum { WAITING, OPEN, CLOSED };

  reader_rec : record
    window : window_t;
    cut : boolean;
    next_row : index_t;
    recv_row : index_t;
    sent_row : index_t;
    oldest_row : index_t;
    reads : array [0..1] of read_t;
    reads_count : 0..2;
    read_beats : 0..READ_LIMIT;
    req_valid : boolean;
    req_row : index_t;
    req_rows : read_t;
  end;

var
  -- acquisition and the trigger entry
  rows_done : count_t;
  triggered : boolean;
  win_end : index_t;

  -- drain and its registered AW request
  aw_row : count_t;
  ack_row : count_t;
  aw_open : array [0..AW_DEPTH - 1] of burst_t;
  aw_open_count : 0..AW_DEPTH;
  pend_valid : boolean;
  pend_row : row_t;
  pend_rows : burst_t;

  -- segment readers and their registered AR requests
  reader : array [reader_t] of reader_rec;

function least(a : math_t; b : math_t) : math_t;
begin
  if a < b then return a; else return b; end;
end;

function bit(mask : mask_t; i : reader_t) : boolean;
begin
  if i = 0 then return mask % 2 = 1; else return mask / 2 = 1; end;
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

function overwritten(row : math_t) : boolean;
begin
  return aw_row > row + RING_ROWS;
end;

-- Slots of an outstanding read, from its first row to the last row requested
function read_blocks(row : math_t; rows : math_t) : boolean;
begin
  for i : reader_t do
    if reader[i].reads_count > 0
       & slots_meet(row, rows, reader[i].oldest_row, reader[i].next_row - reader[i].oldest_row) then
      return true;
    end;
  end;
  return false;
end;

function drain_rows() : math_t;
begin
  return least(rows_done, group_end(aw_row)) - aw_row;
end;

function request_size(i : reader_t) : math_t;
var size : math_t;
begin
  alias r : reader[i] do
    size := least(win_end + 1 - r.next_row, READ_LIMIT);
    size := least(size, READ_LIMIT - (r.next_row - r.sent_row));
    size := least(size, RING_ROWS - r.next_row % RING_ROWS);
    size := least(size, ack_row - r.next_row);
  end;
  return size;
end;

function at_rest() : boolean;
begin
  if aw_open_count != 0 | ack_row != rows_done | pend_valid then
    return false;
  end;
  for i : reader_t do
    alias r : reader[i] do
      if r.window = OPEN
         & !(r.next_row <= win_end & r.next_row >= rows_done
             & r.reads_count = 0 & r.sent_row = r.recv_row) then
        return false;
      end;
    end;
  end;
  return true;
end;

startstate "reset"
begin
  rows_done := 0;
  triggered := false;
  undefine win_end;
  aw_row := 0;
  ack_row := 0;
  undefine aw_open;
  aw_open_count := 0;
  pend_valid := false;
  undefine pend_row;
  undefine pend_rows;
  undefine reader;
  for i : reader_t do
    reader[i].window := WAITING;
    reader[i].cut := false;
    reader[i].reads_count := 0;
    reader[i].read_beats := 0;
    reader[i].req_valid := false;
  end;
end;

-- One clock edge. The ruleset picks the grant and the inputs of the cycle:
-- a row stored, its mark, the flush timeout, a B response, and an R beat
-- for each reader. The consumers take a row in every cycle.
ruleset grant : grant_t; row_in : boolean; mark : boolean; timeout : boolean;
        b_in : boolean; r_in : mask_t do
rule "clock"
  (grant != DRAIN | (pend_valid & aw_open_count < AW_DEPTH))
  & (grant < FIRST_READER
     | (reader[grant - FIRST_READER].req_valid & reader[grant - FIRST_READER].reads_count < 2))
  & (!row_in | (rows_done <= LAST_ROW & rows_done - aw_row < FIFO_ROWS))
  & (!mark | (row_in & !triggered))
  & (!timeout | (drain_rows() > 0 & rows_done < group_end(aw_row)))
  & (!b_in | aw_open_count > 0)
  & forall i : reader_t do
      !bit(r_in, i) | reader[i].reads_count > 0
    end
==>
var
  winner : math_t;
  want_drain : boolean;
  want_rows : math_t;
  drain_row : math_t;
  want_read : array [reader_t] of boolean;
  want_size : array [reader_t] of math_t;
  request_row : array [reader_t] of math_t;
  next_pend : boolean;
  next_req : array [reader_t] of boolean;
  send_now : array [reader_t] of boolean;
  cut_now : array [reader_t] of boolean;
  close_now : array [reader_t] of boolean;
begin
  winner := grant - FIRST_READER;

  -- check the granted address against the registers of this cycle
  if grant >= FIRST_READER then
    alias r : reader[winner] do
      if r.req_row != r.next_row then
        error "AR granted for rows already requested";
      end;
      if r.req_row + r.req_rows > ack_row then
        error "AR granted for a row not yet acknowledged";
      end;
      if overwritten(r.req_row) then
        error "AR granted for a slot already overwritten";
      end;
      if r.next_row + r.req_rows - r.sent_row > READ_LIMIT then
        error "AR granted without room in the return buffer";
      end;
    end;
  end;
  if grant = DRAIN then
    if pend_row != aw_row then
      error "AW granted for rows already written";
    end;
    if read_blocks(pend_row, pend_rows) then
      error "AW granted over an outstanding read";
    end;
  end;

  -- compute the next requests from the registers of this cycle
  drain_row := aw_row;
  want_rows := drain_rows();
  want_drain := want_rows > 0
              & (rows_done >= group_end(aw_row) | timeout)
              & !read_blocks(aw_row, want_rows);
  for i : reader_t do
    alias r : reader[i] do
      want_size[i] := 0;
      want_read[i] := false;
      request_row[i] := 0;
      if r.window = OPEN & !r.cut & r.next_row <= win_end & !overwritten(r.next_row) then
        request_row[i] := r.next_row;
        want_size[i] := request_size(i);
        want_read[i] := want_size[i] > 0;
      end;
    end;
  end;

  -- apply the clears of this cycle's grant
  next_pend := want_drain;
  for i : reader_t do
    next_req[i] := want_read[i];
  end;
  if grant = DRAIN then
    next_pend := false;
    for i : reader_t do
      alias r : reader[i] do
        if CLEAR_LOADED_REQUEST then
          if want_read[i] & slots_meet(pend_row, pend_rows, request_row[i], want_size[i]) then
            next_req[i] := false;
            cover "loaded request cleared by a drain grant" true;
          end;
        else
          if r.req_valid & slots_meet(pend_row, pend_rows, r.req_row, r.req_rows) then
            next_req[i] := false;
          end;
        end;
      end;
    end;
  end;
  if grant >= FIRST_READER then
    alias r : reader[winner] do
      if CLEAR_WINNER then
        next_req[winner] := false;
      end;
      if CLEAR_DRAIN_ON_READ & want_drain & slots_meet(drain_row, want_rows, r.req_row, r.req_rows) then
        next_pend := false;
        cover "AW request cleared by a read grant" true;
      end;
    end;
  end;

  -- decide whether each window sends a row, is cut or ends
  for i : reader_t do
    alias r : reader[i] do
      send_now[i] := r.window = OPEN & r.sent_row < r.recv_row;
      cut_now[i] := r.window = OPEN & !r.cut & r.next_row <= win_end & overwritten(r.next_row);
      close_now[i] := !cut_now[i] & r.window = OPEN & (r.cut | r.next_row > win_end)
                    & !r.req_valid & r.reads_count = 0 & r.sent_row = r.recv_row;
      if close_now[i] then
        if r.cut then
          if !overwritten(r.sent_row) then
            error "window cut with no row lost";
          end;
          cover "window cut" true;
        else
          if r.sent_row != win_end + 1 then
            error "window ended short without the cut mark";
          end;
          cover "window complete" true;
        end;
      end;
    end;
  end;
  cover "one window cut and the other complete"
    exists i : reader_t do
      close_now[i] & reader[i].cut & reader[1 - i].window = CLOSED & !reader[1 - i].cut
    end;

  -- take a B response
  if b_in then
    ack_row := ack_row + aw_open[0];
    for i : 0..AW_DEPTH - 1 do
      if i + 1 < aw_open_count then aw_open[i] := aw_open[i + 1]; else undefine aw_open[i]; end;
    end;
    aw_open_count := aw_open_count - 1;
  end;

  -- issue the granted AW
  if grant = DRAIN then
    aw_open[aw_open_count] := pend_rows;
    aw_open_count := aw_open_count + 1;
    aw_row := aw_row + pend_rows;
  end;

  for i : reader_t do
    alias r : reader[i] do

      -- retire a returned read beat
      if bit(r_in, i) then
        r.recv_row := r.recv_row + 1;
        r.read_beats := r.read_beats + 1;
        if r.read_beats = r.reads[0] then
          r.read_beats := 0;
          if r.reads_count = 2 then r.reads[0] := r.reads[1]; else undefine r.reads[0]; end;
          undefine r.reads[1];
          r.reads_count := r.reads_count - 1;
          r.oldest_row := r.recv_row;
        end;
      end;

      -- send a row on the stream
      if send_now[i] then
        r.sent_row := r.sent_row + 1;
      end;

      -- issue the granted AR
      if winner = i then
        if r.reads_count = 0 then
          r.oldest_row := r.req_row;
        end;
        r.reads[r.reads_count] := r.req_rows;
        r.reads_count := r.reads_count + 1;
        r.next_row := r.next_row + r.req_rows;
      end;

      -- cut or close the window
      if cut_now[i] then
        r.cut := true;
      end;
      if close_now[i] then
        r.window := CLOSED;
        r.cut := false;
        undefine r.next_row;
        undefine r.recv_row;
        undefine r.sent_row;
        undefine r.oldest_row;
      end;

      -- load the request register
      r.req_valid := next_req[i];
      if next_req[i] then
        r.req_row := request_row[i];
        r.req_rows := want_size[i];
      else
        undefine r.req_row;
        undefine r.req_rows;
      end;
    end;
  end;

  -- store a row, and open both windows on a marked one
  if row_in then
    if mark then
      triggered := true;
      win_end := rows_done + POST_ROWS;
      for i : reader_t do
        alias r : reader[i] do
          r.window := OPEN;
          if rows_done < PRE_ROWS then r.next_row := 0; else r.next_row := rows_done - PRE_ROWS; end;
          r.recv_row := r.next_row;
          r.sent_row := r.next_row;
          r.oldest_row := r.next_row;
        end;
      end;
    end;
    rows_done := rows_done + 1;
  end;

  -- load the drain's request register
  pend_valid := next_pend;
  if next_pend then
    pend_row := drain_row;
    pend_rows := want_rows;
  else
    undefine pend_row;
    undefine pend_rows;
  end;
end;
end;

invariant "windows close only after the trigger"
  forall i : reader_t do reader[i].window != WAITING -> triggered end;

liveness "every window ends and every row is acknowledged"
  at_rest();
