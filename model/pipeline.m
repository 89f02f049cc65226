-- ==============================================================================
-- pipeline.m : cycle-level model of the load and store pipes
-- ==============================================================================

const
  SQ_N   : 2;
  LQ_N   : 2;
  DW_N   : 1;

  -- Instructions dispatched in one run. Flushed ones count, so the run ends.
  BUDGET : 3;

  -- Interface rules under check, as in the message model
  LOADS_RETIRE_WITHOUT_STORE : true;
  CORE_DROPS_REMOVED_ANSWER  : true;
  FORWARD_AGE_FROM_LOAD_TAIL : true;

type
  SqEntry  : 0..SQ_N-1;
  SqIndex  : 0..2*SQ_N-1;
  SqDist   : 0..2*SQ_N-1;
  LqEntry  : 0..LQ_N-1;
  LqIndex  : 0..2*LQ_N-1;
  LqDist   : 0..2*LQ_N-1;
  Doubleword : 0..DW_N-1;
  Lane     : 0..1;
  Mask     : array [Lane] of boolean;
  Pipe     : 0..1;
  DrainAge : 1..2;
  Budget   : 0..BUDGET;

  Stage    : enum { IDLE_STAGE, L1, L2, L3, L4, BUFFER };
  Status   : enum { DATA, REPLAY_DATA, REPLAY_MULTI, REPLAY_BANK, REPLAY_MISS };
  CoreView : enum { IDLE, OUTSTANDING, DONE };

  -- core action of one cycle
  Action   : enum { NOTHING, LOAD_LOW, LOAD_BOTH, STORE_LOW, STORE_HIGH, STORE_BOTH,
                    STORE_ADDR, STORE_DATA, RETIRE, COMMIT, FLUSH_LOAD, FLUSH_STORE,
                    FLUSH_ANSWER };
  -- load issue of one pipe: none, or an LQ entry with the cache's hit
  Issue    : enum { NO_ISSUE, FIRST_HIT, FIRST_MISS, SECOND_HIT, SECOND_MISS };

  StoreEntry : record
    busy       : boolean;
    addr       : Doubleword;
    mask       : Mask;
    lq_tail    : LqIndex;
    sta_sent   : boolean;
    std_sent   : boolean;
    addr_valid : boolean;
    checked    : boolean;
    data_valid : boolean;
    committed  : boolean;
    drained    : boolean;
    age        : DrainAge;
  end;

  LoadEntry : record
    busy      : boolean;
    addr      : Doubleword;
    mask      : Mask;
    sq_tail   : SqIndex;
    view      : CoreView;
    pipe      : Pipe;
    stage     : Stage;
    behind    : boolean;
    hit       : boolean;
    visible   : boolean;
    performed : boolean;
    age_mask  : array [SqEntry] of boolean;
    cache_ok  : Mask;
    fwd_valid : boolean;
    fwd_index : SqIndex;
    fwd_mask  : Mask;
    status    : Status;
    bank      : boolean;
    cache     : boolean;
    correct   : boolean;
  end;

  StoreToken : record
    valid : boolean;
    index : SqIndex;
  end;

  CheckToken : record
    valid : boolean;
    index : SqIndex;
    found : boolean;
    load  : LqIndex;
  end;

var
  sq        : array [SqEntry] of StoreEntry;
  sq_head   : SqIndex;
  sq_tail   : SqIndex;
  lq        : array [LqEntry] of LoadEntry;
  lq_head   : LqIndex;
  lq_tail   : LqIndex;

  s1        : StoreToken;
  s2        : CheckToken;
  s3        : StoreToken;
  d1        : StoreToken;
  d2        : StoreToken;

  viol_held : boolean;
  viol_lq   : LqIndex;
  block_valid : boolean;
  block_lq  : LqIndex;
  cmt_ready_loads : boolean;
  cmt_ready_store : boolean;

  answer_valid : boolean;
  answer_lq : LqIndex;
  answer_sq : SqIndex;
  commit_log : array [SqEntry] of SqIndex;
  log_count : 0..SQ_N;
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

function LqNext(i : LqIndex) : LqIndex;
begin
  if i % LQ_N = LQ_N - 1 then
    if i < LQ_N then return LQ_N; else return 0; endif;
  endif;
  return i + 1;
end;

