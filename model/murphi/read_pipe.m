-- ----------------------------------------------------------------------------
-- read_pipe.m: bank read pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- Two slices and two banks are the smallest size at which reads collide. The
-- credit loop, the credits and the queue depth are the design's. The six
-- registers from E4 to E9 never stall and feed nothing back, so they are held
-- as RETURNSTAGES registers. Design values are given on the right.
const
  SLICES       : 2;                  -- 4
  BANKS        : 2;                  -- 8
  CREDITS      : 8;                  -- 8
  QUEUE        : 8;                  -- 8
  WRITEQUEUE   : 2;                  -- 8
  RETURNSTAGES : 1;                  -- 6, E4 to E9
  LABELLED     : RETURNSTAGES + 2;

  -- request codes beside the bank numbers
  ZERO         : BANKS;
  NONE         : BANKS + 1;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  slice_t  : 0..SLICES - 1;
  bank_t   : 0..BANKS - 1;
  target_t : 0..BANKS + 1;
  label_t  : 0..BANKS;
  beat_t   : 0..BANKS;
  credit_t : 0..CREDITS;

  expect_t : record
    entry : array [0..LABELLED - 1] of label_t;
    count : 0..LABELLED;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

-- A request's bank is looked at only when it heads its queue, so the model
-- picks the bank then. Earlier stages hold a valid bit, which gives the same
-- grants as a bank picked at the request and far fewer states.
var
  -- slice side
  running    : array [slice_t] of boolean;
  credit     : array [slice_t] of credit_t;
  request    : array [slice_t] of boolean;
  creditport : array [slice_t] of boolean;
  expect     : array [slice_t] of expect_t;

  -- request capture and arbiter
  capture    : array [slice_t] of boolean;
  queuecount : array [slice_t] of 0..QUEUE;
  head       : array [slice_t] of target_t;
  lastgrant  : array [bank_t] of slice_t;
  lost       : array [slice_t] of boolean;
  contended  : boolean;

  -- grant register and return path
  grant      : array [slice_t] of target_t;
  writegrant : beat_t;
  creditflop : array [slice_t] of boolean;
  response   : array [slice_t] of array [1..RETURNSTAGES] of target_t;

  -- target write queue
  writequeue : array [0..WRITEQUEUE - 1] of bank_t;
  writecount : 0..WRITEQUEUE;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function Outstanding(s : slice_t) : 0..CREDITS + QUEUE + 5;
var
  total : 0..CREDITS + QUEUE + 5;
begin
  total := credit[s] + queuecount[s];
  if request[s] then total := total + 1; end;
  if capture[s] then total := total + 1; end;
  if grant[s] != NONE then total := total + 1; end;
  if creditflop[s] then total := total + 1; end;
  if creditport[s] then total := total + 1; end;
  return total;
end;

function Labelled(s : slice_t) : 0..LABELLED;
var
  total : 0..LABELLED;
begin
  total := 0;
  if head[s] != NONE then total := total + 1; end;
  if grant[s] != NONE then total := total + 1; end;
  for i := 1 to RETURNSTAGES do
    if response[s][i] != NONE then total := total + 1; end;
  end;
  return total;
end;

-- Whether the queue has a new head after this edge.
function NewHead(s : slice_t; granted : boolean) : boolean;
begin
  if queuecount[s] = 0 then
    return capture[s];
  end;
  if granted then
    return queuecount[s] > 1 | capture[s];
  end;
  return false;
end;

-- Arbitration on the queue heads, one grant per bank, round-robin per bank.
function Granted(s : slice_t) : target_t;
var
  contest : slice_t;
begin
  if head[s] = NONE | head[s] = ZERO then
    return head[s];
  end;
  for k := 1 to SLICES do
    contest := (lastgrant[head[s]] + k) % SLICES;
    if head[contest] = head[s] then
      if contest = s then
        return head[s];
      end;
      return NONE;
    end;
  end;
  return NONE;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

procedure Clock(first : label_t; second : label_t; beat : beat_t);
var
  newlabel   : array [slice_t] of label_t;
  newrequest : array [slice_t] of boolean;
  granted    : array [slice_t] of target_t;
  busy       : array [bank_t] of boolean;
  taken      : boolean;
  index      : 0..WRITEQUEUE;
  stage      : 1..RETURNSTAGES;
  newhead    : boolean;
