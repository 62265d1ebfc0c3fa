-- one bank, one set: every pair of operations aliases in the partial address,
-- and the two addresses differ only in the upper bits

const
  SLOTS : 3;
  TAGS : 6;
  QUEUE_DEPTH : 3;
  NONE : SLOTS;
  EVICTION : true;
  HOLD : true;
  HOLD_ON_REFUSAL : true;
  HOLD_PER_SET : true;
  REPLAYS : 3;

type
  Tag : 0..TAGS-1;
  Slot : 0..SLOTS-1;
  Choice : 0..SLOTS;
  Way : 0..1;
  Byte : scalarset(2);
  Address : scalarset(2);
  Depth : 0..QUEUE_DEPTH;
  Mask : array [Byte] of boolean;

  Kind : enum { LOAD, STORE };
  SlotState : enum { EMPTY, READY, ISSUED, DONE, COMMITTED };
  Source : enum { CACHE, FORWARDED, STALE };
  Status : enum { ACCEPT, FORWARD, REPLAY_BANK, REPLAY_FULL, REPLAY_TWO };
  EntryState : enum { FREE, LIVE, DRAINING };
  MessageKind : enum { VERDICT, VIOLATION };
  RetireChoice : enum { NO_RETIRE, RETIRE_STORE };

  -- core side, one reorder buffer slot
  Operation : record
    state : SlotState;
    tag : Tag;
    kind : Kind;
    address : Address;
    mask : Mask;
    way : Way;
    executed : boolean;
    source : array [Byte] of Source;
    forwarder : array [Byte] of Slot;
    owed : Tag;
    ghosts : Depth;
  end;

  -- queue side, one way of the set
  Entry : record
    state : EntryState;
    tag : Tag;
    address : Address;
    mask : Mask;
    owner : Slot;
  end;

  Message : record
    kind : MessageKind;
    slot : Slot;
    status : Status;
    way : Way;
    tag : Tag;
  end;

var
  rob : array [Slot] of Operation;
  next_tag : Tag;
  flush_pending : boolean;
  flush_tag : Tag;
  loads : array [Way] of Entry;
  stores : array [Way] of Entry;
  holds : array [Kind] of boolean;
  hold_tags : array [Kind] of Tag;
  evicted : boolean;
  replays : 0..REPLAYS+1;
  refusals : 0..REPLAYS+2;
  responses : array [0..QUEUE_DEPTH-1] of Message;
  depth : Depth;

function older(a : Tag; b : Tag) : boolean;
begin
  return (a + TAGS - b) % TAGS >= TAGS / 2;
end;

function overlap(a : Mask; b : Mask) : boolean;
begin
  return exists i : Byte do a[i] & b[i] end;
end;

function in_flight(s : Slot) : boolean;
begin
  return rob[s].state = READY | rob[s].state = ISSUED | rob[s].state = DONE;
end;

function got_data(s : Slot) : boolean;
begin
  return rob[s].state = DONE | (rob[s].state = ISSUED & rob[s].executed);
end;

function head_tag() : Tag;
var
  head : Tag;
  found : boolean;
begin
  head := next_tag;
  found := false;
  for s : Slot do
    if in_flight(s) then
      if !found | older(rob[s].tag, head) then
        head := rob[s].tag;
        found := true;
      end;
    end;
  end;
  return head;
end;

function head_slot() : Choice;
begin
  for s : Slot do
    if in_flight(s) & rob[s].tag = head_tag() then
      return s;
    end;
  end;
  return NONE;
end;

function oldest_committed_store() : Choice;
var
  oldest : Choice;
begin
  oldest := NONE;
  for s : Slot do
    if rob[s].state = COMMITTED then
      if oldest = NONE then
        oldest := s;
      elsif older(rob[s].tag, rob[oldest].tag) then
        oldest := s;
      end;
    end;
  end;
  return oldest;
end;

procedure clear_entry(var e : Entry; state : EntryState);
begin
  undefine e;
  e.state := state;
end;

-- the lowest draining way of S(c), freed at the end of the cycle
function draining_way(a : array [Way] of Entry) : Choice;
begin
  for w : Way do
    if a[w].state = DRAINING then
      return w;
    end;
  end;
  return NONE;
end;

procedure clear_result(s : Slot);
begin
  undefine rob[s].way;
  undefine rob[s].executed;
  undefine rob[s].source;
  undefine rob[s].forwarder;
  undefine rob[s].owed;
end;

