-- ===========================================================================
-- issue.m : bank summaries and issue pipeline model
-- ===========================================================================

const
  BANKS        : 2;
  STAMP_MOD    : 8;       -- class_seq and posted_stamp modulus
  STAMP_HALF   : 4;
  CAP_P        : 2;       -- header slots per bank
  CAP_NP       : 3;
  CAP_CPL      : 2;
  CAP_MAX      : 3;
  MAX_LINES    : 2;

  -- 0: free class, discard and lines per TLP; 1: posted wrap past three waiting
  -- reads; 2: all classes with discards
  SCRIPT       : 0;
  TOTAL        : 4;

  -- Fault switch for the broken runs: 0 none, 1 ordered bit for heads only,
  -- 2 no bypass of a same-cycle header write, 3 discard pop not counted in its class,
  -- 4 no posted order for reads and completions, 5 compares taken without the
  -- pops since they were made, 6 compares picked by the pops of one edge too many
  FAULT        : 0;

  -- pop register to top summary register, in edges
  REFRESH      : 5;

  P   : 0;
  NP  : 1;
  CPL : 2;

type
  bank_t   : 0..BANKS - 1;
  class_t  : 0..2;
  id_t     : 0..TOTAL - 1;
  count_t  : 0..TOTAL;
  slot_t   : 0..CAP_MAX - 1;
  fill_t   : 0..CAP_MAX;
  stamp_t  : 0..STAMP_MOD - 1;
  lines_t  : 0..MAX_LINES;
  entry_t  : 0..1;
  history_t : 0..REFRESH - 1;
  pending_t : 0..REFRESH;

  -- sideband of a committed TLP (class_seq, posted_stamp, discard, lines)
  tlp_t : record
    cls     : class_t;
    seq     : stamp_t;
    stamp   : stamp_t;
    discard : boolean;
    lines   : lines_t;
  end;

  pop_t : record
    valid : boolean;
    bank  : bank_t;
    cls   : class_t;
  end;

  -- side holds the sideband flops of a slot, ram the header RAM word
  queue_t : record
    side     : array [slot_t] of id_t;
    ram      : array [slot_t] of id_t;
    headReg  : id_t;
    succReg  : id_t;
    head     : slot_t;    -- slot of the head register entry
    fill     : fill_t;    -- committed entries from head on, popped ones until they shift out
    readNext : slot_t;    -- slot after the pops already sampled
    ordered  : fill_t;    -- ordered prefix from head on
  end;

  read_t : record
    valid : boolean;
    cls   : class_t;
    slot  : slot_t;
    data  : id_t;
  end;

  bank_state_t : record
    queue       : array [class_t] of queue_t;
    input       : pop_t;
    read        : read_t;
    postedCount : stamp_t;
  end;

  -- match[k] and stampOk[k] are the compares with the issued counts plus k,
  -- made when the entry was registered first
  ahead_t : 0..REFRESH - 2;

  summary_t : record
    valid   : boolean;
    id      : id_t;
    ordered : boolean;
    match   : array [ahead_t] of boolean;
    stampOk : array [ahead_t] of boolean;
  end;

var
  -- banks
  bank : array [bank_t] of bank_state_t;

  -- issue unit: summary registers by the banks, near registers in the centre
  compared   : array [bank_t] of array [class_t] of array [entry_t] of summary_t;
  near       : array [bank_t] of array [class_t] of array [entry_t] of summary_t;
  popHistory : array [history_t] of pop_t;   -- [0] is the pop register
  issued     : array [class_t] of stamp_t;
  issuedCopy : array [class_t] of stamp_t;   -- the banks' copies, one edge behind
  popPosted  : stamp_t;                      -- pop_posted_count register
  credit     : array [class_t] of boolean;   -- room for one TLP and its lines
  busBusy    : 0..MAX_LINES - 1;
  lastClass  : class_t;

  -- splitter side and bookkeeping
  tlp            : array [id_t] of tlp_t;
  committed      : count_t;
  classCommitted : array [class_t] of stamp_t;
  postedCommitted : stamp_t;
  queued         : array [bank_t] of array [class_t] of fill_t;
  done           : array [id_t] of boolean;
  doneCount      : count_t;
  postedDone     : count_t;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function Capacity(cls : class_t) : fill_t;
