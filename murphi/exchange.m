-- ============================================================================
-- exchange.m : message model of the exchange protocol
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule switches
-- ----------------------------------------------------------------------------
const
  NRANKS         : 3;
  NSTEPS         : 2;
  CHUNKS         : 2;
  POOL_CHUNKS    : 2;
  SEND_STAGES    : 2;
  OPEN_SLOTS     : 2;
  WINDOW         : 2;
  EXCHANGES      : 2;
  TAG_VALUES     : 4;
  FIRST_TAG      : 3;
  LINK_WORDS     : 2;
  OWED_LIMIT     : 3;
  RESETS         : 0;
  IDLE_CREDITS   : 1;
  RESET_BARRIER  : 1;
  LOWEST_FETCH   : 0;

type
  RankId     : 0 .. NRANKS - 1;
  StepId     : 1 .. NSTEPS;
  ChunkId    : 0 .. CHUNKS - 1;
  ChunkCount : 0 .. CHUNKS;
  CreditRun  : 1 .. CHUNKS;
  PoolId     : 0 .. POOL_CHUNKS - 1;
  StageId    : 0 .. SEND_STAGES - 1;
  Tag        : 0 .. TAG_VALUES - 1;
  Parity     : 0 .. 1;
  LinkFill   : 0 .. LINK_WORDS;
  Issued     : 0 .. EXCHANGES;

  -- Payload identity, written by the sender's staging read
  Payload : record
    tag   : Tag;
    src   : RankId;
    dest  : RankId;
    chunk : ChunkId;
  end;

  WordKind : enum { HEADER, CREDIT };

  Word : record
    kind     : WordKind;
    tag      : Tag;
    step     : StepId;
    chunk    : ChunkId;
    data     : Payload;
    cr_valid : boolean;
    cr_step  : StepId;
    cr_count : CreditRun;
  end;

  Link : record
    fill  : LinkFill;
    words : array [0 .. LINK_WORDS - 1] of Word;
  end;

  StepState : enum { WAITING, OPEN, DONE };

  Slot : record
    fetched  : ChunkCount;
    sent     : ChunkCount;
    credits  : ChunkCount;
    granted  : ChunkCount;
    owed     : ChunkCount;
    received : ChunkCount;
    written  : ChunkCount;
  end;

  StageState : enum { S_FREE, S_STAGED };

  Stage : record
    state : StageState;
    step  : StepId;
    chunk : ChunkId;
    data  : Payload;
  end;

  PoolState : enum { P_FREE, P_RESERVED, P_FILLED };

  PoolChunk : record
    state : PoolState;
    step  : StepId;
    chunk : ChunkId;
    data  : Payload;
  end;

  Early : record
    valid : boolean;
    tag   : Tag;
    count : CreditRun;
  end;

  Mode : enum { IDLE, RUNNING, IN_RESET, FINISHED };

  Rank : record
    mode   : Mode;
    issued : Issued;
    step   : array [StepId] of StepState;
    slot   : array [StepId] of Slot;
    stage  : array [StageId] of Stage;
    pool   : array [PoolId] of PoolChunk;
    early  : array [Parity] of array [StepId] of Early;
    landed : array [StepId] of array [ChunkId] of boolean;
  end;

var
  rank        : array [RankId] of Rank;
  link        : array [RankId] of array [RankId] of Link;
  resets_left : 0 .. RESETS;
  reset_seen  : boolean;
  reset_tag   : Tag;

-- ----------------------------------------------------------------------------
-- Ranks and tags
-- ----------------------------------------------------------------------------
function DestOf(r : RankId; s : StepId) : RankId;
begin
  return (r + s) % NRANKS;
end;

function SrcOf(r : RankId; s : StepId) : RankId;
begin
  return (r + NRANKS - s) % NRANKS;
end;

-- Step of rank r that sends to peer d, and also the step whose credits d returns
function StepTo(r : RankId; d : RankId) : StepId;
begin
  return (d + NRANKS - r) % NRANKS;
end;

-- Step of rank r that lands from peer q
function StepFrom(r : RankId; q : RankId) : StepId;
begin
  return (r + NRANKS - q) % NRANKS;