procedure push(m : Message);
begin
  assert depth < QUEUE_DEPTH "response queue overflow";
  responses[depth] := m;
  depth := depth + 1;
end;

procedure push_verdict(s : Slot; status : Status; way : Way);
var
  m : Message;
begin
  undefine m;
  m.kind := VERDICT;
  m.slot := s;
  m.status := status;
  if status = ACCEPT | status = FORWARD then
    m.way := way;
  end;
  push(m);
end;

procedure push_violation(t : Tag);
var
  m : Message;
begin
  undefine m;
  m.kind := VIOLATION;
  m.tag := t;
  push(m);
end;

procedure drop_reports(from : Depth; f : Tag);
var
  kept : Depth;
begin
  kept := from;
  for i : 0..QUEUE_DEPTH-1 do
    if i >= from & i < depth then
      if !(responses[i].kind = VIOLATION & !older(responses[i].tag, f)) then
        responses[kept] := responses[i];
        kept := kept + 1;
      end;
    end;
  end;
  for i : 0..QUEUE_DEPTH-1 do
    if i >= kept then
      undefine responses[i];
    end;
  end;
  depth := kept;
end;

-- post-commit path: the store's bytes reach the cache
procedure make_visible(st : Slot);
begin
  for s : Slot do
    if got_data(s) & rob[s].kind = LOAD then
      for i : Byte do
        if rob[s].mask[i] then
          if rob[s].source[i] = FORWARDED & rob[s].forwarder[i] = st then
            rob[s].source[i] := CACHE;
            undefine rob[s].forwarder[i];
          elsif rob[s].source[i] = CACHE & rob[s].address = rob[st].address
                & rob[st].mask[i] & older(rob[st].tag, rob[s].tag) then
            rob[s].source[i] := STALE;
          end;
        end;
      end;
    end;
  end;
end;

-- the reorder buffer drops every operation from tag t on
procedure squash(t : Tag);
begin
  if !older(head_tag(), t) then
    evicted := false;
    replays := 0;
    refusals := 0;
  end;
  for s : Slot do
    if in_flight(s) then
      if !older(rob[s].tag, t) then
        if rob[s].state = ISSUED then
          assert rob[s].ghosts < QUEUE_DEPTH "too many squashed verdicts";
          rob[s].ghosts := rob[s].ghosts + 1;
        end;
        rob[s].state := READY;
        clear_result(s);
      elsif rob[s].kind = STORE & !isundefined(rob[s].owed) then
        if !older(rob[s].owed, t) then
          undefine rob[s].owed;
        end;
      end;
    end;
  end;
  if !flush_pending then
    flush_tag := t;
  elsif older(t, flush_tag) then
    flush_tag := t;
  end;
  flush_pending := true;
end;

-- one core_clk cycle at the ports: up to two operations, rob_head, one
-- retire handle and the pending flush
-- An idle cycle can carry an operation of the head's tag to another set of
-- the same array that finds no free way there (elsewhere). That set is not
-- modelled. With a hold per set the event changes nothing here, so it is
-- enabled only in the model with one hold per array, where it takes the hold.
procedure cycle(a : Choice; b : Choice; retire : RetireChoice; cut : Depth; elsewhere : boolean);
var
  head : Tag;
  winner : Choice;
  loser : Choice;
  retiring : Choice;
  way : Way;
  status : Status;
  report : Tag;
  reported : boolean;
  victim : Way;
  best : Tag;
  found : boolean;
  supplier : array [Byte] of Way;
  supplied : array [Byte] of boolean;
  single : boolean;
  standing : array [Kind] of boolean;
  evicting : boolean;
  free_load : Choice;
  free_store : Choice;
