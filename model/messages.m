-- ==============================================================================
-- messages.m : message-level model of the load-store queue protocol
-- ==============================================================================

const
  SQ_N   : 2;
  LQ_N   : 2;
  DW_N   : 2;
  BYTE_N : 2;

  -- Interface rules under check. True is the corrected rule, false the
  -- rule that the counterexample breaks
  LOADS_RETIRE_WITHOUT_STORE : true;
  CORE_DROPS_REMOVED_ANSWER  : true;
  FORWARD_AGE_FROM_LOAD_TAIL : true;

  -- Store data produced only once the store is the oldest instruction
  -- (a CSR read ahead of it, say). Set for the progress run.
  SERIAL_STORE_DATA : false;

  -- Flushes at any load or store, as for a branch. Cleared for the progress
  -- run, where a flush would empty the queues without any retirement.
  FLUSH_ANYWHERE : true;

  -- Instructions dispatched in one run. Flushed ones count, so the run ends.
  BUDGET : 4;

type
  SqEntry  : 0..SQ_N-1;
  SqIndex  : 0..2*SQ_N-1;
  SqCount  : 0..SQ_N;
  SqDist   : 0..2*SQ_N-1;
  LqEntry  : 0..LQ_N-1;
  LqIndex  : 0..2*LQ_N-1;
  LqCount  : 0..LQ_N;
  LqDist   : 0..2*LQ_N-1;
  Budget   : 0..BUDGET;
  Doubleword : scalarset(DW_N);
  Lane     : scalarset(BYTE_N);
  Mask     : array [Lane] of boolean;

  Status   : enum { DATA, REPLAY_DATA, REPLAY_MULTI, REPLAY_MISS };
  LoadStage : enum { WAITING, SEARCHING, COMPLETING };
  CoreView : enum { IDLE, OUTSTANDING, DONE };

  StoreEntry : record
    busy      : boolean;
    addr      : Doubleword;
    mask      : Mask;
    lq_tail   : LqIndex;
    addressed : boolean;
    data_valid : boolean;
    committed : boolean;
    drained   : boolean;
  end;

  LoadEntry : record
    busy      : boolean;
    addr      : Doubleword;
    mask      : Mask;
    sq_tail   : SqIndex;
    stage     : LoadStage;
    performed : boolean;
    fwd_valid : boolean;
    fwd_index : SqIndex;
    fwd_mask  : Mask;
    status    : Status;
    view      : CoreView;
    correct   : boolean;
  end;

var
  sq        : array [SqEntry] of StoreEntry;
  sq_head   : SqIndex;
  sq_tail   : SqIndex;
  lq        : array [LqEntry] of LoadEntry;
  lq_head   : LqIndex;
  lq_tail   : LqIndex;

  viol_held : boolean;
  viol_lq   : LqIndex;
  block_valid : boolean;
  block_lq  : LqIndex;

  answer_valid : boolean;
  answer_lq : LqIndex;
  answer_sq : SqIndex;

  commit_log : array [SqEntry] of SqIndex;
  log_count : SqCount;
  budget    : Budget;

-- ----------------------------------------------------------------------------
-- Index arithmetic
-- ----------------------------------------------------------------------------

function SqNext(i : SqIndex) : SqIndex;
begin
  if i % SQ_N = SQ_N - 1 then
    if i < SQ_N then return SQ_N; else return 0; endif;
  endif;
  return i + 1;
end;

function SqEnt(i : SqIndex) : SqEntry;
begin
  return i % SQ_N;
end;

function SqAge(i : SqIndex) : SqDist;
begin
  return (i + 2*SQ_N - sq_head) % (2*SQ_N);
end;

function LqNext(i : LqIndex) : LqIndex;
begin
  if i % LQ_N = LQ_N - 1 then
    if i < LQ_N then return LQ_N; else return 0; endif;
  endif;
  return i + 1;
end;

function LqEnt(i : LqIndex) : LqEntry;
begin
  return i % LQ_N;
end;

function LqAge(i : LqIndex) : LqDist;
begin
  return (i + 2*LQ_N - lq_head) % (2*LQ_N);
end;