function SqEnt(i : SqIndex) : SqEntry; begin return i % SQ_N; end;
function LqEnt(i : LqIndex) : LqEntry; begin return i % LQ_N; end;
function SqAge(i : SqIndex) : SqDist; begin return (i + 2*SQ_N - sq_head) % (2*SQ_N); end;
function LqAge(i : LqIndex) : LqDist; begin return (i + 2*LQ_N - lq_head) % (2*LQ_N); end;
function StoreCount() : SqDist; begin return SqAge(sq_tail); end;
function LoadCount() : LqDist; begin return LqAge(lq_tail); end;

function SqIndexOf(e : SqEntry) : SqIndex;
var i : SqIndex;
begin
  i := sq_head;
  while SqEnt(i) != e do i := SqNext(i); end;
  return i;
end;

function LqIndexOf(e : LqEntry) : LqIndex;
var i : LqIndex;
begin
  i := lq_head;
  while LqEnt(i) != e do i := LqNext(i); end;
  return i;
end;

function StoreOlder(s : SqIndex; l : LqEntry) : boolean;
begin
  return SqAge(s) < SqAge(lq[l].sq_tail);
end;

function OldestOpenStore() : SqIndex;
var i : SqIndex;
begin
  i := sq_head;
  while i != sq_tail & sq[SqEnt(i)].committed do i := SqNext(i); end;
  return i;
end;

function LoadIsNext() : boolean;
begin
  return LoadCount() > 0 & SqAge(OldestOpenStore()) >= SqAge(lq[LqEnt(lq_head)].sq_tail);
end;

function StoreIsNext() : boolean;
begin
  return OldestOpenStore() != sq_tail &
         (LoadCount() = 0 | SqAge(OldestOpenStore()) < SqAge(lq[LqEnt(lq_head)].sq_tail));
end;

-- program-order writer of a byte: the youngest older store in the queue
function Writer(l : LqEntry; k : Lane; var w : SqIndex) : boolean;
var i : SqIndex; found : boolean;
begin
  found := false;
  i := sq_head;
  while i != sq_tail do
    if StoreOlder(i, l) & sq[SqEnt(i)].addr = lq[l].addr & sq[SqEnt(i)].mask[k] then
      found := true;
      w := i;
    endif;
    i := SqNext(i);
  end;
  return found;
end;

function ForwardYounger(f : SqIndex; s : SqIndex; l : LqEntry) : boolean;
var t : SqIndex;
begin
  if !FORWARD_AGE_FROM_LOAD_TAIL then return SqAge(f) > SqAge(s); endif;
  t := lq[l].sq_tail;
  return (t + 2*SQ_N - f) % (2*SQ_N) < (t + 2*SQ_N - s) % (2*SQ_N);
end;

-- ----------------------------------------------------------------------------
-- Entry clean-up
-- ----------------------------------------------------------------------------

procedure ClearPipe(l : LqEntry);
begin
  lq[l].stage := IDLE_STAGE;
  lq[l].behind := false;
  lq[l].fwd_valid := false;
  undefine lq[l].pipe;
  undefine lq[l].hit;
  undefine lq[l].age_mask;
  undefine lq[l].cache_ok;
  undefine lq[l].fwd_index;
  undefine lq[l].fwd_mask;
  undefine lq[l].status;
  undefine lq[l].bank;
  undefine lq[l].cache;
  undefine lq[l].correct;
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

procedure KillToken(var t : StoreToken);
begin
  t.valid := false;
  undefine t.index;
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
  while i != lq_tail do FreeLoad(LqEnt(i)); i := LqNext(i); end;
  j := f_sq;
  while j != sq_tail do
    assert !sq[SqEnt(j)].committed "flush removes a committed store";
    if s1.valid & s1.index = j then KillToken(s1); endif;
    if s3.valid & s3.index = j then KillToken(s3); endif;
    if d1.valid & d1.index = j then KillToken(d1); endif;
    if d2.valid & d2.index = j then KillToken(d2); endif;
    if s2.valid & s2.index = j then undefine s2; s2.valid := false; endif;
    FreeStore(SqEnt(j));
    j := SqNext(j);
  end;

  if s2.valid then
    if s2.found & LqAge(s2.load) >= LqAge(f_lq) then s2.found := false; undefine s2.load; endif;
  endif;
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
-- Store check in S1
-- ----------------------------------------------------------------------------