begin
  head := head_tag();
  undefine report;
  reported := false;
  evicting := false;
  undefine way;
  free_load := draining_way(loads);
  free_store := draining_way(stores);

  -- holds that stand in cycle c
  for k : Kind do
    standing[k] := holds[k] & hold_tags[k] = head
      & !(flush_pending & !older(hold_tags[k], flush_tag));
  end;

  -- store visible before its handle
  retiring := NONE;
  if retire = RETIRE_STORE then
    retiring := oldest_committed_store();
    make_visible(retiring);
  end;

  -- arbitration
  winner := a;
  loser := b;
  if a != NONE & b != NONE then
    if older(rob[b].tag, rob[a].tag) then
      winner := b;
      loser := a;
    end;
  end;

  -- allocation in S(c)
  status := ACCEPT;
  if winner != NONE then
    alias op : rob[winner] do
      -- a held set takes only the operation it is held for
      found := false;
      if !standing[op.kind] | op.tag = hold_tags[op.kind] then
        for w : Way do
          if !found then
            if op.kind = LOAD & loads[w].state = FREE then
              way := w;
              found := true;
            elsif op.kind = STORE & stores[w].state = FREE then
              way := w;
              found := true;
            end;
          end;
        end;
      end;
      if !found then
        status := REPLAY_FULL;
        if EVICTION & op.tag = head then
          if op.kind = LOAD then
            if forall w : Way do loads[w].state = LIVE & older(op.tag, loads[w].tag) end then
              victim := older(loads[0].tag, loads[1].tag) ? 1 : 0;
              report := loads[victim].tag;
              reported := true;
              evicting := true;
            end;
          else
            if forall w : Way do stores[w].state = LIVE & older(op.tag, stores[w].tag) end then
              victim := older(stores[0].tag, stores[1].tag) ? 1 : 0;
              report := stores[victim].tag;
              reported := true;
              evicting := true;
            end;
          end;
        end;
      end;

      -- refusals of the head, and its replays after the first eviction
      if status = REPLAY_FULL & op.tag = head then
        if op.kind = LOAD & refusals <= REPLAYS + 1 then
          refusals := refusals + 1;
        end;
        if evicted then
          if replays <= REPLAYS then
            replays := replays + 1;
          end;
        elsif evicting then
          evicted := true;
        end;
      end;
    end;
  end;

  -- hold of the set for the head's tag
  if HOLD then
    for k : Kind do
      holds[k] := standing[k];
    end;
    if winner != NONE then
      if status = REPLAY_FULL & rob[winner].tag = head & (HOLD_ON_REFUSAL | evicting) then
        holds[rob[winner].kind] := true;
        hold_tags[rob[winner].kind] := head;
      end;
    end;
    if elsewhere & !HOLD_PER_SET then
      holds[rob[head_slot()].kind] := false;
    end;
    for k : Kind do
      if !holds[k] then
        undefine hold_tags[k];
      end;
    end;
  end;

  -- retire handle, judged on S(c)
  if retiring != NONE then
    alias e : stores[rob[retiring].way] do
      assert e.state = LIVE & e.owner = retiring & e.tag = rob[retiring].tag
        "retire handle names another operation's entry";
      clear_entry(e, DRAINING);
    end;
    undefine rob[retiring];
    rob[retiring].state := EMPTY;
  end;

  -- head passage frees loads
  for w : Way do
    if loads[w].state = LIVE & older(loads[w].tag, head) then
      assert !(in_flight(loads[w].owner) & rob[loads[w].owner].tag = loads[w].tag)
        "head passed an uncommitted load";
      clear_entry(loads[w], DRAINING);
    end;
  end;

  -- flush
  if flush_pending then
    for w : Way do
      if loads[w].state = LIVE & !older(loads[w].tag, flush_tag) then
        clear_entry(loads[w], DRAINING);
      end;
      if stores[w].state = LIVE & !older(stores[w].tag, flush_tag) then
        assert rob[stores[w].owner].state != COMMITTED "flush removed a committed store";
        clear_entry(stores[w], DRAINING);
      end;
    end;
  end;

  -- drain: one entry of S(c) a cycle in each array
  if free_load != NONE then
    clear_entry(loads[free_load], FREE);
  end;
  if free_store != NONE then
    clear_entry(stores[free_store], FREE);
  end;

  -- new entry
  if winner != NONE & status = ACCEPT then
    alias op : rob[winner] do
      assert !(flush_pending & !older(op.tag, flush_tag)) "issue in the flush cycle of a flushed tag";
      if op.kind = LOAD then
        loads[way].state := LIVE;
        loads[way].tag := op.tag;
        loads[way].mask := op.mask;
        loads[way].owner := winner;
      else
        stores[way].state := LIVE;
        stores[way].tag := op.tag;
        stores[way].address := op.address;
        stores[way].mask := op.mask;
        stores[way].owner := winner;
      end;
    end;
  end;

  -- load compare on S(c+1): youngest older exact match per byte
  if winner != NONE & status = ACCEPT & rob[winner].kind = LOAD then
    alias op : rob[winner] do
      undefine supplier;
      for i : Byte do
        supplied[i] := false;
        if op.mask[i] then
          for w : Way do
            if stores[w].state = LIVE & stores[w].address = op.address
               & stores[w].mask[i] & older(stores[w].tag, op.tag) then
              if !supplied[i] then
                supplier[i] := w;
                supplied[i] := true;
              elsif older(stores[supplier[i]].tag, stores[w].tag) then
                supplier[i] := w;
              end;
            end;
          end;
        end;
      end;
      single := forall i : Byte do forall j : Byte do
        (supplied[i] & supplied[j]) -> supplier[i] = supplier[j] end end;
      if !single then
        status := REPLAY_TWO;
        clear_entry(loads[way], DRAINING);
      elsif exists i : Byte do supplied[i] end then
        status := FORWARD;
      end;
      if status != REPLAY_TWO then
        for i : Byte do
          if op.mask[i] then
            if supplied[i] then
              assert stores[supplier[i]].address = op.address "forwarded another location";
              op.source[i] := FORWARDED;
              op.forwarder[i] := stores[supplier[i]].owner;
            else
              op.source[i] := CACHE;
            end;
          end;
        end;
      end;
    end;
  end;

  -- store compare on S(c+1): oldest younger overlapping load
  if winner != NONE & status = ACCEPT & rob[winner].kind = STORE then
    alias op : rob[winner] do
      found := false;
      for w : Way do
        if loads[w].state = LIVE & overlap(loads[w].mask, op.mask) & older(op.tag, loads[w].tag) then
          if !found | older(loads[w].tag, best) then
            best := loads[w].tag;
            found := true;
          end;
        end;
      end;
      if found then
        report := best;
        reported := true;
      end;

      -- order: every younger overlapping load that has its data is covered
      found := false;
      for s : Slot do
        if in_flight(s) then
          if rob[s].kind = LOAD & got_data(s) & older(op.tag, rob[s].tag) & overlap(rob[s].mask, op.mask) then
            assert reported "store passed a younger load without a report";
            assert !older(rob[s].tag, report) "report names a load younger than one that has its data";
            if !found | older(rob[s].tag, best) then
              best := rob[s].tag;
              found := true;
            end;
          end;
        end;
      end;
      if found then
        op.owed := best;
      end;
    end;
  end;

  -- flush drops reports from cycle F+4 on
  if flush_pending then
    drop_reports(cut, flush_tag);
    if reported & !older(report, flush_tag) then
      reported := false;
    end;
  end;

  -- responses: load verdicts, then the violation with the store verdicts
  for pass : 0..1 do
    for s : Slot do
      if (s = a | s = b) & ((pass = 0) = (rob[s].kind = LOAD)) then
        if s = loser then
          push_verdict(s, REPLAY_BANK, 0);
        else
          push_verdict(s, status, way);
        end;
      end;
    end;
    if pass = 0 & reported then
      push_violation(report);
    end;
  end;

  -- issue bookkeeping
  for s : Slot do
    if s = a | s = b then
      rob[s].state := ISSUED;
      rob[s].executed := s = winner & (status = ACCEPT | status = FORWARD);
      if !rob[s].executed then
        undefine rob[s].source;
        undefine rob[s].forwarder;
      end;
    end;
  end;

  flush_pending := false;
  undefine flush_tag;