begin
  if cls = P then return CAP_P; end;
  if cls = NP then return CAP_NP; end;
  return CAP_CPL;
end;

function Wrap(slot : 0..2 * CAP_MAX; cls : class_t) : slot_t;
begin
  return slot % Capacity(cls);
end;

function StampOk(count : stamp_t; stamp : stamp_t) : boolean;
begin
  return (count + STAMP_MOD - stamp) % STAMP_MOD < STAMP_HALF;
end;

function Pending(b : bank_t; cls : class_t) : pending_t;
var
  n : pending_t;
begin
  n := 0;
  for h : history_t do
    if popHistory[h].valid & popHistory[h].bank = b & popHistory[h].cls = cls then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Pops of a class since the issued counts that the near registers were
-- compared with (the copies trail the counts by one edge)
function Ahead(cls : class_t) : ahead_t;
var
  n : ahead_t;
begin
  n := 0;
  for h := 0 to REFRESH - 2 do
    if popHistory[h].valid & popHistory[h].cls = cls & (h <= REFRESH - 3 | FAULT = 6)
       & n < REFRESH - 2 & FAULT != 5 then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Oldest TLP of a bank and class that the top has not popped
function Oldest(b : bank_t; cls : class_t; var id : id_t) : boolean;
begin
  for j : id_t do
    if j < committed & j % BANKS = b & !done[j] then
      if tlp[j].cls = cls then
        id := j;
        return true;
      end;
    end;
  end;
  return false;
end;

-- Script 1 puts three reads into bank 0 ahead of thirteen posted writes (one
-- discarded). Script 2 is C P* N C* P C N* P C P, starred TLPs discarded.
function ScriptClass(n : count_t) : class_t;
begin
  if SCRIPT = 1 then
    if n = 0 | n = 2 | n = 4 then return NP; end;
    return P;
  end;
  if n = 2 | n = 6 then return NP; end;
  if n = 0 | n = 3 | n = 5 | n = 8 then return CPL; end;
  return P;
end;

function ScriptDiscard(n : count_t) : boolean;
begin
  if SCRIPT = 1 then
    return n = 7;
  end;
  return n = 1 | n = 3 | n = 6;
end;

function ScriptLines(n : count_t) : lines_t;
begin
  if SCRIPT = 1 then
    if ScriptClass(n) = P then return 1; end;
    return 0;
  end;
  if ScriptClass(n) = NP then return 0; end;
  return 2 * (n % 2);
end;

