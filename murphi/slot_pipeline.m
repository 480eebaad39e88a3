-- ============================================================================
-- slot_pipeline.m : cycle model of one port's slots and credits
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule switches
-- ----------------------------------------------------------------------------
const
  NSTEPS       : 3;
  OPEN_SLOTS   : 2;
  CHUNKS       : 2;
  CHUNK_WORDS  : 3;
  EXCHANGES    : 2;
  ADD_BYPASS   : 1;
  OPEN_BYPASS  : 1;

type
  StepId     : 1 .. NSTEPS;
  SlotId     : 0 .. OPEN_SLOTS - 1;
  ChunkCount : 0 .. CHUNKS;
  CreditRun  : 1 .. CHUNKS;
  Exchange   : 0 .. EXCHANGES - 1;
  Parity     : 0 .. 1;
  WordCount  : 0 .. CHUNK_WORDS;

  -- credit event from the parser: none, this exchange, or the next one
  CreditKind : 0 .. 2;
  -- slot index for an input, or OPEN_SLOTS for none
  SlotPick   : 0 .. OPEN_SLOTS;

  Slot : record
    valid    : boolean;
    step     : StepId;
    credits  : ChunkCount;
    staged   : ChunkCount;
    sent     : ChunkCount;
    landed   : boolean;
  end;

  Early : record
    valid : boolean;
    tag   : Exchange;
    count : CreditRun;
  end;

var
  exchange   : Exchange;
  finished   : boolean;
  opened     : 0 .. NSTEPS;
  slot       : array [SlotId] of Slot;
  early      : array [Parity] of array [StepId] of Early;
  next_valid : boolean;
  next_slot  : SlotId;
  word_left  : WordCount;
  word_slot  : SlotId;
  given      : array [Exchange] of array [StepId] of ChunkCount;
  used       : array [Exchange] of array [StepId] of ChunkCount;
  missed     : boolean;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
procedure Init();
begin
  exchange := 0;
  finished := false;
  opened := 0;
  for i : SlotId do
    undefine slot[i];
    slot[i].valid := false;
  end;
  for p : Parity do
    for s : StepId do
      undefine early[p][s];
      early[p][s].valid := false;
    end;
  end;
  next_valid := false;
  undefine next_slot;
  word_left := 0;
  undefine word_slot;
  for e : Exchange do
    for s : StepId do
      given[e][s] := 0;
      used[e][s] := 0;
    end;
  end;
  missed := false;
end;

startstate "start"
begin
  Init();
end;

-- ----------------------------------------------------------------------------
-- Builder choice: lowest step with a staged chunk and a credit
-- ----------------------------------------------------------------------------
function PickSlot() : SlotPick;
var best : SlotPick;
begin
  best := OPEN_SLOTS;
  for i : SlotId do
    if slot[i].valid & slot[i].credits > 0 & slot[i].staged > 0 then
      if best = OPEN_SLOTS then
        best := i;
      elsif slot[i].step < slot[best].step then
        best := i;
      end;
    end;
  end;
  return best;
end;

function FreeSlot() : SlotPick;
begin
  for i : SlotId do
    if !slot[i].valid then
      return i;
    end;
  end;
  return OPEN_SLOTS;
end;

