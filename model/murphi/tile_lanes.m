-- ============================================================================
-- tile_lanes.m : grid_tile lane pipeline, hazards and clears
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Run bounds and limits
-- ----------------------------------------------------------------------------

const
  NUM_UPDATES      : 4;
  NUM_CLEARS       : 1;
  NUM_QUERIES      : 2;
  QUERY_SLOTS      : 4;
  WRITE_LIMIT      : 14;
  QUERY_LIMIT      : 10;
  CLEAR_LIMIT      : WRITE_LIMIT + 2;
  WRITTEN_WORDS    : 4;
  CLEAR_INPUTS     : (NUM_CLEARS > 0 ? 6 : 0);
  QUERY_INPUTS     : (NUM_QUERIES > 0 ? 8 : 0);

  -- Rules added after model checking
  RULE_CLEAR_DRAIN : true;
  RULE_LANE_ORDER  : true;

  -- Planted fault, 0 for none
  FAULT            : 0;

  GENERATION       : NUM_UPDATES + 1;
  MAX_VALUE        : (NUM_CLEARS + 1) * GENERATION - 1;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  lane_t   : 0..1;
  bank_t   : 0..1;
  cell_t   : 0..7;
  word_t   : 0..3;
  value_t  : 0..MAX_VALUE;
  age_t    : 0..WRITE_LIMIT;
  qseq_t   : 1..NUM_QUERIES + 1;
  slot_t   : 0..QUERY_SLOTS - 1;

  -- val is the value the update writes, so the operand must be val - 1
  update_t : record
    cell   : cell_t;
    val    : value_t;
    age    : age_t;
    data   : value_t;
    bypass : 0..2;
  end;

  lane_state_t : record
    skid    : update_t;
    port    : update_t;
    issue   : update_t;
    sample  : update_t;
    read    : update_t;
    select  : update_t;
    combine : update_t;
    result  : update_t;
    staged  : update_t;
    written : array [1..4] of update_t;
    ready   : boolean;
  end;

  query_t : record
    seq   : qseq_t;
    cell  : cell_t;
    least : value_t;
    age   : age_t;
    data  : value_t;
  end;

  strip_t : record
    val   : value_t;
    axis  : 0..1;
    index : 0..1;
    first : 0..1;
    step  : 0..1;
    age   : 0..CLEAR_LIMIT;
  end;

  clear_write_t : record
    val  : value_t;
    word : 0..1;
    mask : 0..2;
  end;

  clear_writes_t : array [bank_t] of clear_write_t;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  lanes        : array [lane_t] of lane_state_t;
  query_wait   : array [slot_t] of query_t;
  query_issue  : query_t;
  query_sample : query_t;
  query_read   : query_t;
  query_last   : boolean;
  clearing     : strip_t;
  clear_writes : clear_writes_t;
  clear_staged : clear_writes_t;
  clr_ready    : boolean;
  mem          : array [cell_t] of value_t;

  -- clear and query inputs of the coming edge
  picked       : boolean;
  pick_clear   : 0..6;
  pick_query   : 0..8;

  -- symmetry breaking
  bank_used    : boolean;
  word_used    : boolean;
  half_used    : boolean;

  -- reference
  expected     : array [cell_t] of value_t;
  updates_in   : 0..NUM_UPDATES;
  clears_in    : 0..NUM_CLEARS;
  queries_in   : 0..NUM_QUERIES;
  rsp_next     : qseq_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function BankOf(c : cell_t) : bank_t;
begin
  return c / 4;
end;

function WordOf(c : cell_t) : word_t;
begin
  return c / 2;
end;

function WriteWord(b : bank_t; w : clear_write_t) : word_t;
begin
  return b * 2 + w.word;
end;

function WriteCovers(b : bank_t; w : clear_write_t; c : cell_t) : boolean;
begin
  return !isundefined(w.val) & WordOf(c) = WriteWord(b, w) & (w.mask = 2 | w.mask = c % 2);
end;

function StripCovers(axis : 0..1; index : 0..1; c : cell_t) : boolean;
begin
  if axis = 0 then
    return c % 2 = index;
  end;
  return (c / 2) % 2 = index;
end;

function LaneBusy(l : lane_t) : boolean;
begin
  alias s : lanes[l] do
    return !isundefined(s.skid.cell) | !isundefined(s.port.cell) | !isundefined(s.issue.cell) | !isundefined(s.sample.cell)
           | !isundefined(s.read.cell) | !isundefined(s.select.cell) | !isundefined(s.combine.cell) | !isundefined(s.result.cell);
  end;
end;

