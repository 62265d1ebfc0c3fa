-- one bank, cycle by cycle: one set of two ways in each array and one partial
-- address, so every pair of accesses aliases

const
  SETS : 1;
  TAGS : 6;
  COUNT_MAX : 3;
  LOAD_CODES : SETS * 4;
  STORE_CODES : SETS * 12;
  ROB_CODES : 3 + SETS * 4;

type
  Tag : 0..TAGS-1;
  Set : 0..SETS-1;
  Way : 0..1;
  Byte : 0..1;
  Upper : 0..1;
  Count : 0..COUNT_MAX;
  Mask : array [Byte] of boolean;

  EntryState : enum { FREE, LIVE, DRAINING };
  Status : enum { ACCEPT, FORWARD, REPLAY_BANK, REPLAY_FULL, REPLAY_TWO };

  -- state, tag and upper address in flops; tag and mask in the tag array row
  Entry : record
    state : EntryState;
    tag : Tag;
    mask : Mask;
    upper : Upper;
  end;

  Table : array [Set] of array [Way] of Entry;

  -- half 0 indexed by the set, half 1 by a hash that folds both sets together
  Filter : record
    half0 : array [Set] of Count;
    half1 : Count;
  end;

  Operation : record
    valid : boolean;
    set : Set;
    tag : Tag;
    mask : Mask;
    upper : Upper;
  end;

  Row : array [Way] of Entry;

var
  head : Tag;
  loads : Table;
  stores : Table;
  load_filter : Filter;
  store_filter : Filter;

  -- stage B registers
  cancel_valid : boolean;
  cancel_set : Set;
  cancel_way : Way;
  data_valid : boolean;
  data_set : Set;
  data_way : Way;

function older(a : Tag; b : Tag) : boolean;
begin
  return (a + TAGS - b) % TAGS >= TAGS / 2;
end;

function overlap(a : Mask; b : Mask) : boolean;
begin
  return exists i : Byte do a[i] & b[i] end;
end;

function empty(t : Table) : boolean;
begin
  return forall s : Set do forall w : Way do t[s][w].state = FREE end end;
end;

function counted(t : Table; s : Set) : 0..4;
var
  n : 0..4;
begin
  n := 0;
  for w : Way do
    if t[s][w].state != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function counted_all(t : Table) : 0..4;
var
  n : 0..4;
begin
  n := 0;
  for s : Set do
    n := n + counted(t, s);
  end;
  return n;
end;

function saturate(c : 0..COUNT_MAX+1) : Count;
begin
  return c > COUNT_MAX ? COUNT_MAX : c;
end;

procedure drain(var e : Entry);
begin
  undefine e;
  e.state := DRAINING;
end;

-- decode the environment's choice of an operation: loads read one byte or
-- both at upper address 0, stores write either byte or both at either upper address
procedure decode(var op : Operation; code : 0..STORE_CODES; is_load : boolean);
var
  rest : 0..STORE_CODES;
begin
  undefine op;
  op.valid := code != 0;
  if code != 0 then
    rest := code - 1;
    op.set := rest % SETS;
    rest := rest / SETS;
    op.tag := (head + rest % 2) % TAGS;
    rest := rest / 2;
    if is_load then
      op.upper := 0;
      op.mask[0] := true;
      op.mask[1] := rest = 1;
    else
      op.upper := rest % 2;
      rest := rest / 2;
      op.mask[0] := rest != 1;
      op.mask[1] := rest != 0;
    end;
  end;
end;

function code_set(code : 0..STORE_CODES) : Set;
begin
  return (code - 1) % SETS;
end;

-- counter update for one step of the entry states
procedure count(var f : Filter; t : Table; add : boolean; add_set : Set;
                remove : boolean; remove_set : Set);
var
  up : 0..1;
  down : 0..1;
begin
  if empty(t) then
    for s : Set do
      f.half0[s] := 0;
    end;
    f.half1 := 0;
  end;
  for s : Set do
    up := (add & add_set = s) ? 1 : 0;
    down := (remove & remove_set = s) ? 1 : 0;
    if f.half0[s] != COUNT_MAX then
      assert f.half0[s] + up >= down "filter counter underflow";
      f.half0[s] := saturate(f.half0[s] + up - down);
    end;
  end;
  up := add ? 1 : 0;
  down := remove ? 1 : 0;
  if f.half1 != COUNT_MAX then
    assert f.half1 + up >= down "filter counter underflow";
    f.half1 := saturate(f.half1 + up - down);
  end;
end;

function lookup(f : Filter; s : Set) : boolean;
begin
  return f.half0[s] != 0 & f.half1 != 0;
end;