function LqIndexOf(e : LqEntry) : LqIndex;
var i : LqIndex;
begin
  i := lq_head;
  while LqEnt(i) != e do i := LqNext(i); end;
  return i;
end;

function SqIndexOf(e : SqEntry) : SqIndex;
var i : SqIndex;
begin
  i := sq_head;
  while SqEnt(i) != e do i := SqNext(i); end;
  return i;
end;

function LqLive(i : LqIndex) : boolean;
begin
  return (i + 2*LQ_N - lq_head) % (2*LQ_N) < (lq_tail + 2*LQ_N - lq_head) % (2*LQ_N);
end;

-- a store lies before a load when its index is older than the load's SQ tail
function StoreOlder(s : SqIndex; l : LqEntry) : boolean;
begin
  return SqAge(s) < SqAge(lq[l].sq_tail);
end;

function StoreCount() : SqDist;
begin
  return SqAge(sq_tail);
end;

function LoadCount() : LqDist;
begin
  return LqAge(lq_tail);
end;

function Overlap(a : Mask; b : Mask) : boolean;
begin
  return exists k : Lane do a[k] & b[k] endexists;
end;

-- ----------------------------------------------------------------------------
-- Program order
-- ----------------------------------------------------------------------------

function OldestOpenStore() : SqIndex;
var i : SqIndex;
begin
  i := sq_head;
  while i != sq_tail & sq[SqEnt(i)].committed do i := SqNext(i); end;
  return i;
end;

-- the oldest load is older than every store from its SQ tail onward
function LoadIsNext() : boolean;
begin
  return LoadCount() > 0 & SqAge(OldestOpenStore()) >= SqAge(lq[LqEnt(lq_head)].sq_tail);
end;

function StoreIsNext() : boolean;
begin
  return OldestOpenStore() != sq_tail &
         (LoadCount() = 0 | SqAge(OldestOpenStore()) < SqAge(lq[LqEnt(lq_head)].sq_tail));
end;

-- Every byte must come from the youngest older store that writes it in
-- program order, or from the cache once that store has drained. Store data
-- is copied unchanged, so the source decides the value.
function SourcesRight(l : LqEntry; from_store : array [Lane] of boolean;
                      src : array [Lane] of SqIndex) : boolean;
var i : SqIndex; writer : boolean; youngest : SqIndex;
begin
  for k : Lane do
    if lq[l].mask[k] then
      writer := false;
      undefine youngest;
      i := sq_head;
      while i != sq_tail do
        if StoreOlder(i, l) & sq[SqEnt(i)].addr = lq[l].addr & sq[SqEnt(i)].mask[k] then
          writer := true;
          youngest := i;
        endif;
        i := SqNext(i);
      end;
      if from_store[k] then
        if !writer then return false; endif;
        if youngest != src[k] then return false; endif;
      elsif writer then
        if !sq[SqEnt(youngest)].drained then return false; endif;
      endif;
    endif;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Commit readiness
-- ----------------------------------------------------------------------------

function StoreSettled() : boolean;
var i : SqIndex;
begin
  i := OldestOpenStore();
  return i = sq_tail | (sq[SqEnt(i)].addressed & sq[SqEnt(i)].data_valid);
end;

function CommitReady(with_store : boolean) : boolean;
begin
  if viol_held | block_valid then return false; endif;
  if with_store | !LOADS_RETIRE_WITHOUT_STORE then return StoreSettled(); endif;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Entry clean-up
-- ----------------------------------------------------------------------------

procedure ClearLoadResult(l : LqEntry);
begin
  undefine lq[l].fwd_index;
  undefine lq[l].fwd_mask;
  undefine lq[l].status;
  undefine lq[l].correct;
  lq[l].fwd_valid := false;
end;

procedure FreeLoad(l : LqEntry);
begin
  undefine lq[l];
  lq[l].busy := false;
end;

procedure FreeStore(s : SqEntry);
begin
  undefine sq[s];
  sq[s].busy := false;
end;

-- The forwarding store may have drained and left the queue before the check.
-- Its age from the SQ head then wraps, so age is counted back from the
-- load's SQ tail instead.
function ForwardYounger(f : SqIndex; s : SqIndex; l : LqEntry) : boolean;
var t : SqIndex;
begin
  if !FORWARD_AGE_FROM_LOAD_TAIL then return SqAge(f) > SqAge(s); endif;
  t := lq[l].sq_tail;
  return (t + 2*SQ_N - f) % (2*SQ_N) < (t + 2*SQ_N - s) % (2*SQ_N);