end;

ruleset kind : Kind; address : Address; byte : Byte; both : boolean do
  rule "new operation"
    rob[next_tag % SLOTS].state = EMPTY & (kind = LOAD | !both)
  ==>
  begin
    alias op : rob[next_tag % SLOTS] do
      op.state := READY;
      op.tag := next_tag;
      op.kind := kind;
      op.address := address;
      for i : Byte do
        op.mask[i] := both | i = byte;
      end;
      op.ghosts := 0;
    end;
    next_tag := (next_tag + 1) % TAGS;
  end;
end;

ruleset a : Choice; b : Choice; retire : RetireChoice; sent : boolean; elsewhere : boolean do
  rule "cycle"
    (!elsewhere | (!HOLD_PER_SET & a = NONE & head_slot() != NONE))
    & (a = NONE | rob[a].state = READY)
    & (b = NONE | (a != NONE & a < b & rob[b].state = READY))
    & (retire != RETIRE_STORE | oldest_committed_store() != NONE)
    & (flush_pending | !sent)
    & depth + (a = NONE ? 0 : 1) + (b = NONE ? 0 : 1) + 1 <= QUEUE_DEPTH
    & (a = NONE | !flush_pending | older(rob[a].tag, flush_tag))
    & (b = NONE | !flush_pending | older(rob[b].tag, flush_tag))
  ==>
  begin
    cycle(a, b, retire, sent ? depth : 0, elsewhere);
  end;
end;