end;

function CurrentTag(r : RankId) : Tag;
begin
  return (FIRST_TAG + rank[r].issued - 1) % TAG_VALUES;
end;

function NextTag(r : RankId) : Tag;
begin
  return (FIRST_TAG + rank[r].issued) % TAG_VALUES;
end;

function LinkFull(src : RankId; dest : RankId) : boolean;
begin
  return link[src][dest].fill = LINK_WORDS;
end;

function PoolHeld(r : RankId; s : StepId) : 0 .. POOL_CHUNKS;
var n : 0 .. POOL_CHUNKS;
begin
  n := 0;
  for i : PoolId do
    if rank[r].pool[i].state != P_FREE then
      if rank[r].pool[i].step = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- ----------------------------------------------------------------------------
-- Link
-- ----------------------------------------------------------------------------
procedure Push(src : RankId; dest : RankId; w : Word);
begin
  assert link[src][dest].fill < LINK_WORDS "link overflow";
  link[src][dest].words[link[src][dest].fill] := w;
  link[src][dest].fill := link[src][dest].fill + 1;
end;

procedure Pop(src : RankId; dest : RankId);
begin
  for i : 0 .. LINK_WORDS - 2 do
    if i + 1 < link[src][dest].fill then
      link[src][dest].words[i] := link[src][dest].words[i + 1];
    end;
  end;
  link[src][dest].fill := link[src][dest].fill - 1;
  undefine link[src][dest].words[link[src][dest].fill];
end;

-- ----------------------------------------------------------------------------
-- Exchange state
-- ----------------------------------------------------------------------------
procedure ClearExchange(r : RankId);
begin
  for s : StepId do
    rank[r].step[s] := WAITING;
    undefine rank[r].slot[s];
    for c : ChunkId do
      undefine rank[r].landed[s][c];
    end;
  end;
  for i : StageId do
    undefine rank[r].stage[i];
    rank[r].stage[i].state := S_FREE;
  end;
  for i : PoolId do
    undefine rank[r].pool[i];
    rank[r].pool[i].state := P_FREE;
  end;
end;

procedure ClearEarly(r : RankId);
begin
  for p : Parity do
    for s : StepId do
      undefine rank[r].early[p][s];
      rank[r].early[p][s].valid := false;
    end;
  end;
end;

procedure EndExchange(r : RankId);
begin
  ClearExchange(r);
  for s : StepId do
    undefine rank[r].step[s];
  end;
  if rank[r].issued = EXCHANGES then
    rank[r].mode := FINISHED;
  else
    rank[r].mode := IDLE;
  end;
end;

function OpenCount(r : RankId) : 0 .. NSTEPS;
var n : 0 .. NSTEPS;
begin
  n := 0;
  for s : StepId do
    if rank[r].step[s] = OPEN then
      n := n + 1;
    end;
  end;
  return n;
end;

function Uncovered(r : RankId) : 0 .. SEND_STAGES;
var n : 0 .. SEND_STAGES;
begin
  n := 0;
  for s : StepId do
    if rank[r].step[s] = OPEN then
      alias sl : rank[r].slot[s] do
        if sl.fetched - sl.sent > sl.credits then
          n := n + sl.fetched - sl.sent - sl.credits;
        end;
      end;
    end;
  end;
  return n;
end;

-- ----------------------------------------------------------------------------
-- Receiver grants and returns credits
-- ----------------------------------------------------------------------------
-- Credit words are sent as soon as their rule allows, and wait only while
-- the link to the sender is full.
function CreditWordDue(r : RankId; s : StepId) : boolean;
begin
  if rank[r].step[s] != OPEN then
    return false;
  end;
  alias sl : rank[r].slot[s] do
    return sl.owed > 0 & (sl.owed >= OWED_LIMIT | sl.granted = CHUNKS);
  end;
end;

procedure SendCreditWord(r : RankId; s : StepId);
var w : Word;
begin
  undefine w;
  w.kind := CREDIT;
  w.tag := CurrentTag(r);
  w.cr_valid := true;
  w.cr_step := s;
  w.cr_count := rank[r].slot[s].owed;
  Push(r, SrcOf(r, s), w);
  rank[r].slot[s].owed := 0;