end;

-- ----------------------------------------------------------------------------
-- Store check (S1 to S3 in one step)
-- ----------------------------------------------------------------------------

procedure StoreCheck(s : SqIndex);
var found : boolean; oldest : LqIndex; exempt : boolean; i : LqIndex; l : LqEntry;
begin
  found := false;
  i := lq_head;
  while i != lq_tail do
    l := LqEnt(i);
    if !found & lq[l].performed & StoreOlder(s, l)
       & lq[l].addr = sq[SqEnt(s)].addr & Overlap(lq[l].mask, sq[SqEnt(s)].mask) then
      exempt := lq[l].stage != SEARCHING & lq[l].fwd_valid
                & ForwardYounger(lq[l].fwd_index, s, l);
      if exempt then
        for k : Lane do
          if lq[l].mask[k] & sq[SqEnt(s)].mask[k] & !lq[l].fwd_mask[k] then exempt := false; endif;
        end;
      endif;
      if !exempt then found := true; oldest := i; endif;
    endif;
    i := LqNext(i);
  end;

  if found then
    if !viol_held | LqAge(oldest) < LqAge(viol_lq) then
      viol_held := true;
      viol_lq := oldest;
    endif;
    if !block_valid | LqAge(oldest) < LqAge(block_lq) then
      block_valid := true;
      block_lq := oldest;
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Flush
-- ----------------------------------------------------------------------------

procedure Flush(f_lq : LqIndex; f_sq : SqIndex);
var i : LqIndex; j : SqIndex;
begin
  assert LqAge(f_lq) <= LoadCount() "flush LQ index outside the queue";
  assert SqAge(f_sq) <= StoreCount() "flush SQ index outside the queue";

  i := f_lq;
  while i != lq_tail do
    FreeLoad(LqEnt(i));
    i := LqNext(i);
  end;
  j := f_sq;
  while j != sq_tail do
    assert !sq[SqEnt(j)].committed "flush removes a committed store";
    FreeStore(SqEnt(j));
    j := SqNext(j);
  end;

  if viol_held & LqAge(viol_lq) >= LqAge(f_lq) then viol_held := false; undefine viol_lq; endif;
  if block_valid & LqAge(block_lq) >= LqAge(f_lq) then block_valid := false; undefine block_lq; endif;
  if answer_valid & CORE_DROPS_REMOVED_ANSWER & LqAge(answer_lq) >= LqAge(f_lq) then
    answer_valid := false;
    undefine answer_lq;
    undefine answer_sq;
  endif;

  lq_tail := f_lq;
  sq_tail := f_sq;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  undefine sq;
  undefine lq;
  for s : SqEntry do sq[s].busy := false; end;
  for l : LqEntry do lq[l].busy := false; end;
  sq_head := 0;
  sq_tail := 0;
  lq_head := 0;
  lq_tail := 0;
  viol_held := false;
  undefine viol_lq;
  block_valid := false;
  undefine block_lq;
  answer_valid := false;
  undefine answer_lq;
  undefine answer_sq;
  undefine commit_log;
  log_count := 0;
  budget := BUDGET;
end;

-- ----------------------------------------------------------------------------
-- Core: dispatch
-- ----------------------------------------------------------------------------

ruleset a : Doubleword; lane : Lane; both : boolean do
  rule "dispatch load"
    LoadCount() < LQ_N & budget > 0
  ==>
  var l : LqEntry;
  begin
    l := LqEnt(lq_tail);
    ClearLoadResult(l);
    lq[l].busy := true;
    lq[l].addr := a;
    for k : Lane do lq[l].mask[k] := both | k = lane; end;
    lq[l].sq_tail := sq_tail;
    lq[l].stage := WAITING;
    lq[l].performed := false;
    lq[l].view := IDLE;
    undefine lq[l].correct;
    lq_tail := LqNext(lq_tail);
    budget := budget - 1;
  end;
endruleset;