begin
  newlabel[0] := first;
  newlabel[1] := second;
  for s : slice_t do
    newrequest[s] := running[s] & credit[s] > 0;
  end;

  -- arbitration, from the state before the edge
  for b : bank_t do
    busy[b] := false;
  end;
  for s : slice_t do
    granted[s] := Granted(s);
    if granted[s] != NONE & granted[s] != ZERO then
      assert !busy[granted[s]] "two grants on one bank";
      busy[granted[s]] := true;
    end;
  end;

  -- E9 responses
  for s : slice_t do
    if response[s][RETURNSTAGES] != NONE then
      assert expect[s].count > 0 "response without a request";
      assert response[s][RETURNSTAGES] = expect[s].entry[0]
        "response out of order or with the wrong data";
      for i := 0 to LABELLED - 2 do
        if i + 1 < expect[s].count then
          expect[s].entry[i] := expect[s].entry[i + 1];
        end;
      end;
      undefine expect[s].entry[expect[s].count - 1];
      expect[s].count := expect[s].count - 1;
    end;
  end;

  -- E4 to E9
  for s : slice_t do
    stage := RETURNSTAGES;
    while stage > 1 do
      response[s][stage] := response[s][stage - 1];
      stage := stage - 1;
    end;
    response[s][1] := grant[s];
  end;

  -- credit return
  for s : slice_t do
    if creditport[s] then
      assert credit[s] < CREDITS "credit above its count";
      credit[s] := credit[s] + 1;
    end;
    if newrequest[s] then
      assert credit[s] > 0 "request without a credit";
      credit[s] := credit[s] - 1;
    end;
    creditport[s] := creditflop[s];
    creditflop[s] := grant[s] != NONE;
  end;

  -- a head that lost once wins in the next cycle
  for s : slice_t do
    if head[s] != NONE & granted[s] = NONE then
      assert !lost[s] "head lost arbitration twice";
      lost[s] := true;
      contended := true;
    else
      lost[s] := false;
    end;
    if granted[s] != NONE & granted[s] != ZERO then
      lastgrant[granted[s]] := s;
    end;
  end;

  -- oldest target write whose bank no read uses
  writegrant := BANKS;
  taken := false;
  for i := 0 to WRITEQUEUE - 1 do
    if !taken & i < writecount then
      if !busy[writequeue[i]] then
        writegrant := writequeue[i];
        taken := true;
        index := i;
        while index + 1 < writecount do
          writequeue[index] := writequeue[index + 1];
          index := index + 1;
        end;
        undefine writequeue[writecount - 1];
        writecount := writecount - 1;
      end;
    end;
  end;
  if !taken then
    for i := 0 to WRITEQUEUE - 1 do
      if i < writecount then
        assert busy[writequeue[i]] "write held back from a free bank";
      end;
    end;
  end;

  -- E3 grant register and E2 arbiter queues
  for s : slice_t do
    grant[s] := granted[s];
    newhead := NewHead(s, granted[s] != NONE);
    if granted[s] != NONE then
      queuecount[s] := queuecount[s] - 1;
      head[s] := NONE;
    end;
    if capture[s] then
      assert queuecount[s] < QUEUE "arbiter queue overflow";
      queuecount[s] := queuecount[s] + 1;
    end;
    if newhead then
      head[s] := newlabel[s];
      assert expect[s].count < LABELLED "too many reads in flight";
      expect[s].entry[expect[s].count] := newlabel[s];
      expect[s].count := expect[s].count + 1;
    end;
  end;

  -- E1 capture and E0 slice request
  for s : slice_t do
    capture[s] := request[s];
    request[s] := newrequest[s];
  end;

  -- target stream into the write queue
  if beat != BANKS then
    assert writecount < WRITEQUEUE "write queue overflow";
    writequeue[writecount] := beat;
    writecount := writecount + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for s : slice_t do
    running[s] := true;
    credit[s] := CREDITS;
    request[s] := false;
    creditport[s] := false;
    expect[s].count := 0;
    undefine expect[s].entry;
    capture[s] := false;
    queuecount[s] := 0;
    head[s] := NONE;
    lost[s] := false;
    grant[s] := NONE;
    creditflop[s] := false;
    for i := 1 to RETURNSTAGES do
      response[s][i] := NONE;
    end;
  end;
  for b : bank_t do
    lastgrant[b] := SLICES - 1;
  end;
  contended := false;
  writegrant := BANKS;
  undefine writequeue;
  writecount := 0;
end;

-- ----------------------------------------------------------------------------
-- One clock edge per rule
-- ----------------------------------------------------------------------------

-- A label that no new head uses is held at 0, so that no two rules give the
-- same edge. The target stream is always valid, so a beat enters whenever
-- the write queue has room.
ruleset first : label_t; second : label_t; beat : beat_t do
  rule "clock"
    (NewHead(0, Granted(0) != NONE) | first = 0) &
    (NewHead(1, Granted(1) != NONE) | second = 0) &
    (beat = BANKS) = (writecount = WRITEQUEUE)
  ==>
  begin
    Clock(first, second, beat);
  end;
end;

-- A slice requests in every cycle in which it holds a credit, until its work
-- ends for good.
ruleset s : slice_t do
  rule "work ends"
    running[s]
  ==>
  begin
    running[s] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "credits conserved"
  forall s : slice_t do Outstanding(s) = CREDITS end;

invariant "every labelled read expected once"
  forall s : slice_t do expect[s].count = Labelled(s) end;

invariant "write only on a bank no read uses"
  forall s : slice_t do
    writegrant = BANKS | grant[s] != writegrant
  end;

-- Without a lost arbitration a slice always holds a credit for the next
-- cycle, so it can request in every tap cycle.
invariant "credit for every cycle without contention"
  !contended -> forall s : slice_t do credit[s] > 0 end;