end;

procedure FlushCredits(r : RankId);
begin
  for s : StepId do
    if CreditWordDue(r, s) & !LinkFull(r, SrcOf(r, s)) then
      SendCreditWord(r, s);
    end;
  end;
end;

-- Grants happen when a step opens and when a landing chunk is freed
procedure Grant(r : RankId);
var s : 0 .. NSTEPS;
begin
  for i : PoolId do
    s := 0;
    for k : StepId do
      if s = 0 & rank[r].step[k] = OPEN then
        if rank[r].slot[k].granted < CHUNKS then
          s := k;
        end;
      end;
    end;
    if s != 0 & rank[r].pool[i].state = P_FREE then
      rank[r].pool[i].state := P_RESERVED;
      rank[r].pool[i].step := s;
      rank[r].slot[s].granted := rank[r].slot[s].granted + 1;
      rank[r].slot[s].owed := rank[r].slot[s].owed + 1;
    end;
  end;
  FlushCredits(r);
end;

-- ----------------------------------------------------------------------------
-- Sender fetches
-- ----------------------------------------------------------------------------
-- Fetches are issued as soon as the staging rule allows and are staged at
-- once, so the stages hold as many uncovered chunks as the rule permits.
function FetchStep(r : RankId) : 0 .. NSTEPS;
var covered : boolean;
begin
  for i : StepId do
    if rank[r].step[i] = OPEN then
      alias sl : rank[r].slot[i] do
        if sl.fetched < CHUNKS then
          covered := sl.credits > sl.fetched - sl.sent;
          if covered | Uncovered(r) < SEND_STAGES / 2 then
            return i;
          elsif LOWEST_FETCH = 1 then
            return 0;
          end;
        end;
      end;
    end;
  end;
  return 0;
end;

procedure Fetch(r : RankId);
var s : 0 .. NSTEPS;
begin
  for k : StageId do
    s := FetchStep(r);
    if s != 0 & rank[r].stage[k].state = S_FREE then
      alias st : rank[r].stage[k] do
        alias sl : rank[r].slot[s] do
          st.state := S_STAGED;
          st.step := s;
          st.chunk := sl.fetched;
          st.data.tag := CurrentTag(r);
          st.data.src := r;
          st.data.dest := DestOf(r, s);
          st.data.chunk := sl.fetched;
          sl.fetched := sl.fetched + 1;
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Credit arrival
-- ----------------------------------------------------------------------------
procedure TakeCredit(r : RankId; d : RankId; t : Tag; s : StepId; n : CreditRun);
begin
  if rank[r].mode = RUNNING & t = CurrentTag(r) & rank[r].step[s] = OPEN then
    assert DestOf(r, s) = d "credit from a rank that is not the step's destination";
    alias sl : rank[r].slot[s] do
      assert sl.sent + sl.credits + n <= CHUNKS "more credits than chunks";
      sl.credits := sl.credits + n;
    end;
    Fetch(r);
  else
    if rank[r].mode = RUNNING & t = CurrentTag(r) then
      -- A word that no state of a correct run expects is an error, except
      -- after a core reset, where the receive checks discard stale words.
      if rank[r].step[s] != WAITING & !reset_seen then
        error "credit for a step that is already closed";
      end;
    elsif t != NextTag(r) & !reset_seen then
      error "credit of an exchange that is neither running nor next";
    end;
    alias e : rank[r].early[t % 2][s] do
      if e.valid & e.tag = t then
        assert e.count + n <= CHUNKS "early credits overflow";
        e.count := e.count + n;
      else
        e.valid := true;
        e.tag := t;
        e.count := n;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Header arrival