ruleset a : Doubleword; lane : Lane; both : boolean do
  rule "dispatch store"
    StoreCount() < SQ_N & budget > 0
  ==>
  var s : SqEntry;
  begin
    s := SqEnt(sq_tail);
    sq[s].busy := true;
    sq[s].addr := a;
    for k : Lane do sq[s].mask[k] := both | k = lane; end;
    sq[s].lq_tail := lq_tail;
    sq[s].addressed := false;
    sq[s].data_valid := false;
    sq[s].committed := false;
    sq[s].drained := false;
    sq_tail := SqNext(sq_tail);
    budget := budget - 1;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Core: store address and store data
-- ----------------------------------------------------------------------------

ruleset s : SqEntry do
  rule "store address"
    sq[s].busy & !sq[s].addressed
  ==>
  begin
    sq[s].addressed := true;
    StoreCheck(SqIndexOf(s));
  end;

  -- serial data comes from an instruction that executes only when it is the
  -- oldest in the core, so every older load must have retired
  rule "store data"
    sq[s].busy & !sq[s].data_valid
    & (!SERIAL_STORE_DATA | (LoadCount() = 0 | LqAge(sq[s].lq_tail) = 0) & SqIndexOf(s) = OldestOpenStore())
  ==>
  begin
    sq[s].data_valid := true;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Load pipe: issue (L0) with the cache read, search (L1), completion
-- ----------------------------------------------------------------------------

ruleset l : LqEntry do
  rule "load issue"
    lq[l].busy & lq[l].view = IDLE & lq[l].stage = WAITING
  ==>
  begin
    ClearLoadResult(l);
    lq[l].stage := SEARCHING;
    lq[l].performed := true;
    lq[l].view := OUTSTANDING;
  end;
endruleset;

-- The cache is read in the search step here. The cycle between the read in
-- L0 and the search in L1 is checked by the pipeline model.
ruleset l : LqEntry; hit : boolean do
  rule "load search"
    lq[l].busy & lq[l].stage = SEARCHING
  ==>
  var src : array [Lane] of SqIndex; from_store : array [Lane] of boolean;
      first : SqIndex; youngest : SqIndex; stores : 0..2; covered : boolean;
      i : SqIndex;
  begin
    -- youngest older store per requested byte
    for k : Lane do from_store[k] := false; undefine src[k]; end;
    i := sq_head;
    while i != sq_tail do
      if StoreOlder(i, l) & sq[SqEnt(i)].addressed & sq[SqEnt(i)].addr = lq[l].addr then
        for k : Lane do
          if lq[l].mask[k] & sq[SqEnt(i)].mask[k] then
            from_store[k] := true;
            src[k] := i;
          endif;
        end;
      endif;
      i := SqNext(i);
    end;

    stores := 0;
    covered := true;
    undefine first;
    undefine youngest;
    for k : Lane do
      if from_store[k] then
        if stores = 0 then
          stores := 1; first := src[k]; youngest := src[k];
        elsif src[k] != first then
          stores := 2;
          if SqAge(src[k]) > SqAge(youngest) then youngest := src[k]; endif;
        endif;
      elsif lq[l].mask[k] then
        covered := false;
      endif;
    end;

    if stores = 2 then
      lq[l].status := REPLAY_MULTI;
    elsif stores = 1 & !sq[SqEnt(first)].data_valid then
      lq[l].status := REPLAY_DATA;
    elsif !covered & !hit then
      lq[l].status := REPLAY_MISS;
    else
      lq[l].status := DATA;
      if stores = 1 then
        lq[l].fwd_valid := true;
        lq[l].fwd_index := first;
        for k : Lane do lq[l].fwd_mask[k] := from_store[k]; end;
      endif;
    endif;

    if lq[l].status != DATA then lq[l].performed := false; endif;
    lq[l].correct := SourcesRight(l, from_store, src);
    lq[l].stage := COMPLETING;
  end;
endruleset;

ruleset l : LqEntry do

  rule "load completion"
    lq[l].busy & lq[l].stage = COMPLETING
  ==>
  begin
    if lq[l].view != OUTSTANDING then error "completion for a load that is not outstanding"; endif;
    if lq[l].status = DATA then
      lq[l].view := DONE;
    else
      lq[l].view := IDLE;
      ClearLoadResult(l);
    endif;
    undefine lq[l].status;
    lq[l].stage := WAITING;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Violation, commit and flush