-- one edge of core_clk: stage A of the operations of cycle c with the ROB
-- inputs of cycle c, and stage B of the operations of cycle c-1
procedure clock(load_code : 0..LOAD_CODES; store_code : 0..STORE_CODES; rob_code : 0..ROB_CODES);
var
  retire_array : boolean;
  retire_set : Set;
  retire_way : Way;
  load : Operation;
  store : Operation;
  flush_valid : boolean;
  flush_tag : Tag;
  load_way : Way;
  store_way : Way;
  load_hit : boolean;
  store_hit : boolean;
  load_row : Row;
  store_row : Row;
  load_alloc : boolean;
  store_alloc : boolean;
  free_load : boolean;
  free_load_set : Set;
  free_load_way : Way;
  free_store : boolean;
  free_store_set : Set;
  free_store_way : Way;
  found : boolean;
  supplier : array [Byte] of Way;
  supplied : array [Byte] of boolean;
  pipe_status : Status;
  pipe_bytes : Mask;
  pipe_way : Way;
  ref_status : Status;
  ref_bytes : Mask;
  ref_set : Set;
  ref_way : Way;
  ref_supplier : array [Byte] of Way;
  ref_supplier_set : array [Byte] of Set;
  ref_supplied : array [Byte] of boolean;
  pipe_report : boolean;
  pipe_report_tag : Tag;
  ref_report : boolean;
  ref_report_tag : Tag;
  single : boolean;
