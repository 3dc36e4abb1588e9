-- ----------------------------------------------------------------------------
-- row_slot.m: row-slot and reference-buffer protocol
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- Slots, reach and reference rows are scaled together and keep the form of
-- every rule, so frames of five or six rows reuse slots. Design values are
-- given on the right.
const
  SLOTS      : 4;                    -- 16
  REACH      : 1;                    -- 4, rows y - 4 to y + 4
  REFROWS    : 2;                    -- 8
  GROUPS     : 2;                    -- 16 groups per row
  BEATS      : 2;                    -- 64 target beats per row
  WRITEQUEUE : 2;                    -- 8
  COMMANDS   : 2;                    -- 2 command credits per slice
  GROUPBUFS  : 3;                    -- 3 collector group buffers
  SLICES     : 4;                    -- 4
  MAXHEIGHT  : 6;
  FRAMES     : 2;
  MAXROWS    : FRAMES * MAXHEIGHT;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  slice_t    : scalarset(SLICES);
  height_t   : 1..MAXHEIGHT;
  row_t      : 0..MAXHEIGHT - 1;
  frame_t    : 0..FRAMES;
  sequence_t : 0..MAXROWS;
  group_t    : 0..GROUPS - 1;
  offset_t   : -REACH..REACH;
  slot_t     : 0..SLOTS - 1;
  refslot_t  : 0..REFROWS - 1;
  beat_t     : 0..MAXROWS * BEATS;
  word_t     : 0..MAXROWS * GROUPS;

  command_t : record
    sequence : sequence_t;
    group    : group_t;
    slot     : slot_t;
    refslot  : refslot_t;
    rowmask  : array [offset_t] of boolean;
  end;

  pixel_t : record
    busy    : boolean;
    command : command_t;
  end;

  cmdqueue_t : record
    entry : array [0..COMMANDS - 1] of command_t;
    count : 0..COMMANDS;
  end;

  buffer_t : record
    sequence : sequence_t;
    group    : group_t;
    last     : boolean;
    frameend : sequence_t;
    filled   : array [slice_t] of boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- upstream and software
  height         : array [0..FRAMES - 1] of height_t;
  commits        : frame_t;
  pending        : boolean;
  pendingheight  : height_t;

  -- target writer and line store
  targetaccepted : beat_t;
  targetoldest   : beat_t;
  targetwritten  : array [1..WRITEQUEUE - 1] of boolean;
  slottag        : array [slot_t] of array [0..BEATS - 1] of sequence_t;

  -- reference writer and slice buffers
  refwords       : word_t;
  reftag         : array [refslot_t] of array [group_t] of sequence_t;

  -- scheduler
  frame          : frame_t;
  base           : sequence_t;
  activeheight   : height_t;
  row            : row_t;
  group          : group_t;
  completed      : sequence_t;
  freed          : sequence_t;

  -- slices
  cmdqueue       : array [slice_t] of cmdqueue_t;
  pixel          : array [slice_t] of pixel_t;
  taken          : array [slice_t] of word_t;

  -- collector
  collector      : array [0..GROUPBUFS - 1] of buffer_t;
  collectorcount : 0..GROUPBUFS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function TotalRows() : sequence_t;
var
  total : sequence_t;
begin
  total := 0;
  for f := 0 to FRAMES - 1 do
    total := total + height[f];
  end;
  return total;
end;

function Smaller(a : sequence_t; b : sequence_t) : sequence_t;
begin
  if a < b then
    return a;
  end;
  return b;
end;

function StoredRows() : sequence_t;
begin
  return targetoldest / BEATS;
end;

function ReferenceComplete(reference : sequence_t) : boolean;
begin
  return refwords >= (reference + 1) * GROUPS;
end;

-- A read of row wanted is outstanding if a queued command or the pixel in
-- work still has to read it.
function ReadOutstanding(wanted : sequence_t) : boolean;
begin
  for s : slice_t do
    for i := 0 to COMMANDS - 1 do
      if i < cmdqueue[s].count then
        for d : offset_t do
          if cmdqueue[s].entry[i].rowmask[d] &
             cmdqueue[s].entry[i].sequence + d = wanted then
            return true;
          end;
        end;
      end;
    end;

    if pixel[s].busy then
      for d : offset_t do
        if pixel[s].command.rowmask[d] &
           pixel[s].command.sequence + d = wanted then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- Retire the oldest beat and every beat behind it that was written early.
procedure RetireOldest();
var
  again : boolean;
  i     : 1..WRITEQUEUE;