procedure Check(s : SqIndex; var found : boolean; var oldest : LqIndex);
var i : LqIndex; l : LqEntry; exempt : boolean; hit : boolean;
begin
  found := false;
  i := lq_head;
  while i != lq_tail do
    l := LqEnt(i);
    hit := false;
    for k : Lane do
      if lq[l].mask[k] & sq[SqEnt(s)].mask[k] then hit := true; endif;
    end;
    if !found & lq[l].visible & lq[l].performed & StoreOlder(s, l)
       & lq[l].addr = sq[SqEnt(s)].addr & hit then
      exempt := lq[l].fwd_valid;
      if exempt then exempt := ForwardYounger(lq[l].fwd_index, s, l); endif;
      if exempt then
        for k : Lane do
          if lq[l].mask[k] & sq[SqEnt(s)].mask[k] & !lq[l].fwd_mask[k] then exempt := false; endif;
        end;
      endif;
      if !exempt then found := true; oldest := i; endif;
    endif;
    i := LqNext(i);
  end;
end;

-- ----------------------------------------------------------------------------
-- Load search in L1
-- ----------------------------------------------------------------------------

procedure Search(l : LqEntry);
var from_store : array [Lane] of boolean; src : array [Lane] of SqIndex;
    first : SqIndex; stores : 0..2; covered : boolean; i : SqIndex; e : SqEntry;
    w : SqIndex; right : boolean;
begin
  for k : Lane do from_store[k] := false; undefine src[k]; end;
  i := sq_head;
  while i != sq_tail do
    e := SqEnt(i);
    if lq[l].age_mask[e] & sq[e].addr_valid & sq[e].addr = lq[l].addr then
      for k : Lane do
        if lq[l].mask[k] & sq[e].mask[k] then from_store[k] := true; src[k] := i; endif;
      end;
    endif;
    i := SqNext(i);
  end;

  stores := 0;
  covered := true;
  undefine first;
  for k : Lane do
    if from_store[k] then
      if stores = 0 then stores := 1; first := src[k];
      elsif src[k] != first then stores := 2;
      endif;
    elsif lq[l].mask[k] then
      covered := false;
    endif;
  end;

  -- ghost: every byte from its program-order source
  right := true;
  for k : Lane do
    if lq[l].mask[k] then
      if from_store[k] then
        if !Writer(l, k, w) then right := false;
        elsif w != src[k] then right := false;
        endif;
      elsif !lq[l].cache_ok[k] then
        right := false;
      endif;
    endif;
  end;

  lq[l].bank := false;
  lq[l].cache := !covered;
  if stores = 2 then
    lq[l].status := REPLAY_MULTI;
  elsif stores = 1 & !sq[SqEnt(first)].data_valid then
    lq[l].status := REPLAY_DATA;
  else
    lq[l].status := DATA;
    lq[l].correct := right;
    if stores = 1 then
      lq[l].bank := true;
      lq[l].fwd_valid := true;
      lq[l].fwd_index := first;
      for k : Lane do lq[l].fwd_mask[k] := from_store[k]; end;
    endif;
  endif;
  if lq[l].status != DATA then lq[l].performed := false; endif;
  undefine lq[l].age_mask;
  undefine lq[l].cache_ok;
end;

function IssueEntry(i : Issue) : LqEntry;
begin
  if i = FIRST_HIT | i = FIRST_MISS then return 0; else return 1; endif;
end;

function Issuable(i : Issue) : boolean;
var l : LqEntry;
begin
  l := IssueEntry(i);
  return lq[l].busy & lq[l].view = IDLE & lq[l].stage = IDLE_STAGE;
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
  undefine s1; s1.valid := false;
  undefine s2; s2.valid := false;
  undefine s3; s3.valid := false;
  undefine d1; d1.valid := false;
  undefine d2; d2.valid := false;
  viol_held := false;
  undefine viol_lq;
  block_valid := false;
  undefine block_lq;
  cmt_ready_loads := true;
  cmt_ready_store := true;
  answer_valid := false;
  undefine answer_lq;
  undefine answer_sq;
  undefine commit_log;
  log_count := 0;
  budget := BUDGET;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