function QueryCount() : 0..QUERY_SLOTS + 3;
var
  n : 0..QUERY_SLOTS + 3;
begin
  n := 0;
  for k : slot_t do
    if !isundefined(query_wait[k].seq) then
      n := n + 1;
    end;
  end;
  if !isundefined(query_issue.seq) then
    n := n + 1;
  end;
  if !isundefined(query_sample.seq) then
    n := n + 1;
  end;
  if !isundefined(query_read.seq) then
    n := n + 1;
  end;
  return n;
end;

function Idle() : boolean;
begin
  for b : bank_t do
    if !isundefined(clear_writes[b].val) | !isundefined(clear_staged[b].val) then
      return false;
    end;
  end;
  for l : lane_t do
    if !isundefined(lanes[l].staged.cell) then
      return false;
    end;
  end;
  return !LaneBusy(0) & !LaneBusy(1) & QueryCount() = 0 & isundefined(clearing.val);
end;

-- in-flight update accepted before a clear of its cell
function Overtaken(u : update_t; c : cell_t; v : value_t) : boolean;
begin
  return !isundefined(u.cell) & u.cell = c & u.val / GENERATION < v / GENERATION;
end;

-- ----------------------------------------------------------------------------
-- Issue stage checks
-- ----------------------------------------------------------------------------

-- A read issued now is sampled on the edge that lands these writes. Updates
-- skip the clear write register, as the RTL does, and the read collision
-- assertion shows that none can be waiting at the port while it is loaded.
function Collides(w : word_t; query : boolean) : boolean;
begin
  for l : lane_t do
    if !isundefined(lanes[l].result.cell) & WordOf(lanes[l].result.cell) = w then
      return true;
    end;
  end;
  if query then
    for b : bank_t do
      if !isundefined(clear_writes[b].val) & WriteWord(b, clear_writes[b]) = w then
        return true;
      end;
    end;
  end;
  return false;
end;

function DirectlyBehind(c : cell_t) : boolean;
begin
  for l : lane_t do
    if !isundefined(lanes[l].issue.cell) then
      if lanes[l].issue.cell = c then
        return true;
      end;
    end;
  end;
  return false;
end;

-- an older update to the same cell still waits in the other lane
function PassesOlder(l : lane_t; c : cell_t; age : age_t) : boolean;
begin
  alias s : lanes[1 - l] do
    if !isundefined(s.port.cell) & s.port.cell = c & (s.port.age > age | (s.port.age = age & l = 1)) then
      return true;
    end;
    if !isundefined(s.skid.cell) & s.skid.cell = c & (s.skid.age > age | (s.skid.age = age & l = 1)) then
      return true;
    end;
  end;
  return false;
end;

function WrittenNow(w : word_t) : boolean;
begin
  for l : lane_t do
    if !isundefined(lanes[l].staged.cell) & WordOf(lanes[l].staged.cell) = w then
      return true;
    end;
  end;
  for b : bank_t do
    if !isundefined(clear_staged[b].val) & WriteWord(b, clear_staged[b]) = w then
      return true;
    end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Select stage forwarding
-- ----------------------------------------------------------------------------

-- Newest source first. A match in the combine stage is taken later from the
-- result register, because its result is not ready at select.
procedure Forward(var u : update_t);
var
  found : boolean;
begin
  u.bypass := 0;
  found := false;

  for l : lane_t do
    if !found & !isundefined(lanes[l].combine.cell) & lanes[l].combine.cell = u.cell then
      u.bypass := l + 1;
      found := true;
    end;
  end;

  for l : lane_t do
    if FAULT != 1 & !found & !isundefined(lanes[l].result.cell) & lanes[l].result.cell = u.cell then
      u.data := lanes[l].result.val;
      found := true;
    end;
  end;

  for l : lane_t do
    if !found & !isundefined(lanes[l].staged.cell) & lanes[l].staged.cell = u.cell then
      u.data := lanes[l].staged.val;
      found := true;
    end;
  end;

  for k : 1..4 do
    for l : lane_t do
      if !found & !isundefined(lanes[l].written[k].cell) & lanes[l].written[k].cell = u.cell then
        assert k = 1 | lanes[l].written[k].val = u.data "older written word differs from the read";
        u.data := lanes[l].written[k].val;
        found := true;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Bookkeeping
-- ----------------------------------------------------------------------------

procedure Older(var u : update_t);
begin
  if !isundefined(u.cell) & u.age < WRITE_LIMIT then
    u.age := u.age + 1;
  end;
end;

procedure OlderQuery(var q : query_t);
begin
  if !isundefined(q.seq) & q.age < WRITE_LIMIT then
    q.age := q.age + 1;
  end;