begin
  again := true;
  while again do
    again := targetwritten[1];
    targetoldest := targetoldest + 1;
    i := 1;
    while i < WRITEQUEUE - 1 do
      targetwritten[i] := targetwritten[i + 1];
      i := i + 1;
    end;
    targetwritten[WRITEQUEUE - 1] := false;
  end;
end;

function FrameHeight() : height_t;
begin
  if row = 0 & group = 0 then
    return pendingheight;
  end;
  return activeheight;
end;

function MayIssue() : boolean;
var
  lastneeded : sequence_t;
begin
  if frame = FRAMES then
    return false;
  end;
  if row = 0 & group = 0 & !pending then
    return false;
  end;
  if collectorcount = GROUPBUFS then
    return false;
  end;
  for s : slice_t do
    if cmdqueue[s].count = COMMANDS then
      return false;
    end;
  end;

  -- row start
  if group = 0 then
    lastneeded := base + Smaller(row + REACH, FrameHeight() - 1);
    if StoredRows() <= lastneeded then
      return false;
    end;
    if !ReferenceComplete(base + row) then
      return false;
    end;
  end;
  return true;
end;

function MayWrite(position : 0..WRITEQUEUE - 1) : boolean;
begin
  if targetoldest + position >= targetaccepted then
    return false;
  end;
  if position = 0 then
    return true;
  end;
  return !targetwritten[position];
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

ruleset first : height_t; second : height_t do
  startstate "frames"
  begin
    height[0] := first;
    height[1] := second;
    commits := 0;
    pending := false;
    undefine pendingheight;

    targetaccepted := 0;
    targetoldest := 0;
    for i := 1 to WRITEQUEUE - 1 do
      targetwritten[i] := false;
    end;
    undefine slottag;

    refwords := 0;
    for s : slice_t do
      cmdqueue[s].count := 0;
      undefine cmdqueue[s].entry;
      pixel[s].busy := false;
      undefine pixel[s].command;
      taken[s] := 0;
    end;
    undefine reftag;

    frame := 0;
    base := 0;
    undefine activeheight;
    row := 0;
    group := 0;
    completed := 0;
    freed := 0;

    undefine collector;
    collectorcount := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Software commit
-- ----------------------------------------------------------------------------

rule "commit"
  commits < FRAMES & !pending
==>
begin
  pending := true;
  pendingheight := height[commits];
  commits := commits + 1;
end;

-- ----------------------------------------------------------------------------
-- Target writer
-- ----------------------------------------------------------------------------

rule "target accept"
  targetaccepted < TotalRows() * BEATS &
  targetaccepted - targetoldest < WRITEQUEUE &
  targetaccepted / BEATS < freed + SLOTS
==>
begin
  targetaccepted := targetaccepted + 1;
end;

ruleset position : 0..WRITEQUEUE - 1 do
  rule "target write"
    MayWrite(position)
  ==>
  var
    beat     : beat_t;
    sequence : sequence_t;
    slot     : slot_t;
  begin
    beat := targetoldest + position;
    sequence := beat / BEATS;
    slot := sequence % SLOTS;

    -- ownership of the old row
    if sequence >= SLOTS then
      assert !ReadOutstanding(sequence - SLOTS)
        "target write over a row with a read outstanding";
    end;

    slottag[slot][beat % BEATS] := sequence;

    if position = 0 then
      RetireOldest();
    else
      targetwritten[position] := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reference writer
-- ----------------------------------------------------------------------------

-- The four words of a group, one per slice, are written in one step as soon
-- as the stream allows. A later write to any slice only eases its ownership
-- check, and no row is read before all four words are in.
rule "reference write"
  refwords < TotalRows() * GROUPS &
  refwords / GROUPS < completed + REFROWS
==>
var
  reference : sequence_t;
  word      : group_t;
begin
  reference := refwords / GROUPS;
  word := refwords % GROUPS;

  -- ownership of the old row
  if reference >= REFROWS then
    for s : slice_t do
      assert taken[s] > (reference - REFROWS) * GROUPS + word
        "reference write over a word not yet read";
    end;
  end;

  reftag[reference % REFROWS][word] := reference;
  refwords := refwords + 1;
end;

-- ----------------------------------------------------------------------------
-- Scheduler
-- ----------------------------------------------------------------------------

rule "issue group"
  MayIssue()
==>
var
  frameheight : height_t;
  sequence    : sequence_t;
  command     : command_t;