-- ----------------------------------------------------------------------------
procedure TakeHeader(r : RankId; q : RankId; w : Word);
var s : StepId;
var found : boolean;
begin
  s := w.step;
  if rank[r].mode = RUNNING
     & w.tag = CurrentTag(r)
     & rank[r].step[s] = OPEN
     & SrcOf(r, s) = q
     & w.chunk = rank[r].slot[s].received
     & rank[r].slot[s].granted - rank[r].slot[s].received > 0 then
    alias sl : rank[r].slot[s] do
      assert sl.granted - sl.owed - sl.received > 0 "chunk used a credit that was never returned";
      found := false;
      for i : PoolId do
        if !found & rank[r].pool[i].state = P_RESERVED & rank[r].pool[i].step = s then
          found := true;
          rank[r].pool[i].state := P_FILLED;
          rank[r].pool[i].chunk := w.chunk;
          rank[r].pool[i].data := w.data;
        end;
      end;
      assert found "no reserved landing chunk for an accepted header";
      sl.received := sl.received + 1;
    end;
    FlushCredits(r);
  elsif !reset_seen then
    error "header not expected";
  end;
end;

-- ----------------------------------------------------------------------------
-- Scheduler and builder choices
-- ----------------------------------------------------------------------------
function OpenStep(r : RankId) : 0 .. NSTEPS;
var s : 0 .. NSTEPS;
var oldest : 1 .. NSTEPS + 1;
begin
  if OpenCount(r) >= OPEN_SLOTS then
    return 0;
  end;
  s := 0;
  for i : StepId do
    if s = 0 & rank[r].step[i] = WAITING then
      s := i;
    end;
  end;
  oldest := NSTEPS + 1;
  for i : StepId do
    if oldest = NSTEPS + 1 & rank[r].step[i] != DONE then
      oldest := i;
    end;
  end;
  if s != 0 & s < oldest + WINDOW then
    return s;
  end;
  return 0;
end;

-- Stage of the lowest step whose next chunk is staged and holds a credit
function SendStage(r : RankId) : 0 .. SEND_STAGES;
begin
  for i : StepId do
    if rank[r].step[i] = OPEN then
      if rank[r].slot[i].credits > 0 then
        for j : StageId do
          if rank[r].stage[j].state = S_STAGED then
            if rank[r].stage[j].step = i & rank[r].stage[j].chunk = rank[r].slot[i].sent then
              return j;
            end;
          end;
        end;
      end;
    end;
  end;
  return SEND_STAGES;
end;

-- Nothing can move at rank r, which is when its progress timer runs out
function Stalled(r : RankId) : boolean;
begin
  if OpenStep(r) != 0 | SendStage(r) != SEND_STAGES then
    return false;
  end;
  for q : RankId do
    if link[q][r].fill > 0 | link[r][q].fill > 0 then
      return false;
    end;
  end;
  for i : PoolId do
    if rank[r].pool[i].state = P_FILLED then
      return false;
    end;
  end;
  for s : StepId do
    if CreditWordDue(r, s) then
      return false;
    end;
    if rank[r].step[s] = OPEN then
      if rank[r].slot[s].sent = CHUNKS & rank[r].slot[s].written = CHUNKS then
        return false;
      end;
    end;
  end;
  return true;
end;

-- After a core reset a rank starts its next exchange only when every rank
-- is out of reset and has ended every earlier one. A rank two exchanges
-- ahead sends credits that its peer drops in reset or files under the
-- parity of the exchange that it still runs.
function Barrier(r : RankId) : boolean;
begin
  return forall q : RankId do
           rank[q].issued > rank[r].issued
           | (rank[q].issued = rank[r].issued
              & (rank[q].mode = IDLE | rank[q].mode = FINISHED))
         end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
procedure Init();
begin
  for r : RankId do
    undefine rank[r];
    rank[r].mode := IDLE;
    rank[r].issued := 0;
    ClearExchange(r);
    for s : StepId do
      undefine rank[r].step[s];
    end;
    ClearEarly(r);
    for d : RankId do
      undefine link[r][d];
      link[r][d].fill := 0;
    end;
  end;
  resets_left := RESETS;
  reset_seen := false;
  undefine reset_tag;
end;

startstate "start"
begin
  Init();
end;