ruleset act : Action; target : 0..1; issue0 : Issue; issue1 : Issue; viol_ready : boolean do
rule "cycle"
  -- the target names an SQ or LQ entry, or the doubleword of a dispatch
  (target = 0 | act != NOTHING & act != RETIRE & act != COMMIT & act != FLUSH_ANSWER)
  & (target < DW_N | act = STORE_ADDR | act = STORE_DATA | act = FLUSH_LOAD | act = FLUSH_STORE)
  & (!viol_ready | viol_held)

  -- core side legality
  & (act != LOAD_LOW & act != LOAD_BOTH | LoadCount() < LQ_N & budget > 0)
  & (act != STORE_LOW & act != STORE_HIGH & act != STORE_BOTH | StoreCount() < SQ_N & budget > 0)
  & (act != STORE_ADDR | sq[target].busy & !sq[target].sta_sent)
  & (act != STORE_DATA | sq[target].busy & !sq[target].std_sent)
  & (act != RETIRE | LoadIsNext() & cmt_ready_loads & lq[LqEnt(lq_head)].view = DONE)
  & (act != COMMIT | StoreIsNext() & cmt_ready_loads & cmt_ready_store)
  & (act != FLUSH_LOAD | lq[target].busy)
  & (act != FLUSH_STORE | sq[target].busy & !sq[target].committed)
  & (act != FLUSH_ANSWER | answer_valid)
  & (issue0 = NO_ISSUE | Issuable(issue0)) & (issue1 = NO_ISSUE | Issuable(issue1))
  & (issue0 = NO_ISSUE | issue1 = NO_ISSUE | IssueEntry(issue0) != IssueEntry(issue1))
==>
var found : boolean; oldest : LqIndex; winner : LqEntry; e : SqEntry; l : LqEntry;
    grant : array [Pipe] of boolean; i : SqIndex; j : LqIndex; sq_now : SqIndex;
    issue : Issue; served : boolean; drain_go : boolean;