begin
  frameheight := FrameHeight();
  sequence := base + row;

  -- frame start takes the pending set
  if row = 0 & group = 0 then
    activeheight := pendingheight;
    pending := false;
    undefine pendingheight;
  end;

  command.sequence := sequence;
  command.group := group;
  command.slot := sequence % SLOTS;
  command.refslot := sequence % REFROWS;
  for d : offset_t do
    command.rowmask[d] := row + d >= 0 & row + d < frameheight;
  end;

  for s : slice_t do
    assert cmdqueue[s].count < COMMANDS "command without a credit";
    cmdqueue[s].entry[cmdqueue[s].count] := command;
    cmdqueue[s].count := cmdqueue[s].count + 1;
  end;

  assert collectorcount < GROUPBUFS "group without a collector buffer";
  collector[collectorcount].sequence := sequence;
  collector[collectorcount].group := group;
  collector[collectorcount].last := row = frameheight - 1;
  collector[collectorcount].frameend := base + frameheight;
  for s : slice_t do
    collector[collectorcount].filled[s] := false;
  end;
  collectorcount := collectorcount + 1;

  -- next group
  if group < GROUPS - 1 then
    group := group + 1;
  else
    group := 0;
    if row < frameheight - 1 then
      row := row + 1;
    else
      row := 0;
      base := base + frameheight;
      frame := frame + 1;
      undefine activeheight;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Slices
-- ----------------------------------------------------------------------------

ruleset s : slice_t do
  rule "take command"
    !pixel[s].busy & cmdqueue[s].count > 0
  ==>
  var
    command : command_t;
  begin
    command := cmdqueue[s].entry[0];
    for i := 0 to COMMANDS - 2 do
      cmdqueue[s].entry[i] := cmdqueue[s].entry[i + 1];
    end;
    undefine cmdqueue[s].entry[COMMANDS - 1];
    cmdqueue[s].count := cmdqueue[s].count - 1;

    -- reference read
    assert !isundefined(reftag[command.refslot][command.group]) &
           reftag[command.refslot][command.group] = command.sequence
      "reference read of the wrong row";
    taken[s] := taken[s] + 1;

    pixel[s].busy := true;
    pixel[s].command := command;
  end;

  -- The reads of one pixel are taken as one step, together with its cost
  -- leaving for the collector. No other agent acts on a slot between them,
  -- because a slot is freed only after its pixels have been delivered.
  rule "read and deliver"
    pixel[s].busy
  ==>
  var
    slot     : slot_t;
    expected : sequence_t;
    found    : boolean;
  begin
    -- target reads
    for d : offset_t do
      if pixel[s].command.rowmask[d] then
        slot := (pixel[s].command.slot + d + SLOTS) % SLOTS;
        expected := pixel[s].command.sequence + d;
        for b := 0 to BEATS - 1 do
          assert !isundefined(slottag[slot][b]) & slottag[slot][b] = expected
            "target read of the wrong row";
        end;
      end;
    end;

    -- the oldest buffer this slice has not filled must be this pixel's group
    found := false;
    for i := 0 to GROUPBUFS - 1 do
      if !found & i < collectorcount then
        if !collector[i].filled[s] then
          assert collector[i].sequence = pixel[s].command.sequence &
                 collector[i].group = pixel[s].command.group
            "pixel out of order at the collector";
          collector[i].filled[s] := true;
          found := true;
        end;
      end;
    end;
    assert found "pixel without a collector buffer";

    pixel[s].busy := false;
    undefine pixel[s].command;
  end;
end;

-- ----------------------------------------------------------------------------
-- Collector
-- ----------------------------------------------------------------------------

rule "send group"
  collectorcount > 0 &
  forall s : slice_t do collector[0].filled[s] end
==>
var
  head : buffer_t;
begin
  head := collector[0];
  for i := 0 to GROUPBUFS - 2 do
    collector[i] := collector[i + 1];
  end;
  undefine collector[GROUPBUFS - 1];
  collectorcount := collectorcount - 1;

  -- row completion
  if head.group = GROUPS - 1 then
    assert head.sequence = completed "row completed out of order";
    completed := head.sequence + 1;
    if head.last then
      freed := head.frameend;
    elsif head.sequence + 1 > REACH & head.sequence + 1 - REACH > freed then
      freed := head.sequence + 1 - REACH;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- End of both frames
-- ----------------------------------------------------------------------------

rule "idle after both frames"
  completed = TotalRows()
==>
begin
end;

invariant "freed rows have completed"
  freed <= completed;

invariant "end state drained"
  completed = TotalRows() ->
    (frame = FRAMES & commits = FRAMES & !pending &
     collectorcount = 0 &
     targetoldest = TotalRows() * BEATS &
     refwords = TotalRows() * GROUPS &
     forall s : slice_t do
       cmdqueue[s].count = 0 & !pixel[s].busy &
       taken[s] = TotalRows() * GROUPS
     end);