end;

-- keep only what the later stages read
procedure Trim(var u : update_t);
begin
  undefine u.age;
  undefine u.data;
  undefine u.bypass;
end;

procedure Accept(l : lane_t; c : cell_t);
var
  u : update_t;
begin
  undefine u;
  expected[c] := expected[c] + 1;
  u.cell := c;
  u.val := expected[c];
  u.age := 0;
  updates_in := updates_in + 1;
  if isundefined(lanes[l].port.cell) then
    lanes[l].port := u;
  else
    assert isundefined(lanes[l].skid.cell) "skid buffer overrun";
    lanes[l].skid := u;
  end;
end;

startstate
begin
  undefine lanes;
  for l : lane_t do
    lanes[l].ready := true;
  end;
  undefine query_wait;
  undefine query_issue;
  undefine query_sample;
  undefine query_read;
  query_last := false;
  undefine clearing;
  undefine clear_writes;
  undefine clear_staged;
  clr_ready := true;
  picked := false;
  undefine pick_clear;
  undefine pick_query;
  bank_used := false;
  word_used := false;
  half_used := false;
  for c : cell_t do
    mem[c] := 0;
    expected[c] := 0;
  end;
  updates_in := 0;
  clears_in := 0;
  queries_in := 0;
  rsp_next := 1;
end;

-- ----------------------------------------------------------------------------
-- One clk_map edge
-- ----------------------------------------------------------------------------

-- Inputs are 0 for idle, else the cell plus one. Clears 1 to 4 are columns
-- (half, first word) and 5 and 6 rows (word). A clear or query input is
-- picked in a step of its own ahead of the edge, which keeps the number of
-- rule instances low.
--
-- The model is symmetric in bank, word and half, so the first input to tell
-- the two values of a bit apart is given the value 0. Inputs of one edge are
-- taken in the order clear, query, lane 0, lane 1.

function ClearAllowed(clr_in : 0..6) : boolean;
begin
  return (clr_in > 4 | half_used | (clr_in - 1) % 2 = 0)
         & (word_used | clr_in = 1 | clr_in = 2 | clr_in = 5);
end;

function CellAllowed(c : cell_t; clr_in : 0..6) : boolean;
begin
  return (bank_used | BankOf(c) = 0) & (word_used | clr_in > 0 | (c / 2) % 2 = 0)
         & (half_used | (clr_in >= 1 & clr_in <= 4) | c % 2 = 0);
end;

ruleset clr_in : 0..CLEAR_INPUTS; qry_in : 0..QUERY_INPUTS do
rule "clear and query inputs"
  !picked & (clr_in > 0 | qry_in > 0)
  & (clr_in = 0 | (clr_ready & clears_in < NUM_CLEARS & ClearAllowed(clr_in)))
  & (qry_in = 0 | (!query_last & queries_in < NUM_QUERIES & QueryCount() < QUERY_SLOTS))
  & (qry_in = 0 | CellAllowed(qry_in - 1, clr_in))
==>
begin
  picked := true;
  pick_clear := clr_in;
  pick_query := qry_in;
end;
end;

ruleset in0 : 0..8; in1 : 0..8 do
rule "edge"
  (in0 = 0 | (lanes[0].ready & updates_in < NUM_UPDATES))
  & (in1 = 0 | (lanes[1].ready & updates_in + (in0 > 0 ? 1 : 0) < NUM_UPDATES))
  & (in0 = 0 | (picked & pick_query > 0) | CellAllowed(in0 - 1, picked ? pick_clear : 0))
  & (in1 = 0 | (picked & pick_query > 0) | in0 > 0 | CellAllowed(in1 - 1, picked ? pick_clear : 0))
==>
var
  now      : clear_writes_t;
  ok       : array [lane_t] of boolean;
  go       : array [lane_t] of boolean;
  clear_go : boolean;
  query_go : boolean;
  held     : boolean;
  writes   : 0..3;
  operand  : value_t;
  q        : query_t;
  placed   : boolean;
  clr_in   : 0..6;
  qry_in   : 0..8;