-- ---------------------------------------------------------------------------
-- Issue decision (from the issue unit's registers)
-- ---------------------------------------------------------------------------

procedure Decide(var pop : pop_t; var popId : id_t);
var
  found    : boolean;
  cls      : class_t;
  id       : id_t;
  oldest   : id_t;
  eligible : array [class_t] of boolean;
  matched  : array [class_t] of boolean;
  choice   : array [class_t] of pop_t;
  choiceId : array [class_t] of id_t;
begin
  -- The next TLP of a class is the entry whose sequence number matches the
  -- class count, whatever its position: an entry whose pop is still in flight
  -- no longer matches.
  for c : class_t do
    eligible[c] := false;
    matched[c] := false;
    undefine choice[c];
    undefine choiceId[c];
    for b : bank_t do
      for e : entry_t do
        if near[b][c][e].valid & near[b][c][e].match[Ahead(c)] then
          id := near[b][c][e].id;
          assert !matched[c] "two entries match the count of their class";
          assert Oldest(b, c, oldest) & oldest = id "summary entry taken is not the oldest queued TLP";
          matched[c] := true;
          if (c = P | near[b][c][e].ordered | near[b][c][e].stampOk[Ahead(P)] | FAULT = 4)
             & (tlp[id].discard | credit[c])
             & (tlp[id].lines = 0 | busBusy = 0) then
            eligible[c] := true;
            choice[c].valid := true;
            choice[c].bank := b;
            choice[c].cls := c;
            choiceId[c] := id;
          end;
        end;
      end;
    end;
  end;

  -- round robin from the class after the last one served
  undefine pop;
  undefine popId;
  pop.valid := false;
  found := false;
  for k := 1 to 3 do
    cls := (lastClass + k) % 3;
    if !found & eligible[cls] then
      pop := choice[cls];
      popId := choiceId[cls];
      found := true;
    end;
  end;
end;

procedure CheckIssue(pop : pop_t; id : id_t);
begin
  assert !done[id] "TLP issued twice";
  assert id % BANKS = pop.bank "TLP issued from a bank that does not hold it";
  assert tlp[id].cls = pop.cls "TLP issued in the wrong class";
  for j : id_t do
    if j < id & !done[j] then
      assert tlp[j].cls != pop.cls "TLP issued ahead of an older one of its class";
      assert tlp[j].cls != P "request or completion passed an older posted request";
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Bank pipeline
-- ---------------------------------------------------------------------------

-- Pop sampled two edges ago leaves the head register; its header goes out now.
procedure Shift(b : bank_t; read : read_t);
begin
  alias q : bank[b].queue[read.cls] do
    assert !isundefined(q.headReg) "no header for an issued TLP";
    assert q.headReg = q.side[q.head] "header issued is not the one committed";
    undefine q.side[q.head];
    undefine q.ram[q.head];
    if isundefined(q.succReg) then
      undefine q.headReg;
    else
      q.headReg := q.succReg;
    end;
    if isundefined(read.data) then
      undefine q.succReg;
    else
      q.succReg := read.data;
    end;
    q.head := Wrap(q.head + 1, read.cls);
    q.fill := q.fill - 1;

    -- registers past the fill hold no entry (a later commit writes them directly)
    if q.fill < 1 then
      undefine q.headReg;
    end;
    if q.fill < 2 then
      undefine q.succReg;
    end;
    if q.ordered > 0 then
      q.ordered := q.ordered - 1;
    end;
  end;
end;

procedure OrderedPointer(b : bank_t; cls : class_t; count : stamp_t);
begin
  alias q : bank[b].queue[cls] do
    if q.ordered < q.fill & (FAULT != 1 | q.ordered = 0) then
      alias entry : tlp[q.side[Wrap(q.head + q.ordered, cls)]] do
        -- an entry already popped holds no record
        if isundefined(entry.stamp) then
          q.ordered := q.ordered + 1;
        elsif StampOk(count, entry.stamp) then
          q.ordered := q.ordered + 1;
        end;
      end;
    end;
  end;
end;

-- Bank summary as the top registers it, with the compares of the way in
function BankSummary(b : bank_t; cls : class_t; e : entry_t) : summary_t;
var
  s : summary_t;
begin
  undefine s;
  alias q : bank[b].queue[cls] do
    s.valid := q.fill > e;
    if s.valid then
      s.id := q.side[Wrap(q.head + e, cls)];
      s.ordered := cls != P & q.ordered > e;
      -- an entry the top has popped holds no record until it shifts out
      for k : ahead_t do
        if done[s.id] then
          s.match[k] := false;
          s.stampOk[k] := false;
        else
          s.match[k] := tlp[s.id].seq = (issuedCopy[cls] + k) % STAMP_MOD;
          s.stampOk[k] := cls != P & StampOk((issuedCopy[P] + k) % STAMP_MOD, tlp[s.id].stamp);
        end;
      end;
    else
      s.ordered := false;
    end;
  end;
  return s;
end;

-- ---------------------------------------------------------------------------
-- One clock edge
-- ---------------------------------------------------------------------------

procedure Clock(commit : boolean; cls : class_t; discard : boolean; lines : lines_t;
                creditReturn : 0..3);
var
  pop      : pop_t;
  popId    : id_t;
  oldPop   : pop_t;
  oldRead  : read_t;
  oldCount : stamp_t;
  sampled  : array [bank_t] of array [class_t] of array [entry_t] of summary_t;
  target   : bank_t;
  discardIssued : boolean;
  bypass        : boolean;
  linesIssued   : lines_t;
  slot     : slot_t;
  id       : id_t;
begin
  -- decision and summary capture use the state before the edge
  Decide(pop, popId);
  for b : bank_t do
    for c : class_t do
      for e : entry_t do
        sampled[b][c][e] := BankSummary(b, c, e);
      end;
    end;
  end;

  -- banks
  for b : bank_t do
    oldPop := bank[b].input;
    oldRead := bank[b].read;
    oldCount := bank[b].postedCount;

    for c : class_t do
      if c != P then
        OrderedPointer(b, c, oldCount);
      end;
    end;

    if oldRead.valid then
      Shift(b, oldRead);
    end;

    undefine bank[b].read;
    bank[b].read.valid := false;
    if oldPop.valid then
      alias q : bank[b].queue[oldPop.cls] do
        bank[b].read.valid := true;
        bank[b].read.cls := oldPop.cls;
        bank[b].read.slot := Wrap(q.readNext + 2, oldPop.cls);
        if isundefined(q.ram[bank[b].read.slot]) then
          undefine bank[b].read.data;
        else
          bank[b].read.data := q.ram[bank[b].read.slot];
        end;
        q.readNext := Wrap(q.readNext + 1, oldPop.cls);
      end;
    end;

    if popHistory[0].valid & popHistory[0].bank = b then
      bank[b].input := popHistory[0];
    else
      undefine bank[b].input;
      bank[b].input.valid := false;
    end;
    bank[b].postedCount := popPosted;
  end;

  -- commit from the splitter
  if commit then
    id := committed;
    target := id % BANKS;
    tlp[id].cls := cls;
    tlp[id].seq := classCommitted[cls];
    tlp[id].stamp := postedCommitted;
    tlp[id].discard := discard;
    tlp[id].lines := lines;
    classCommitted[cls] := (classCommitted[cls] + 1) % STAMP_MOD;
    if cls = P then
      postedCommitted := (postedCommitted + 1) % STAMP_MOD;
    end;
    committed := committed + 1;
    queued[target][cls] := queued[target][cls] + 1;

    alias q : bank[target].queue[cls] do
      assert q.fill < Capacity(cls) "header slot rewritten before its entry left";
      slot := Wrap(q.head + q.fill, cls);
      q.side[slot] := id;
      q.ram[slot] := id;
      if q.fill = 0 then
        q.headReg := id;
      elsif q.fill = 1 then
        q.succReg := id;
      end;
      q.fill := q.fill + 1;

      -- the RAM returns the old word for a read of the slot written at the same edge
      bypass := bank[target].read.valid & bank[target].read.cls = cls
                & bank[target].read.slot = slot;
      if bypass & FAULT != 2 then
        bank[target].read.data := id;
      end;
      cover "header committed into the slot being read"
        SCRIPT != 1 | FAULT != 0 | bypass;
    end;
  end;

  -- issue unit registers: the summary with its compares, then the near copy
  for b : bank_t do
    for c : class_t do
      for e : entry_t do
        if REFRESH = 5 then
          near[b][c][e] := compared[b][c][e];
          compared[b][c][e] := sampled[b][c][e];
        else
          near[b][c][e] := sampled[b][c][e];
        end;
      end;
    end;
  end;
  for h := REFRESH - 1 to 1 by -1 do
    popHistory[h] := popHistory[h - 1];
  end;
  popHistory[0] := pop;

  -- the broadcast posted count and the banks' copies are the counts before
  -- this edge's decision
  popPosted := issued[P];
  issuedCopy := issued;

  if busBusy > 0 then
    busBusy := busBusy - 1;
  end;
  if pop.valid then
    cover "successor issued while the pop of its head is in flight"
      FAULT != 0 | Pending(pop.bank, pop.cls) = 1;
    CheckIssue(pop, popId);
    done[popId] := true;
    discardIssued := tlp[popId].discard;
    cover "discarded TLP popped in its turn" FAULT != 0 | discardIssued;
    linesIssued := tlp[popId].lines;
    undefine tlp[popId];
    doneCount := doneCount + 1;
    if pop.cls = P then
      postedDone := postedDone + 1;
    end;
    queued[pop.bank][pop.cls] := queued[pop.bank][pop.cls] - 1;
    if !(FAULT = 3 & discardIssued) then
      issued[pop.cls] := (issued[pop.cls] + 1) % STAMP_MOD;
    end;
    if !discardIssued then
      credit[pop.cls] := false;
    end;
    if linesIssued > 0 then
      busBusy := linesIssued - 1;
    end;
    lastClass := pop.cls;
  end;

  -- fabric credit return
  if creditReturn >= 1 then
    credit[creditReturn - 1] := true;
  end;
end;

-- ---------------------------------------------------------------------------
-- Rules
-- ---------------------------------------------------------------------------

-- Free TLPs: writes carry two lines, reads none, completions either.
function FreeLines(cls : class_t; lines : lines_t) : boolean;
begin
  if cls = P then return lines = 2; end;
  if cls = NP then return lines = 0; end;
  return lines != 1;
end;

-- A credit returned before a TLP of its class is waiting would sit unused.
function CreditOk(creditReturn : 0..3) : boolean;
begin
  if creditReturn = 0 then
    return true;
  end;
  if credit[creditReturn - 1] then
    return false;
  end;
  for j : id_t do
    if j < committed & !done[j] then
      if tlp[j].cls = creditReturn - 1 then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A slot takes a new TLP only after its old entry has left the head register.
function SpaceOk(cls : class_t) : boolean;
var
  b : bank_t;
begin
  b := committed % BANKS;
  return queued[b][cls] < Capacity(cls)
       & (bank[b].queue[cls].fill < Capacity(cls)
          | (bank[b].read.valid & bank[b].read.cls = cls));
end;

ruleset creditReturn : 0..3 do
  rule "clock"
    CreditOk(creditReturn)
  ==>
  begin
    Clock(false, P, false, 0, creditReturn);
  end;

  ruleset cls : class_t; discard : boolean; lines : lines_t do
    rule "clock with commit"
      CreditOk(creditReturn) & committed < TOTAL & SpaceOk(cls)
      & (SCRIPT = 0 & FreeLines(cls, lines)
         | (cls = ScriptClass(committed) & discard = ScriptDiscard(committed)
            & lines = ScriptLines(committed)))
    ==>
    begin
      Clock(true, cls, discard, lines, creditReturn);
    end;
  end;
end;

startstate
begin
  undefine bank;
  for b : bank_t do
    for c : class_t do
      bank[b].queue[c].head := 0;
      bank[b].queue[c].fill := 0;
      bank[b].queue[c].readNext := 0;
      bank[b].queue[c].ordered := 0;
    end;
    bank[b].input.valid := false;
    bank[b].read.valid := false;
    bank[b].postedCount := 0;
  end;

  for b : bank_t do
    for c : class_t do
      for e : entry_t do
        undefine near[b][c][e];
        near[b][c][e].valid := false;
        near[b][c][e].ordered := false;
        undefine compared[b][c][e];
        compared[b][c][e].valid := false;
        compared[b][c][e].ordered := false;
      end;
    end;
  end;
  for h : history_t do
    undefine popHistory[h];
    popHistory[h].valid := false;
  end;
  for c : class_t do
    issued[c] := 0;
    issuedCopy[c] := 0;
    credit[c] := false;
    classCommitted[c] := 0;
  end;
  popPosted := 0;
  busBusy := 0;
  lastClass := CPL;

  undefine tlp;
  committed := 0;
  postedCommitted := 0;
  for b : bank_t do
    for c : class_t do
      queued[b][c] := 0;
    end;
  end;
  for i : id_t do
    done[i] := false;
  end;
  doneCount := 0;
  postedDone := 0;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

liveness "every committed TLP issues"
  doneCount = TOTAL;

cover "posted count passed a waiting read by more than the stamp counts"
  SCRIPT != 1 | FAULT != 0 | (postedDone > STAMP_MOD & committed > 4 & !done[2] & !done[4]);

cover "three reads waiting in one bank"
  SCRIPT != 1 | FAULT != 0 | bank[0].queue[NP].fill = 3;