begin
  -- store check in S1, against LQ entries visible this cycle
  found := false;
  undefine oldest;
  if s1.valid then Check(s1.index, found, oldest); endif;

  -- completion handshakes, oldest buffered load of each pipe
  if true then
    for m : LqEntry do
      if lq[m].busy then
        if lq[m].stage = BUFFER & !lq[m].behind then
          if lq[m].view != OUTSTANDING then error "completion for a load that is not outstanding"; endif;
          if lq[m].status = DATA then
            lq[m].view := DONE;
          else
            lq[m].view := IDLE;
            undefine lq[m].correct;
          endif;
          for n : LqEntry do
            if lq[n].busy then
              if lq[n].stage = BUFFER & lq[n].pipe = lq[m].pipe & n != m then lq[n].behind := false; endif;
            endif;
          end;
          lq[m].stage := IDLE_STAGE;
          lq[m].behind := false;
          undefine lq[m].pipe;
          undefine lq[m].hit;
          undefine lq[m].status;
          undefine lq[m].bank;
          undefine lq[m].cache;
          if lq[m].view = IDLE then lq[m].fwd_valid := false; undefine lq[m].fwd_index;
            undefine lq[m].fwd_mask; endif;
        endif;
      endif;
    end;
  endif;

  -- violation handshake
  if viol_ready then
    if LqAge(viol_lq) >= LoadCount() then error "violation names a load that is not in the queue"; endif;
    answer_valid := true;
    answer_lq := viol_lq;
    answer_sq := lq[LqEnt(viol_lq)].sq_tail;
    viol_held := false;
    undefine viol_lq;
  endif;

  -- load pipes, oldest stage first
  for m : LqEntry do
    if lq[m].busy then
      if lq[m].stage = L4 then
        if lq[m].status = DATA & lq[m].cache & !lq[m].hit then
          lq[m].status := REPLAY_MISS;
          lq[m].performed := false;
        endif;
        lq[m].behind := exists n : LqEntry do lq[n].busy & lq[n].stage = BUFFER & lq[n].pipe = lq[m].pipe endexists;
        lq[m].stage := BUFFER;
      elsif lq[m].stage = L3 then
        lq[m].stage := L4;
      endif;
    endif;
  end;

  -- forwarding read port in L2, one read serves both on the same store
  for p : Pipe do grant[p] := true; end;
  for m : LqEntry do
    for n : LqEntry do
      if lq[m].busy & lq[n].busy & m != n then
        if lq[m].stage = L2 & lq[n].stage = L2 & lq[m].status = DATA & lq[n].status = DATA
           & lq[m].bank & lq[n].bank then
          if lq[m].fwd_index != lq[n].fwd_index & LqAge(LqIndexOf(m)) > LqAge(LqIndexOf(n)) then
            grant[lq[m].pipe] := false;
          endif;
        endif;
      endif;
    end;
  end;
  for m : LqEntry do
    if lq[m].busy then
      if lq[m].stage = L2 then
        if lq[m].status = DATA & lq[m].bank then
          if !grant[lq[m].pipe] then
            lq[m].status := REPLAY_BANK;
            lq[m].performed := false;
          endif;
        endif;
        lq[m].stage := L3;
      endif;
    endif;
  end;

  -- search in L1 against the SQ as it stands this cycle
  for m : LqEntry do
    if lq[m].busy then
      if lq[m].stage = L1 then
        Search(m);
        lq[m].stage := L2;
      endif;
    endif;
  end;

  -- S2 result into the held violation, older replaces
  if s2.valid then
    if s2.found then
      if !viol_held | LqAge(s2.load) < LqAge(viol_lq) then
        viol_held := true;
        viol_lq := s2.load;
      endif;
    endif;
  endif;

  -- S3 ends the check
  if s3.valid then sq[SqEnt(s3.index)].checked := true; endif;

  -- advance store address pipe
  if s2.valid then s3.valid := true; s3.index := s2.index;
  else KillToken(s3); endif;
  if s1.valid then
    sq[SqEnt(s1.index)].addr_valid := true;
    s2.valid := true;
    s2.index := s1.index;
    s2.found := found;
    if found then
      s2.load := oldest;
      if !block_valid | LqAge(oldest) < LqAge(block_lq) then block_valid := true; block_lq := oldest; endif;
    else
      undefine s2.load;
    endif;
  else
    undefine s2;
    s2.valid := false;
  endif;
  KillToken(s1);

  -- store data pipe, D2 writes both banks
  if d2.valid then
    e := SqEnt(d2.index);
    if !(sq[e].busy & sq[e].std_sent & !sq[e].data_valid & SqIndexOf(e) = d2.index) then
      error "data write lands on an entry that another store owns";
    endif;
    sq[e].data_valid := true;

    -- a drained entry may already be free when its row is read in L2
    for m : LqEntry do
      if lq[m].busy then
        if (lq[m].stage = L2 | lq[m].stage = L3) & lq[m].status = DATA & lq[m].bank then
          if SqEnt(lq[m].fwd_index) = e & lq[m].fwd_index != d2.index then
            error "forwarded row rewritten before its read";
          endif;
        endif;
      endif;
    end;
  endif;
  d2 := d1;
  KillToken(d1);

  -- load issue in L0, LQ entry written at the end of the cycle: age mask from the SQ head, cache read
  for p : Pipe do
    if p = 0 then issue := issue0; else issue := issue1; endif;
    if issue != NO_ISSUE then
      l := IssueEntry(issue);
      ClearPipe(l);
      lq[l].view := OUTSTANDING;
      lq[l].pipe := p;
      lq[l].stage := L1;
      lq[l].hit := issue = FIRST_HIT | issue = SECOND_HIT;
      lq[l].visible := true;
      lq[l].performed := true;
      for s : SqEntry do lq[l].age_mask[s] := false; end;
      i := sq_head;
      while i != lq[l].sq_tail do lq[l].age_mask[SqEnt(i)] := true; i := SqNext(i); end;
      -- the cache holds a byte's writer once its drain is two cycles old
      for k : Lane do
        served := true;
        if Writer(l, k, i) then
          if !sq[SqEnt(i)].drained then served := false;
          elsif sq[SqEnt(i)].age != 2 then served := false;
          endif;
        endif;
        lq[l].cache_ok[k] := served;
      end;
    endif;
  end;

  -- drained entries age and leave at the end of d + 2
  for s : SqEntry do
    if sq[s].busy then
      if sq[s].drained then
        if sq[s].age = 2 then
          assert SqEnt(sq_head) = s "drained entry is not the SQ head";
          FreeStore(s);
          sq_head := SqNext(sq_head);
        else
          sq[s].age := 2;
        endif;
      endif;
    endif;
  end;

  -- drain accepted as soon as a committed store waits
  drain_go := exists e : SqEntry do sq[e].busy & sq[e].committed & !sq[e].drained endexists;
  if drain_go then
    i := sq_head;
    while sq[SqEnt(i)].drained do i := SqNext(i); end;
    e := SqEnt(i);
    if log_count = 0 then error "drain of a store that was never committed"; endif;
    if commit_log[0] != i then error "drain out of commit order"; endif;
    sq[e].drained := true;
    sq[e].age := 1;
    if log_count = 2 then commit_log[0] := commit_log[1]; endif;
    log_count := log_count - 1;
    undefine commit_log[log_count];
  endif;

  -- core action
  switch act
  case LOAD_LOW, LOAD_BOTH:
    l := LqEnt(lq_tail);
    lq[l].busy := true;
    lq[l].addr := target;
    lq[l].mask[0] := true;
    lq[l].mask[1] := act = LOAD_BOTH;
    lq[l].sq_tail := sq_tail;
    lq[l].view := IDLE;
    lq[l].visible := false;
    lq[l].performed := false;
    ClearPipe(l);
    lq_tail := LqNext(lq_tail);
    budget := budget - 1;
  case STORE_LOW, STORE_HIGH, STORE_BOTH:
    e := SqEnt(sq_tail);
    sq[e].busy := true;
    sq[e].addr := target;
    sq[e].mask[0] := act != STORE_HIGH;
    sq[e].mask[1] := act != STORE_LOW;
    sq[e].lq_tail := lq_tail;
    sq[e].sta_sent := false;
    sq[e].std_sent := false;
    sq[e].addr_valid := false;
    sq[e].checked := false;
    sq[e].data_valid := false;
    sq[e].committed := false;
    sq[e].drained := false;
    undefine sq[e].age;
    sq_tail := SqNext(sq_tail);
    budget := budget - 1;
  case STORE_ADDR:
    sq[target].sta_sent := true;
    s1.valid := true;
    s1.index := SqIndexOf(target);
  case STORE_DATA:
    sq[target].std_sent := true;
    d1.valid := true;
    d1.index := SqIndexOf(target);
  case RETIRE:
    l := LqEnt(lq_head);
    if !lq[l].correct then error "retired load has bytes out of program order"; endif;
    FreeLoad(l);
    lq_head := LqNext(lq_head);
  case COMMIT:
    i := OldestOpenStore();
    sq[SqEnt(i)].committed := true;
    commit_log[log_count] := i;
    log_count := log_count + 1;
  case FLUSH_LOAD:
    Flush(LqIndexOf(target), lq[target].sq_tail);
  case FLUSH_STORE:
    Flush(sq[target].lq_tail, SqIndexOf(target));
  case FLUSH_ANSWER:
    Flush(answer_lq, answer_sq);
    answer_valid := false;
    undefine answer_lq;
    undefine answer_sq;
  else
  endswitch;

  -- registered commit readiness for the next cycle
  i := OldestOpenStore();
  cmt_ready_store := i = sq_tail | sq[SqEnt(i)].checked & sq[SqEnt(i)].data_valid;
  cmt_ready_loads := !viol_held & !block_valid
                     & (LOADS_RETIRE_WITHOUT_STORE | cmt_ready_store);