ruleset s : Slot do
  rule "commit"
    rob[s].state = DONE & rob[s].tag = head_tag()
  ==>
  var
    youngest : Slot;
    found : boolean;
  begin
    evicted := false;
    replays := 0;
    refusals := 0;
    alias op : rob[s] do
      if op.kind = STORE then
        op.state := COMMITTED;
        undefine op.owed;
      else
        -- data: the youngest older store to the same address and byte, else the cache
        for i : Byte do
          if op.mask[i] then
            found := false;
            for t : Slot do
              if rob[t].state = COMMITTED then
                if rob[t].address = op.address & rob[t].mask[i] then
                  if !found then
                    youngest := t;
                    found := true;
                  elsif older(rob[youngest].tag, rob[t].tag) then
                    youngest := t;
                  end;
                end;
              end;
            end;
            if found then
              assert op.source[i] = FORWARDED & op.forwarder[i] = youngest
                "committed load did not take the youngest older store";
            else
              assert op.source[i] = CACHE "committed load took stale bytes";
            end;
          end;
        end;
        undefine op;
        op.state := EMPTY;
      end;
    end;
  end;
end;

rule "response"
  depth > 0
==>
var
  m : Message;
  named : boolean;
begin
  m := responses[0];
  for i : 0..QUEUE_DEPTH-2 do
    responses[i] := responses[i + 1];
  end;
  undefine responses[QUEUE_DEPTH-1];
  depth := depth - 1;

  if m.kind = VERDICT then
    alias op : rob[m.slot] do
      if op.state != EMPTY & op.ghosts > 0 then
        op.ghosts := op.ghosts - 1;
      elsif op.state != ISSUED then
        error "verdict for an operation that is not waiting for one";
      elsif op.kind = STORE & (m.status = FORWARD | m.status = REPLAY_TWO) then
        error "store verdict with a load-only status";
      elsif m.status = ACCEPT | m.status = FORWARD then
        assert op.executed "accepted verdict for an operation that was not accepted";
        if op.kind = STORE then
          assert isundefined(op.owed) "store verdict before its violation";
        end;
        op.state := DONE;
        op.way := m.way;
      else
        op.state := READY;
        clear_result(m.slot);
      end;
    end;
  else
    named := false;
    for s : Slot do
      if rob[s].state = COMMITTED & rob[s].tag = m.tag then
        error "violation names a committed operation";
      end;
      if in_flight(s) & rob[s].tag = m.tag then
        named := true;
      end;
    end;
    -- a report from before an earlier flush can name a tag that no operation holds
    if named then
      squash(m.tag);
    end;
  end;
end;

startstate "reset"
begin
  for s : Slot do
    undefine rob[s];
    rob[s].state := EMPTY;
  end;
  next_tag := 0;
  flush_pending := false;
  undefine flush_tag;
  for w : Way do
    clear_entry(loads[w], FREE);
    clear_entry(stores[w], FREE);
  end;
  for k : Kind do
    holds[k] := false;
    undefine hold_tags[k];
  end;
  evicted := false;
  replays := 0;
  refusals := 0;
  undefine responses;
  depth := 0;
end;

-- ownership: every accepted operation still holds its own entry
invariant "accepted operation owns its entry"
  forall s : Slot do
    (rob[s].state = DONE | rob[s].state = COMMITTED) ->
      (rob[s].kind = LOAD
        ? (loads[rob[s].way].state = LIVE & loads[rob[s].way].owner = s & loads[rob[s].way].tag = rob[s].tag)
        : (stores[rob[s].way].state = LIVE & stores[rob[s].way].owner = s & stores[rob[s].way].tag = rob[s].tag))
  end;

invariant "live entries of one array hold distinct tags"
  (loads[0].state = LIVE & loads[1].state = LIVE -> loads[0].tag != loads[1].tag)
  & (stores[0].state = LIVE & stores[1].state = LIVE -> stores[0].tag != stores[1].tag);

-- starvation: after its first full-set eviction the operation at the head
-- is replayed with REPLAY_FULL at most REPLAYS times
invariant "oldest operation is not starved"
  replays <= REPLAYS;

-- a load at the head finds no free way at most REPLAYS+1 times in all,
-- whatever the first refusal found in the set (without the eviction the
-- liveness property shows the deadlock instead)
invariant "oldest load is not kept out of its set"
  !EVICTION | refusals <= REPLAYS + 1;

-- deadlock freedom
liveness "oldest operation is accepted"
  forall s : Slot do
    (in_flight(s) & rob[s].tag = head_tag()) -> got_data(s)
  end;