-- ----------------------------------------------------------------------------
-- Command
-- ----------------------------------------------------------------------------
ruleset r : RankId do
  rule "command"
    rank[r].mode = IDLE
    & rank[r].issued < EXCHANGES
    & (RESETS > 0 | r = 0 | rank[0].issued > 0)
    & (!reset_seen | RESET_BARRIER = 0 | Barrier(r))
  ==>
  begin
    rank[r].issued := rank[r].issued + 1;
    rank[r].mode := RUNNING;
    ClearExchange(r);
  end;
end;

-- ----------------------------------------------------------------------------
-- Step open and early-credit takeover
-- ----------------------------------------------------------------------------
ruleset r : RankId do
  rule "open"
    rank[r].mode = RUNNING & OpenStep(r) != 0
  ==>
  var s : StepId;
  var t : Tag;
  begin
    s := OpenStep(r);
    t := CurrentTag(r);
    rank[r].step[s] := OPEN;
    alias sl : rank[r].slot[s] do
      sl.fetched := 0;
      sl.sent := 0;
      sl.credits := 0;
      sl.granted := 0;
      sl.owed := 0;
      sl.received := 0;
      sl.written := 0;
      alias e : rank[r].early[t % 2][s] do
        if e.valid & e.tag = t then
          sl.credits := e.count;
        end;
        undefine e;
        e.valid := false;
      end;
    end;
    for c : ChunkId do
      rank[r].landed[s][c] := false;
    end;
    Grant(r);
    Fetch(r);
  end;
end;

-- ----------------------------------------------------------------------------
-- Credit words held back by a full link
-- ----------------------------------------------------------------------------
ruleset r : RankId; s : StepId do
  rule "credit word"
    rank[r].mode = RUNNING
    & CreditWordDue(r, s)
    & !LinkFull(r, SrcOf(r, s))
  ==>
  begin
    SendCreditWord(r, s);
  end;
end;

-- ----------------------------------------------------------------------------
-- Builder sends chunks
-- ----------------------------------------------------------------------------
ruleset r : RankId do
  rule "send chunk"
    rank[r].mode = RUNNING
    & SendStage(r) != SEND_STAGES
    & !LinkFull(r, DestOf(r, rank[r].stage[SendStage(r)].step))
  ==>
  var k : StageId;
  var s : StepId;
  var d : RankId;
  var back : StepId;
  var w : Word;
  begin
    k := SendStage(r);
    s := rank[r].stage[k].step;
    d := DestOf(r, s);
    undefine w;
    w.kind := HEADER;
    w.tag := CurrentTag(r);
    w.step := s;
    w.chunk := rank[r].slot[s].sent;
    w.data := rank[r].stage[k].data;
    w.cr_valid := false;

    -- credits owed to the destination ride in the header
    back := StepFrom(r, d);
    if rank[r].step[back] = OPEN then
      if rank[r].slot[back].owed > 0 then
        w.cr_valid := true;
        w.cr_step := back;
        w.cr_count := rank[r].slot[back].owed;
        rank[r].slot[back].owed := 0;
      end;
    end;

    Push(r, d, w);
    undefine rank[r].stage[k];
    rank[r].stage[k].state := S_FREE;
    rank[r].slot[s].sent := rank[r].slot[s].sent + 1;
    rank[r].slot[s].credits := rank[r].slot[s].credits - 1;
    Fetch(r);
  end;
end;

-- ----------------------------------------------------------------------------
-- Receive
-- ----------------------------------------------------------------------------
ruleset q : RankId; r : RankId do
  rule "receive"
    link[q][r].fill > 0
  ==>
  var w : Word;
  begin
    w := link[q][r].words[0];
    Pop(q, r);
    if rank[r].mode = IN_RESET then
      -- dropped while in reset
    elsif rank[r].mode = RUNNING | IDLE_CREDITS = 1 then
      if w.cr_valid then
        TakeCredit(r, q, w.tag, w.cr_step, w.cr_count);
      end;
      if w.kind = HEADER then
        TakeHeader(r, q, w);
      end;
    elsif w.kind = HEADER & !reset_seen then
      error "header while no exchange runs";
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Landing write and slot free
-- ----------------------------------------------------------------------------
ruleset r : RankId; i : PoolId do
  rule "landing write"
    rank[r].mode = RUNNING & rank[r].pool[i].state = P_FILLED
  ==>
  var s : StepId;
  var c : ChunkId;
  begin
    s := rank[r].pool[i].step;
    c := rank[r].pool[i].chunk;
    alias dt : rank[r].pool[i].data do
      assert dt.tag = CurrentTag(r) "chunk of another exchange landed";
      assert dt.src = SrcOf(r, s) & dt.dest = r "chunk landed in the wrong zone";
      assert dt.chunk = c "chunk landed at the wrong index";
    end;
    assert !rank[r].landed[s][c] "chunk landed twice";
    rank[r].landed[s][c] := true;
    undefine rank[r].pool[i];
    rank[r].pool[i].state := P_FREE;
    rank[r].slot[s].written := rank[r].slot[s].written + 1;
    Grant(r);
  end;