end;
endruleset;

-- the run ends with both queues empty once the budget is spent
rule "program ended"
  budget = 0 & LoadCount() = 0 & StoreCount() = 0
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "ownership: SQ entries busy exactly between head and tail"
  forall e : SqEntry do
    sq[e].busy = (exists i : SqIndex do SqAge(i) < StoreCount() & SqEnt(i) = e endexists)
  endforall;

invariant "ownership: LQ entries busy exactly between head and tail"
  forall e : LqEntry do
    lq[e].busy = (exists i : LqIndex do LqAge(i) < LoadCount() & LqEnt(i) = e endexists)
  endforall;

invariant "ownership: store data in flight names a live store"
  (d1.valid -> SqAge(d1.index) < StoreCount()) & (d2.valid -> SqAge(d2.index) < StoreCount());

invariant "ownership: held violation names a live load"
  viol_held -> LqAge(viol_lq) < LoadCount();

invariant "order: committed stores were checked and written"
  forall e : SqEntry do sq[e].busy -> (sq[e].committed -> sq[e].checked & sq[e].data_valid) endforall;

-- Progress is proved in the message model. Here a load in the pipe must
-- reach its completion, which the stage sequence bounds at five cycles.
invariant "progress: no load waits in the buffer behind a missing head"
  forall l : LqEntry do
    (lq[l].busy & lq[l].stage = BUFFER & lq[l].behind)
      -> exists n : LqEntry do n != l & lq[n].busy & lq[n].stage = BUFFER & !lq[n].behind
         & lq[n].pipe = lq[l].pipe endexists
  endforall;