function OnLink(i : SlotId) : boolean;
begin
  return (next_valid & next_slot = i) | (word_left > 0 & word_slot = i);
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------
-- Every read below is of the state at the start of the cycle and every
-- write is the register update at its end, as in the RTL.
ruleset kind : CreditKind; cr_step : StepId; cr_count : CreditRun;
        open_valid : boolean; stage_in : SlotPick; land_in : SlotPick do
  rule "cycle"
    !finished
    & (kind = 0 -> (cr_step = 1 & cr_count = 1))
    & (kind = 1 -> given[exchange][cr_step] + cr_count <= CHUNKS)
    & (kind = 2 -> (exchange + 1 < EXCHANGES
                   & given[(exchange + 1) % EXCHANGES][cr_step] + cr_count <= CHUNKS))
    & (open_valid -> (opened < NSTEPS & FreeSlot() != OPEN_SLOTS))
    & (stage_in != OPEN_SLOTS ->
         (slot[stage_in].valid & slot[stage_in].staged + slot[stage_in].sent < CHUNKS))
    & (land_in != OPEN_SLOTS -> (slot[land_in].valid & !slot[land_in].landed))
  ==>
  var cr_tag   : Exchange;
  var hit      : SlotPick;
  var pick     : SlotPick;
  var open_at  : SlotPick;
  var open_step : StepId;
  var take     : ChunkCount;
  var credits  : array [SlotId] of ChunkCount;
  var table_in : boolean;
  begin
    -- Parser lookup
    hit := OPEN_SLOTS;
    if kind != 0 then
      cr_tag := (exchange + kind - 1) % EXCHANGES;
      given[cr_tag][cr_step] := given[cr_tag][cr_step] + cr_count;
      if cr_tag = exchange then
        for i : SlotId do
          if slot[i].valid & slot[i].step = cr_step then
            hit := i;
          end;
        end;
      end;
    end;

    -- Builder check
    pick := OPEN_SLOTS;
    if !next_valid then
      pick := PickSlot();
    end;

    -- Slot credit counters
    for i : SlotId do
      if slot[i].valid then
        credits[i] := slot[i].credits;
      end;
    end;
    if hit != OPEN_SLOTS & hit = pick & ADD_BYPASS = 1 then
      credits[hit] := slot[hit].credits + cr_count - 1;
    elsif hit != OPEN_SLOTS & hit = pick then
      -- the decrement's write lands last
      credits[pick] := slot[pick].credits - 1;
    else
      if hit != OPEN_SLOTS then
        credits[hit] := slot[hit].credits + cr_count;
      end;
      if pick != OPEN_SLOTS then
        credits[pick] := slot[pick].credits - 1;
      end;
    end;

    -- Step open reads the early-credit table
    open_at := OPEN_SLOTS;
    table_in := kind != 0 & hit = OPEN_SLOTS;
    if open_valid then
      open_at := FreeSlot();
      open_step := opened + 1;
      take := 0;
      alias e : early[exchange % 2][open_step] do
        if e.valid & e.tag = exchange then
          take := e.count;
        end;
      end;
      if table_in & OPEN_BYPASS = 1 & cr_tag = exchange & cr_step = open_step then
        take := take + cr_count;
        table_in := false;
      end;
    end;

    -- Early-credit table writes
    if open_valid then
      undefine early[exchange % 2][open_step];
      early[exchange % 2][open_step].valid := false;
    end;
    if table_in then
      alias e : early[cr_tag % 2][cr_step] do
        if e.valid & e.tag = cr_tag then
          e.count := e.count + cr_count;
        else
          e.valid := true;
          e.tag := cr_tag;
          e.count := cr_count;
        end;
      end;
    end;

    -- Bubble check: a chunk was ready and the builder stood idle
    if !next_valid & pick = OPEN_SLOTS then
      for i : SlotId do
        if slot[i].valid & slot[i].credits > 0 & slot[i].staged > 0 then
          missed := true;
        end;
      end;
    end;

    -- Link: the next chunk follows the trailer with no gap
    if word_left > 1 then
      word_left := word_left - 1;
    elsif next_valid then
      word_left := CHUNK_WORDS;
      word_slot := next_slot;
      next_valid := false;
      undefine next_slot;
    else
      word_left := 0;
      undefine word_slot;
    end;
    if pick != OPEN_SLOTS then
      used[exchange][slot[pick].step] := used[exchange][slot[pick].step] + 1;
      next_valid := true;
      next_slot := pick;
      slot[pick].staged := slot[pick].staged - 1;
      slot[pick].sent := slot[pick].sent + 1;
    end;
    for i : SlotId do
      if slot[i].valid then
        slot[i].credits := credits[i];
      end;
    end;

    -- Staging and landing inputs
    if stage_in != OPEN_SLOTS then
      slot[stage_in].staged := slot[stage_in].staged + 1;
    end;
    if land_in != OPEN_SLOTS then
      slot[land_in].landed := true;
    end;

    -- Slot free once sent, off the link and landed
    for i : SlotId do
      if slot[i].valid & i != pick then
        if slot[i].sent = CHUNKS & slot[i].landed & !OnLink(i) then
          assert slot[i].credits = 0 "slot freed holding credits";
          undefine slot[i];
          slot[i].valid := false;
        end;
      end;
    end;

    -- Slot open
    if open_at != OPEN_SLOTS then
      slot[open_at].valid := true;
      slot[open_at].step := open_step;
      slot[open_at].credits := take;
      slot[open_at].staged := 0;
      slot[open_at].sent := 0;
      slot[open_at].landed := false;
      opened := open_step;
    end;

    -- Next exchange once every step is done
    if opened = NSTEPS
       & forall i : SlotId do !slot[i].valid end
       & !next_valid & word_left = 0 then
      if exchange + 1 < EXCHANGES then
        exchange := exchange + 1;
        opened := 0;
      else
        finished := true;
      end;
    end;
  end;
end;

rule "restart"
  finished
==>
begin
  Init();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
function Held(e : Exchange; s : StepId) : 0 .. 2 * CHUNKS;
var n : 0 .. 2 * CHUNKS;
begin
  n := 0;
  if e = exchange then
    for i : SlotId do
      if slot[i].valid & slot[i].step = s then
        n := n + slot[i].credits;
      end;
    end;
  end;
  alias en : early[e % 2][s] do
    if en.valid & en.tag = e then
      n := n + en.count;
    end;
  end;
  return n;
end;

invariant "credits neither lost nor used twice"
  finished
  | forall e : Exchange do
      forall s : StepId do
        given[e][s] = used[e][s] + Held(e, s)
      end
    end;

invariant "no bubble while a credited chunk waits"
  !missed;

invariant "a step is sent only with all its credits"
  forall i : SlotId do
    slot[i].valid -> slot[i].sent <= used[exchange][slot[i].step]
  end;