begin
  if rob_code = 1 then
    head := (head + 1) % TAGS;
  end;
  decode(load, load_code, true);
  decode(store, store_code, false);
  flush_valid := rob_code = 2 | rob_code = 3;
  undefine flush_tag;
  if flush_valid then
    flush_tag := (head + rob_code - 2) % TAGS;
  end;

  -- same-set arbitration: the younger is replayed before it reaches the bank
  if load.valid & store.valid & load.set = store.set then
    if older(store.tag, load.tag) then
      load.valid := false;
    else
      store.valid := false;
    end;
  end;

  -- stage B of cycle c-1: forwarded data read
  if data_valid then
    assert stores[data_set][data_way].state = LIVE "forwarded data from an entry that is not live";
  end;

  -- stage A: filter lookup on S(c)
  load_hit := false;
  store_hit := false;
  if load.valid then
    load_hit := lookup(store_filter, load.set);
    if !load_hit then
      assert forall w : Way do stores[load.set][w].state = FREE end
        "store filter missed an entry";
    end;
  end;
  if store.valid then
    store_hit := lookup(load_filter, store.set);
    if !store_hit then
      assert forall w : Way do loads[store.set][w].state = FREE end
        "load filter missed an entry";
    end;
  end;

  -- stage A: allocation on S(c)
  load_alloc := false;
  if load.valid then
    found := false;
    for w : Way do
      if !found & loads[load.set][w].state = FREE then
        load_way := w;
        found := true;
      end;
    end;
    load_alloc := found;
  end;
  store_alloc := false;
  if store.valid then
    found := false;
    for w : Way do
      if !found & stores[store.set][w].state = FREE then
        store_way := w;
        found := true;
      end;
    end;
    store_alloc := found;
  end;

  -- stage A: tag reads and writes at one edge, never of one row
  if load_alloc & store_hit then
    assert load.set != store.set "load tag row read and written at one edge";
  end;
  if store_alloc & load_hit then
    assert load.set != store.set "store tag row read and written at one edge";
  end;
  if store_alloc & data_valid then
    assert !(store.set = data_set & store_way = data_way) "store data row read and written at one edge";
  end;
  undefine load_row;
  undefine store_row;
  if load_hit then
    store_row := stores[load.set];
  end;
  if store_hit then
    load_row := loads[store.set];
  end;

  -- drain: the lowest draining index of each array in S(c)
  free_load := false;
  undefine free_load_set;
  undefine free_load_way;
  for s : Set do
    for w : Way do
      if !free_load & loads[s][w].state = DRAINING then
        free_load := true;
        free_load_set := s;
        free_load_way := w;
      end;
    end;
  end;
  free_store := false;
  undefine free_store_set;
  undefine free_store_way;
  for s : Set do
    for w : Way do
      if !free_store & stores[s][w].state = DRAINING then
        free_store := true;
        free_store_set := s;
        free_store_way := w;
      end;
    end;
  end;

  -- filters follow S(c) to S(c+1): clear when empty, keep the allocation
  count(load_filter, loads, load_alloc, load.set, free_load, free_load_set);
  count(store_filter, stores, store_alloc, store.set, free_store, free_store_set);

  -- retire handle, judged on S(c); a handle that names a load does nothing
  if rob_code >= 4 then
    retire_array := rob_code < 4 + SETS * 2;
    retire_set := ((rob_code - 4) % (SETS * 2)) / 2;
    retire_way := (rob_code - 4) % 2;
    if retire_array & stores[retire_set][retire_way].state = LIVE then
      drain(stores[retire_set][retire_way]);
    end;
  end;

  -- rob_head frees the loads it has passed
  for s : Set do
    for w : Way do
      if loads[s][w].state = LIVE & older(loads[s][w].tag, head) then
        drain(loads[s][w]);
      end;
    end;
  end;

  -- flush
  if flush_valid then
    for s : Set do
      for w : Way do
        if loads[s][w].state = LIVE & !older(loads[s][w].tag, flush_tag) then
          drain(loads[s][w]);
        end;
        if stores[s][w].state = LIVE & !older(stores[s][w].tag, flush_tag) then
          drain(stores[s][w]);
        end;
      end;
    end;
  end;

  -- cancelled load of cycle c-1
  if cancel_valid then
    if loads[cancel_set][cancel_way].state = LIVE then
      drain(loads[cancel_set][cancel_way]);
    end;
  end;

  -- freed entries
  if free_load then
    undefine loads[free_load_set][free_load_way];
    loads[free_load_set][free_load_way].state := FREE;
  end;
  if free_store then
    undefine stores[free_store_set][free_store_way];
    stores[free_store_set][free_store_way].state := FREE;
  end;

  -- new entries, draining from the start when this flush covers them
  if load_alloc then
    alias e : loads[load.set][load_way] do
      if flush_valid & !older(load.tag, flush_tag) then
        drain(e);
      else
        e.state := LIVE;
        e.tag := load.tag;
        e.mask := load.mask;
      end;
    end;
  end;
  if store_alloc then
    alias e : stores[store.set][store_way] do
      if flush_valid & !older(store.tag, flush_tag) then
        drain(e);
      else
        e.state := LIVE;
        e.tag := store.tag;
        e.mask := store.mask;
        e.upper := store.upper;
      end;
    end;
  end;

  -- the flush leaves nothing live at or after its tag
  if flush_valid then
    assert forall s : Set do forall w : Way do
        (loads[s][w].state = LIVE -> older(loads[s][w].tag, flush_tag))
        & (stores[s][w].state = LIVE -> older(stores[s][w].tag, flush_tag)) end end
      "live entry left at or after the flush tag";
  end;

  -- stage B of cycle c: load compare on the row read in stage A and the flops of S(c+1)
  cancel_valid := false;
  undefine cancel_set;
  undefine cancel_way;
  data_valid := false;
  undefine data_set;
  undefine data_way;
  if load_alloc then
    undefine supplier;
    for i : Byte do
      supplied[i] := false;
    end;
    if load_hit then
      for w : Way do
        if stores[load.set][w].state = LIVE then
          assert !isundefined(store_row[w].tag) "compare of a row that was not read";
          for i : Byte do
            if load.mask[i] & store_row[w].mask[i] & stores[load.set][w].upper = load.upper
               & older(store_row[w].tag, load.tag) then
              if !supplied[i] then
                supplier[i] := w;
                supplied[i] := true;
              elsif older(store_row[supplier[i]].tag, store_row[w].tag) then
                supplier[i] := w;
              end;
            end;
          end;
        end;
      end;
    end;
    single := forall i : Byte do forall j : Byte do
      (supplied[i] & supplied[j]) -> supplier[i] = supplier[j] end end;
    undefine pipe_way;
    if !single then
      pipe_status := REPLAY_TWO;
    elsif exists i : Byte do supplied[i] end then
      pipe_status := FORWARD;
      for i : Byte do
        if supplied[i] then
          pipe_way := supplier[i];
        end;
      end;
    else
      pipe_status := ACCEPT;
    end;
    for i : Byte do
      pipe_bytes[i] := supplied[i] & pipe_status = FORWARD;
    end;

    -- reference: every live store entry of the bank, looked at directly
    undefine ref_supplier;
    undefine ref_supplier_set;
    for i : Byte do
      ref_supplied[i] := false;
    end;
    for s : Set do
      for w : Way do
        alias e : stores[s][w] do
          if e.state = LIVE then
            for i : Byte do
              if s = load.set & e.upper = load.upper & e.mask[i] & load.mask[i] & older(e.tag, load.tag) then
                if !ref_supplied[i] then
                  ref_supplier[i] := w;
                  ref_supplier_set[i] := s;
                  ref_supplied[i] := true;
                elsif older(stores[ref_supplier_set[i]][ref_supplier[i]].tag, e.tag) then
                  ref_supplier[i] := w;
                  ref_supplier_set[i] := s;
                end;
              end;
            end;
          end;
        end;
      end;
    end;
    single := forall i : Byte do forall j : Byte do
      (ref_supplied[i] & ref_supplied[j]) ->
        (ref_supplier[i] = ref_supplier[j] & ref_supplier_set[i] = ref_supplier_set[j]) end end;
    if !single then
      ref_status := REPLAY_TWO;
    elsif exists i : Byte do ref_supplied[i] end then
      ref_status := FORWARD;
    else
      ref_status := ACCEPT;
    end;
    for i : Byte do
      ref_bytes[i] := ref_supplied[i] & ref_status = FORWARD;
    end;
    assert pipe_status = ref_status & pipe_bytes = ref_bytes "forwarding differs from the reference";

    if pipe_status = REPLAY_TWO then
      cancel_valid := true;
      cancel_set := load.set;
      cancel_way := load_way;
    elsif pipe_status = FORWARD then
      data_valid := true;
      data_set := load.set;
      data_way := pipe_way;
    end;
  end;

  -- stage B of cycle c: store compare, oldest younger overlapping load
  if store_alloc then
    pipe_report := false;
    undefine pipe_report_tag;
    if store_hit then
      for w : Way do
        if loads[store.set][w].state = LIVE then
          assert !isundefined(load_row[w].tag) "compare of a row that was not read";
          if overlap(load_row[w].mask, store.mask) & older(store.tag, load_row[w].tag) then
            if !pipe_report | older(load_row[w].tag, pipe_report_tag) then
              pipe_report := true;
              pipe_report_tag := load_row[w].tag;
            end;
          end;
        end;
      end;
    end;
    ref_report := false;
    undefine ref_report_tag;
    for s : Set do
      for w : Way do
        alias e : loads[s][w] do
          if e.state = LIVE & s = store.set & overlap(e.mask, store.mask) & older(store.tag, e.tag) then
            if !ref_report | older(e.tag, ref_report_tag) then
              ref_report := true;
              ref_report_tag := e.tag;
            end;
          end;
        end;
      end;
    end;
    assert pipe_report = ref_report "violation differs from the reference";
    if pipe_report then
      assert pipe_report_tag = ref_report_tag "violation names another load";
    end;
  end;