begin
  clr_in := 0;
  qry_in := 0;
  if picked then
    clr_in := pick_clear;
    qry_in := pick_query;
    picked := false;
    undefine pick_clear;
    undefine pick_query;
  end;
  if clr_in > 0 then
    word_used := true;
    if clr_in <= 4 then
      half_used := true;
    end;
  end;
  if qry_in > 0 | in0 > 0 | in1 > 0 then
    bank_used := true;
    word_used := true;
    half_used := true;
  end;

  -- ages
  for l : lane_t do
    Older(lanes[l].skid);
    Older(lanes[l].port);
  end;
  for k : slot_t do
    OlderQuery(query_wait[k]);
  end;
  if !isundefined(clearing.val) & clearing.age < CLEAR_LIMIT then
    clearing.age := clearing.age + 1;
  end;

  -- clear writes issued now
  undefine now;
  clear_go := !isundefined(clearing.val) & (!RULE_CLEAR_DRAIN | (!LaneBusy(0) & !LaneBusy(1)));
  if clear_go then
    for b : bank_t do
      now[b].val := clearing.val;
      if clearing.axis = 0 then
        now[b].word := (clearing.first + clearing.step) % 2;
        now[b].mask := clearing.index;
      else
        now[b].word := clearing.index;
        now[b].mask := 2;
      end;
    end;
  end;

  -- query issue, first on port A
  query_go := false;
  held := false;
  if !isundefined(query_wait[0].seq) then
    if Collides(WordOf(query_wait[0].cell), true) then
      held := true;
    else
      query_go := true;
    end;
  end;

  -- update issue
  for l : lane_t do
    alias p : lanes[l].port do
      ok[l] := !isundefined(p.cell);
      if ok[l] then
        if Collides(WordOf(p.cell), false) | DirectlyBehind(p.cell) then
          ok[l] := false;
        elsif RULE_LANE_ORDER & PassesOlder(l, p.cell, p.age) then
          ok[l] := false;
        elsif held & WordOf(query_wait[0].cell) = WordOf(p.cell) then
          ok[l] := false;
        elsif query_go & BankOf(query_wait[0].cell) = BankOf(p.cell) then
          ok[l] := false;
        end;
      end;
    end;
  end;

  -- bank arbitration, older update then lane 0
  go[0] := ok[0];
  go[1] := ok[1];
  if go[0] & go[1] then
    if BankOf(lanes[0].port.cell) = BankOf(lanes[1].port.cell) then
      if lanes[1].port.age > lanes[0].port.age then
        go[0] := false;
      else
        go[1] := false;
      end;
    end;
  end;

  -- port B, one write per bank and edge
  for b : bank_t do
    writes := 0;
    for l : lane_t do
      if !isundefined(lanes[l].staged.cell) & BankOf(lanes[l].staged.cell) = b then
        writes := writes + 1;
      end;
    end;
    if !isundefined(clear_staged[b].val) then
      writes := writes + 1;
    end;
    assert writes <= 1 "two writes on one port B";
  end;

  -- reads sampled on this edge
  for l : lane_t do
    alias u : lanes[l].issue do
      if !isundefined(u.cell) then
        assert !WrittenNow(WordOf(u.cell)) "read sampled on the edge that writes its word";
        u.data := mem[u.cell];
      end;
    end;
  end;
  if !isundefined(query_issue.seq) then
    assert !WrittenNow(WordOf(query_issue.cell)) "read sampled on the edge that writes its word";
    query_issue.data := mem[query_issue.cell];
  end;

  -- update writes on this edge
  for l : lane_t do
    alias r : lanes[l].staged do
      if !isundefined(r.cell) then
        assert mem[r.cell] = r.val - 1 "update write lost, repeated or out of order";
        mem[r.cell] := r.val;
      end;
    end;
  end;

  -- clear writes on this edge
  for b : bank_t do
    alias w : clear_staged[b] do
      if !isundefined(w.val) then
        for c : cell_t do
          if WriteCovers(b, w, c) then
            for l : lane_t do
              alias s : lanes[l] do
                assert !Overtaken(s.skid, c, w.val) & !Overtaken(s.port, c, w.val)
                       & !Overtaken(s.issue, c, w.val) & !Overtaken(s.sample, c, w.val)
                       & !Overtaken(s.read, c, w.val) & !Overtaken(s.select, c, w.val)
                       & !Overtaken(s.combine, c, w.val) & !Overtaken(s.result, c, w.val)
                       & !Overtaken(s.staged, c, w.val)
                       "clear write ahead of an earlier update";
              end;
            end;
            mem[c] := w.val;
          end;
        end;
      end;
    end;
  end;

  -- combine operand
  for l : lane_t do
    alias u : lanes[l].select do
      if !isundefined(u.cell) then
        if u.bypass > 0 then
          assert !isundefined(lanes[u.bypass - 1].result.cell) "bypass source missing";
          assert lanes[u.bypass - 1].result.cell = u.cell "bypass source missing";
          operand := lanes[u.bypass - 1].result.val;
        else
          operand := u.data;
        end;
        assert operand = u.val - 1 "update combined with a stale cell";
        Trim(u);
      end;
    end;
  end;

  -- select and forwarding
  for l : lane_t do
    if !isundefined(lanes[l].read.cell) then
      Forward(lanes[l].read);
    end;
  end;

  -- response
  if !isundefined(query_read.seq) then
    assert query_read.seq = rsp_next "response out of order";
    assert query_read.data >= query_read.least "response older than the bank at acceptance";
    assert query_read.data <= expected[query_read.cell] "response holds a value the cell never held";
    rsp_next := rsp_next + 1;
  end;

  -- query shift
  query_read := query_sample;
  query_sample := query_issue;
  if query_go then
    assert query_wait[0].age + 3 <= QUERY_LIMIT "response later than the limit";
    query_issue := query_wait[0];
    undefine query_issue.age;
    for k : 0..QUERY_SLOTS - 2 do
      query_wait[k] := query_wait[k + 1];
    end;
    undefine query_wait[QUERY_SLOTS - 1];
  else
    undefine query_issue;
  end;

  -- lane shift
  for l : lane_t do
    alias s : lanes[l] do
      for k : 2..4 do
        if 6 - k <= WRITTEN_WORDS then
          s.written[6 - k] := s.written[5 - k];
        end;
      end;
      s.written[1] := s.staged;
      s.staged := s.result;
      s.result := s.combine;
      s.combine := s.select;
      s.select := s.read;
      s.read := s.sample;
      s.sample := s.issue;
      if go[l] then
        assert s.port.age + 7 <= WRITE_LIMIT "write later than the limit";
        s.issue := s.port;
        undefine s.issue.age;
        s.port := s.skid;
        undefine s.skid;
      else
        undefine s.issue;
      end;
    end;
  end;

  -- clear progress
  clear_staged := clear_writes;
  clear_writes := now;
  if clear_go then
    if clearing.axis = 0 & clearing.step = 0 then
      clearing.step := 1;
    else
      undefine clearing;
    end;
  end;

  -- port acceptance, lane 0 first and clears after updates
  if in0 > 0 then
    Accept(0, in0 - 1);
  end;
  if in1 > 0 then
    Accept(1, in1 - 1);
  end;
  if clr_in > 0 then
    clears_in := clears_in + 1;
    clearing.val := clears_in * GENERATION;
    if clr_in <= 4 then
      clearing.axis := 0;
      clearing.index := (clr_in - 1) % 2;
      clearing.first := (clr_in - 1) / 2;
    else
      clearing.axis := 1;
      clearing.index := clr_in - 5;
      clearing.first := 0;
    end;
    clearing.step := 0;
    clearing.age := 0;
    for c : cell_t do
      if StripCovers(clearing.axis, clearing.index, c) then
        expected[c] := clearing.val;
      end;
    end;
  end;
  if qry_in > 0 then
    undefine q;
    queries_in := queries_in + 1;
    q.seq := queries_in;
    q.cell := qry_in - 1;
    q.least := mem[q.cell];
    q.age := 0;
    placed := false;
    for k : slot_t do
      if !placed & isundefined(query_wait[k].seq) then
        query_wait[k] := q;
        placed := true;
      end;
    end;
    assert placed "query slot overrun";
  end;
  query_last := qry_in > 0;

  -- ready registers
  clr_ready := isundefined(clearing.val);
  for l : lane_t do
    lanes[l].ready := isundefined(lanes[l].skid.cell) & isundefined(clearing.val);
    if !isundefined(lanes[l].skid.cell) | !isundefined(lanes[l].port.cell) | !isundefined(lanes[l].issue.cell) then
      clr_ready := false;
    end;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "idle map differs from the reference"
  Idle() -> (forall c : cell_t do mem[c] = expected[c] end & rsp_next = queries_in + 1);

invariant "update cannot meet the write limit"
  forall l : lane_t do
    (isundefined(lanes[l].skid.cell) | lanes[l].skid.age + 9 <= WRITE_LIMIT)
    & (isundefined(lanes[l].port.cell) | lanes[l].port.age + 8 <= WRITE_LIMIT)
  end;

invariant "query cannot meet the response limit"
  forall k : slot_t do
    isundefined(query_wait[k].seq) | query_wait[k].age + k + 4 <= QUERY_LIMIT
  end;

invariant "clear cannot meet its limit"
  isundefined(clearing.val) | clearing.age < CLEAR_LIMIT;

invariant "idle tile refuses an input"
  Idle() -> (clr_ready & lanes[0].ready & lanes[1].ready);