end;

ruleset r : RankId; s : StepId do
  rule "slot free"
    rank[r].mode = RUNNING
    & rank[r].step[s] = OPEN
    & rank[r].slot[s].sent = CHUNKS
    & rank[r].slot[s].written = CHUNKS
  ==>
  begin
    assert rank[r].slot[s].owed = 0 "slot freed with credits owed";
    assert rank[r].slot[s].credits = 0 "slot freed with credits unused";
    rank[r].step[s] := DONE;
    undefine rank[r].slot[s];
  end;
end;

-- ----------------------------------------------------------------------------
-- Completion
-- ----------------------------------------------------------------------------
ruleset r : RankId do
  rule "complete"
    rank[r].mode = RUNNING
    & forall s : StepId do rank[r].step[s] = DONE end
  ==>
  begin
    for s : StepId do
      for c : ChunkId do
        assert rank[r].landed[s][c] "exchange completed with a chunk missing";
      end;
    end;
    for i : PoolId do
      assert rank[r].pool[i].state = P_FREE "landing chunk held after completion";
    end;
    for i : StageId do
      assert rank[r].stage[i].state = S_FREE "send stage held after completion";
    end;
    for s : StepId do
      alias e : rank[r].early[CurrentTag(r) % 2][s] do
        if e.valid then
          assert e.tag != CurrentTag(r) "credits of this exchange left in the early table";
        end;
      end;
    end;
    EndExchange(r);
  end;
end;

-- ----------------------------------------------------------------------------
-- Core reset of rank 0 and time-out of the exchanges it breaks
-- ----------------------------------------------------------------------------
rule "core reset"
  resets_left > 0 & rank[0].issued = 1 & (rank[0].mode = RUNNING | rank[0].mode = IDLE)
==>
begin
  resets_left := resets_left - 1;
  reset_seen := true;
  reset_tag := CurrentTag(0);
  ClearExchange(0);
  for s : StepId do
    undefine rank[0].step[s];
  end;
  ClearEarly(0);
  rank[0].mode := IN_RESET;
end;

rule "reset release"
  rank[0].mode = IN_RESET
==>
begin
  rank[0].mode := IDLE;
end;

ruleset r : RankId do
  rule "time-out"
    reset_seen
    & rank[r].mode = RUNNING
    & (CurrentTag(r) = reset_tag | CurrentTag(r) = (reset_tag + 1) % TAG_VALUES)
    & Stalled(r)
  ==>
  begin
    EndExchange(r);
  end;
end;

-- ----------------------------------------------------------------------------
-- Every rank finished: start over so that the end is not a deadlock
-- ----------------------------------------------------------------------------
rule "all finished"
  forall r : RankId do rank[r].mode = FINISHED end
  & forall q : RankId do forall r : RankId do link[q][r].fill = 0 end end
==>
begin
  Init();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "landing chunks held match credits granted"
  forall r : RankId do
    rank[r].mode = RUNNING ->
      forall s : StepId do
        rank[r].step[s] = OPEN ->
          PoolHeld(r, s) = rank[r].slot[s].granted - rank[r].slot[s].written
      end
  end;

invariant "send stages at most half uncovered"
  forall r : RankId do
    rank[r].mode = RUNNING -> Uncovered(r) <= SEND_STAGES / 2
  end;