end;

function retire_allowed(store_code : 0..STORE_CODES; rob_code : 0..ROB_CODES) : boolean;
var
  s : Set;
  w : Way;
begin
  if rob_code < 4 then
    return true;
  end;
  s := ((rob_code - 4) % (SETS * 2)) / 2;
  w := (rob_code - 4) % 2;
  if rob_code >= 4 + SETS * 2 then
    return loads[s][w].state = LIVE;
  end;
  return stores[s][w].state = LIVE
    | (stores[s][w].state = FREE & store_code != 0 & code_set(store_code) = s);
end;

-- the core keeps every tag in the queue within half the tag space
ruleset load_code : 0..LOAD_CODES; store_code : 0..STORE_CODES; rob_code : 0..ROB_CODES do
  rule "clock"
    (rob_code != 1 | forall s : Set do forall w : Way do
        stores[s][w].state = LIVE -> stores[s][w].tag != (head + TAGS - 1) % TAGS end end)
    & retire_allowed(store_code, rob_code)
  ==>
  begin
    clock(load_code, store_code, rob_code);
  end;
end;

startstate "reset"
begin
  head := 0;
  for s : Set do
    for w : Way do
      undefine loads[s][w];
      loads[s][w].state := FREE;
      undefine stores[s][w];
      stores[s][w].state := FREE;
    end;
    load_filter.half0[s] := 0;
    store_filter.half0[s] := 0;
  end;
  load_filter.half1 := 0;
  store_filter.half1 := 0;
  cancel_valid := false;
  undefine cancel_set;
  undefine cancel_way;
  data_valid := false;
  undefine data_set;
  undefine data_way;
end;

-- a counter below saturation counts exactly the entries that are not free
invariant "filter counts every entry until it is free"
  forall s : Set do
    (load_filter.half0[s] != COUNT_MAX -> load_filter.half0[s] = counted(loads, s))
    & (store_filter.half0[s] != COUNT_MAX -> store_filter.half0[s] = counted(stores, s))
  end
  & (load_filter.half1 != COUNT_MAX -> load_filter.half1 = counted_all(loads))
  & (store_filter.half1 != COUNT_MAX -> store_filter.half1 = counted_all(stores));

invariant "filter reports a match for every entry"
  forall s : Set do
    (counted(loads, s) > 0 -> lookup(load_filter, s))
    & (counted(stores, s) > 0 -> lookup(store_filter, s))
  end;