-- ----------------------------------------------------------------------------

rule "violation taken"
  viol_held & !answer_valid
==>
begin
  if !LqLive(viol_lq) then error "violation names a load that is not in the queue"; endif;
  answer_valid := true;
  answer_lq := viol_lq;
  answer_sq := lq[LqEnt(viol_lq)].sq_tail;
  viol_held := false;
  undefine viol_lq;
end;

rule "flush for violation"
  answer_valid
==>
begin
  Flush(answer_lq, answer_sq);
  answer_valid := false;
  undefine answer_lq;
  undefine answer_sq;
end;

ruleset l : LqEntry do
  rule "flush at load"
    FLUSH_ANYWHERE & lq[l].busy
  ==>
  begin
    Flush(LqIndexOf(l), lq[l].sq_tail);
  end;
endruleset;

ruleset s : SqEntry do
  rule "flush at store"
    FLUSH_ANYWHERE & sq[s].busy & !sq[s].committed
  ==>
  begin
    Flush(sq[s].lq_tail, SqIndexOf(s));
  end;
endruleset;

rule "retire load"
  LoadIsNext() & lq[LqEnt(lq_head)].view = DONE & CommitReady(false)
==>
var l : LqEntry;
begin
  l := LqEnt(lq_head);
  if !lq[l].correct then error "retired load has bytes out of program order"; endif;
  FreeLoad(l);
  lq_head := LqNext(lq_head);
end;

rule "commit store"
  StoreIsNext() & CommitReady(true)
==>
var i : SqIndex;
begin
  i := OldestOpenStore();
  sq[SqEnt(i)].committed := true;
  commit_log[log_count] := i;
  log_count := log_count + 1;
end;

-- ----------------------------------------------------------------------------
-- Drain and cache
-- ----------------------------------------------------------------------------

rule "drain accepted"
  exists e : SqEntry do sq[e].busy & sq[e].committed & !sq[e].drained endexists
==>
var i : SqIndex; s : SqEntry;
begin
  i := sq_head;
  while sq[SqEnt(i)].drained do i := SqNext(i); end;
  s := SqEnt(i);
  if log_count = 0 then error "drain of a store that was never committed"; endif;
  if commit_log[0] != i then error "drain out of commit order"; endif;
  sq[s].drained := true;
  for n : SqEntry do
    if n + 1 < log_count then commit_log[n] := commit_log[n + 1]; endif;
  end;
  log_count := log_count - 1;
  undefine commit_log[log_count];
end;

rule "store freed"
  StoreCount() > 0 & sq[SqEnt(sq_head)].drained
==>
begin
  FreeStore(SqEnt(sq_head));
  sq_head := SqNext(sq_head);

end;

-- the run ends with both queues empty once the budget is spent
rule "program ended"
  budget = 0 & LoadCount() = 0 & StoreCount() = 0
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function CommittedWaiting() : SqCount;
var n : SqCount;
begin
  n := 0;
  for e : SqEntry do
    if sq[e].busy then
      if sq[e].committed & !sq[e].drained then n := n + 1; endif;
    endif;
  end;
  return n;
end;

invariant "ownership: SQ entries busy exactly between head and tail"
  forall e : SqEntry do
    sq[e].busy = (exists i : SqIndex do SqAge(i) < StoreCount() & SqEnt(i) = e endexists)
  endforall;

invariant "ownership: LQ entries busy exactly between head and tail"
  forall e : LqEntry do
    lq[e].busy = (exists i : LqIndex do LqAge(i) < LoadCount() & LqEnt(i) = e endexists)
  endforall;

invariant "ownership: held violation names a live load"
  viol_held -> LqLive(viol_lq);

invariant "order: commit log holds the committed stores not yet drained"
  log_count = CommittedWaiting();

invariant "order: a store drains only after its commit"
  forall e : SqEntry do sq[e].busy -> ((sq[e].drained -> sq[e].committed)
    & (sq[e].committed -> sq[e].addressed & sq[e].data_valid)) endforall;

liveness "progress: both queues can empty"
  LoadCount() = 0 & StoreCount() = 0;
