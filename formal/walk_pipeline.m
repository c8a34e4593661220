-- ==========================================================================
-- walk_pipeline.m  Walk lanes, bank arbiters and miss queues by cycle
-- ==========================================================================

-- Reduced sizes. LEVELS counts the cold levels kept (levels 4 and 5), BANKS
-- the node banks kept. The leaf bank is arbiter number BANKS.

const
  LANES       : 2;
  TREES       : 2;
  LEVELS      : 2;
  BANKS       : 2;
  SLOTS       : 2;
  ORDER       : 4;     -- LANES x SLOTS documents in flight
  LEAF_BANK   : 2;     -- BANKS
  LOSS_BOUND  : 2;
  WAIT_BOUND  : 1;

type
  lane_t  : 0..LANES-1;
  tree_t  : 0..TREES-1;
  entry_t : 0..TREES-1;
  count_t : 0..TREES;
  level_t : 0..LEVELS-1;
  bank_t  : 0..BANKS-1;
  arb_t   : 0..BANKS;
  slot_t  : 0..SLOTS-1;
  stage_t : 1..5;
  order_t : 0..ORDER-1;
  docs_t  : 0..ORDER;
  sum_t   : 0..1;
  loss_t  : 0..LOSS_BOUND+1;
  wait_t  : 0..WAIT_BOUND+1;

  picks_t : array [lane_t] of bank_t;

  phase_t : enum { IDLE, READY, FLIGHT, WAITING };

  tree_entry : record
    phase  : phase_t;
    slot   : slot_t;
    level  : level_t;
    bank   : bank_t;
    losses : loss_t;
    passed : level_t;
  end;

  step_t : record
    valid     : boolean;
    tree      : tree_t;
    slot      : slot_t;
    level     : level_t;
    bank      : bank_t;
    leaf_tree : tree_t;
    leaf_bank : bank_t;
  end;

  -- record at a node address (tree, level, bank), or leaf word (tree, bank)
  read_t : record
    valid : boolean;
    lane  : lane_t;
    tree  : tree_t;
    level : level_t;
    bank  : bank_t;
  end;

  lane_entry : record
    trees   : array [tree_t] of tree_entry;
    queue   : array [entry_t] of tree_t;
    count   : count_t;
    rr      : tree_t;
    stage   : array [stage_t] of step_t;
    present : array [slot_t] of boolean;
    done    : array [slot_t] of array [tree_t] of boolean;
    acc     : array [slot_t] of sum_t;
    ref     : array [slot_t] of sum_t;
    starve  : wait_t;
  end;

var
  lanes      : array [lane_t] of lane_entry;
  last_loser : array [arb_t] of lane_t;
  node_out   : array [bank_t] of read_t;
  leaf_out   : read_t;
  write_pos  : order_t;
  score_pos  : order_t;
  in_flight  : docs_t;

-- ==========================================================================
-- Helpers
-- ==========================================================================

-- Entry placement fixed, deeper placement chosen at each resolve
function entry_bank(tree : tree_t; slot : slot_t) : bank_t;
begin
  return (tree + slot) % BANKS;
end;

-- Leaf values kept to one bit, so sums are modulo 2. The last compare goes
-- right in slot 1 documents.
function leaf_value(bank : bank_t; slot : slot_t) : sum_t;
begin
  return (bank + slot) % 2;
end;

function other(lane : lane_t) : lane_t;
begin
  return LANES - 1 - lane;
end;

procedure clear_step(var step : step_t);
begin
  undefine step;
  step.valid := false;
end;

procedure clear_read(var read : read_t);
begin
  undefine read;
  read.valid := false;
end;

-- Lost step: the tree keeps its level and address and waits in the queue
procedure push_miss(lane : lane_t; tree : tree_t);
begin
  alias l : lanes[lane] do
    assert l.trees[tree].phase = FLIGHT "lost step of a tree not in flight";
    assert l.count < TREES "miss queue overflow";
    for k : entry_t do
      if k < l.count then
        assert l.queue[k] != tree "tree queued twice";
      endif;
    endfor;
    l.queue[l.count] := tree;
    l.count := l.count + 1;
    l.trees[tree].phase := WAITING;
    if l.trees[tree].losses <= LOSS_BOUND then
      l.trees[tree].losses := l.trees[tree].losses + 1;
    endif;
  endalias;
end;

function starting(lane : lane_t; tree : tree_t) : boolean;
begin
  alias e : lanes[lane].trees[tree] do
    return e.phase = IDLE
         & lanes[lane].present[e.slot]
         & !lanes[lane].done[e.slot][tree];
  endalias;
end;

function can_write() : boolean;
begin
  return !lanes[write_pos % LANES].present[write_pos / LANES];
end;

-- A choice is used only where it matters, to keep successors distinct
function needed(lane : lane_t; pick : bank_t) : boolean;
begin
  return pick = 0
       | (lanes[lane].stage[5].valid & lanes[lane].stage[5].level < LEVELS - 1);
end;

-- ==========================================================================
-- One clock cycle
-- ==========================================================================

procedure cycle(write : boolean;
                pick  : picks_t);
var
  issued : array [lane_t] of step_t;
  chosen : boolean;
  t      : tree_t;
  lane   : lane_t;
  slot   : slot_t;
  winner : lane_t;
  wants  : array [lane_t] of boolean;
  ready  : boolean;
begin

  -- S0 issue
  for l : lane_t do
    clear_step(issued[l]);
    alias ln : lanes[l] do
      if ln.count > 0 then
        t := ln.queue[0];
        assert ln.trees[t].phase = WAITING "queue head not waiting";
        for k : entry_t do
          if k + 1 < ln.count then
            ln.queue[k] := ln.queue[k + 1];
          endif;
        endfor;
        ln.count := ln.count - 1;
        undefine ln.queue[ln.count];
        chosen := true;
      else
        chosen := false;
        for k : tree_t do
          if !chosen & ln.trees[(ln.rr + k) % TREES].phase = READY then
            t := (ln.rr + k) % TREES;
            chosen := true;
          endif;
        endfor;
        if chosen then
          ln.rr := (t + 1) % TREES;
        endif;
      endif;
      if chosen then
        ln.trees[t].phase := FLIGHT;
        issued[l].valid := true;
        issued[l].tree  := t;
        issued[l].slot  := ln.trees[t].slot;
        issued[l].level := ln.trees[t].level;
        issued[l].bank  := ln.trees[t].bank;
      endif;

      -- cycles a ready tree has waited behind replays
      if ln.count = 0 | !(exists k : tree_t do ln.trees[k].phase = READY endexists) then
        ln.starve := 0;
      elsif ln.starve <= WAIT_BOUND then
        ln.starve := ln.starve + 1;
      endif;
    endalias;
  endfor;

  -- Tree start from the hot tier
  for l : lane_t do
    for k : tree_t do
      if starting(l, k) then
        alias e : lanes[l].trees[k] do
          e.phase := READY;
          e.level  := 0;
          e.passed := 0;
          e.bank   := entry_bank(k, e.slot);
        endalias;
      endif;
    endfor;
  endfor;

  -- Document write by the top
  if write then
    assert can_write() "write into an occupied slot";
    lanes[write_pos % LANES].present[write_pos / LANES] := true;
    write_pos := (write_pos + 1) % ORDER;
    in_flight := in_flight + 1;
  endif;

  -- Score release in document order
  lane := score_pos % LANES;
  slot := score_pos / LANES;
  alias ln : lanes[lane] do
    ready := ln.present[slot];
    for k : tree_t do
      ready := ready & ln.done[slot][k];
    endfor;
    if ready then
      assert in_flight > 0 "score without a document";
      assert ln.acc[slot] = ln.ref[slot] "score differs from the model sum";
      ln.present[slot] := false;
      for k : tree_t do
        ln.done[slot][k] := false;
      endfor;
      ln.acc[slot] := 0;
      ln.ref[slot] := 0;
      score_pos := (score_pos + 1) % ORDER;
      in_flight := in_flight - 1;
    endif;
  endalias;

  -- S5 resolve and write back
  for l : lane_t do
    alias ln : lanes[l] do
    alias st : ln.stage[5] do
      if st.valid then
        alias e : ln.trees[st.tree] do
          assert e.phase = FLIGHT "resolve of a tree not in flight";
          assert e.slot = st.slot & e.level = st.level & e.bank = st.bank
                 "step differs from its tree entry";
          assert e.passed = e.level "level skipped or repeated";
          if st.level < LEVELS - 1 then
            e.level  := e.level + 1;
            e.passed := e.passed + 1;
            e.bank   := pick[l];
            e.phase  := READY;
            e.losses := 0;
          else
            assert ln.present[st.slot] "leaf for an empty slot";
            assert !ln.done[st.slot][st.tree] "second leaf from one tree";
            assert st.leaf_tree = st.tree & st.leaf_bank = st.bank
                   "leaf word of another step";
            ln.acc[st.slot] := (ln.acc[st.slot] + leaf_value(st.leaf_bank, st.slot)) % 2;
            ln.ref[st.slot] := (ln.ref[st.slot] + leaf_value(e.bank, e.slot)) % 2;
            ln.done[st.slot][st.tree] := true;
            e.phase  := IDLE;
            e.slot   := (e.slot + 1) % SLOTS;
            e.losses := 0;
            undefine e.level;
            undefine e.passed;
            undefine e.bank;
          endif;
        endalias;
      endif;
    endalias;
    endalias;
  endfor;

  -- S4 select and leaf word
  for l : lane_t do
    alias ln : lanes[l] do
      ln.stage[5] := ln.stage[4];
      if ln.stage[4].valid & ln.stage[4].level = LEVELS - 1 then
        assert leaf_out.valid & leaf_out.lane = l "leaf word not granted to this lane";
        ln.stage[5].leaf_tree := leaf_out.tree;
        ln.stage[5].leaf_bank := leaf_out.bank;
      endif;
    endalias;
  endfor;
  clear_read(leaf_out);

  -- S3 leaf bank arbitration
  for l : lane_t do
    wants[l] := lanes[l].stage[3].valid & lanes[l].stage[3].level = LEVELS - 1;
  endfor;
  if wants[0] & wants[1] then
    winner := last_loser[LEAF_BANK];
    last_loser[LEAF_BANK] := other(winner);
  elsif wants[0] then
    winner := 0;
  elsif wants[1] then
    winner := 1;
  endif;
  for l : lane_t do
    alias ln : lanes[l] do
      ln.stage[4] := ln.stage[3];
      if wants[l] then
        if l = winner then
          leaf_out.valid := true;
          leaf_out.lane  := l;
          leaf_out.tree  := ln.stage[3].tree;
          leaf_out.bank  := ln.stage[3].bank;
        else
          push_miss(l, ln.stage[3].tree);
          clear_step(ln.stage[4]);
        endif;
      endif;
    endalias;
  endfor;

  -- S2 node read through the bank mux
  for l : lane_t do
    alias ln : lanes[l] do
      ln.stage[3] := ln.stage[2];
      if ln.stage[2].valid then
        alias o : node_out[ln.stage[2].bank] do
          assert o.valid & o.lane = l "node data not granted to this lane";
          assert o.tree = ln.stage[2].tree & o.level = ln.stage[2].level
                 "node data from another address";
        endalias;
      endif;
    endalias;
  endfor;
  for b : bank_t do
    clear_read(node_out[b]);
  endfor;

  -- S1 node bank arbitration
  for b : bank_t do
    for l : lane_t do
      wants[l] := lanes[l].stage[1].valid & lanes[l].stage[1].bank = b;
    endfor;
    if wants[0] & wants[1] then
      winner := last_loser[b];
      last_loser[b] := other(winner);
    elsif wants[0] then
      winner := 0;
    elsif wants[1] then
      winner := 1;
    endif;
    if wants[0] | wants[1] then
      node_out[b].valid := true;
      node_out[b].lane  := winner;
      node_out[b].tree  := lanes[winner].stage[1].tree;
      node_out[b].level := lanes[winner].stage[1].level;
      node_out[b].bank  := b;
    endif;
  endfor;
  for l : lane_t do
    alias ln : lanes[l] do
      ln.stage[2] := ln.stage[1];
      if ln.stage[1].valid then
        if !(node_out[ln.stage[1].bank].valid
             & node_out[ln.stage[1].bank].lane = l) then
          push_miss(l, ln.stage[1].tree);
          clear_step(ln.stage[2]);
        endif;
      endif;
      ln.stage[1] := issued[l];
    endalias;
  endfor;
end;

-- ==========================================================================
-- Reset and transitions
-- ==========================================================================

startstate "reset"
  for l : lane_t do
    alias ln : lanes[l] do
      for t : tree_t do
        undefine ln.trees[t];
        ln.trees[t].phase  := IDLE;
        ln.trees[t].slot   := 0;
        ln.trees[t].losses := 0;
      endfor;
      undefine ln.queue;
      ln.count := 0;
      ln.rr    := 0;
      ln.starve := 0;
      for s : stage_t do
        clear_step(ln.stage[s]);
      endfor;
      for s : slot_t do
        ln.present[s] := false;
        ln.acc[s]     := 0;
        ln.ref[s]     := 0;
        for t : tree_t do
          ln.done[s][t] := false;
        endfor;
      endfor;
    endalias;
  endfor;
  for a : arb_t do
    last_loser[a] := 0;
  endfor;
  for b : bank_t do
    clear_read(node_out[b]);
  endfor;
  clear_read(leaf_out);
  write_pos := 0;
  score_pos := 0;
  in_flight := 0;
endstartstate;

ruleset write : boolean;
        pick_a : bank_t; pick_b : bank_t do
  rule "cycle"
    (write_pos % LANES = 0 ? write = can_write() : (!write | can_write()))
    & needed(0, pick_a)
    & needed(1, pick_b)
  ==>
  var
    pick : picks_t;
  begin
    pick[0] := pick_a;
    pick[1] := pick_b;
    cycle(write, pick);
  endrule;
endruleset;

-- ==========================================================================
-- Properties
-- ==========================================================================

-- Every step that entered S1 is in exactly one place
invariant "tree in flight is in exactly one stage"
  forall l : lane_t do
    forall t : tree_t do
      (lanes[l].trees[t].phase = FLIGHT)
      = (exists s : stage_t do
           lanes[l].stage[s].valid & lanes[l].stage[s].tree = t
         endexists)
    endforall
  endforall;

invariant "no tree in two stages"
  forall l : lane_t do
    forall s : stage_t do
      forall r : stage_t do
        (s < r & lanes[l].stage[s].valid & lanes[l].stage[r].valid)
        -> lanes[l].stage[s].tree != lanes[l].stage[r].tree
      endforall
    endforall
  endforall;

invariant "waiting tree is queued exactly once"
  forall l : lane_t do
    forall t : tree_t do
      (lanes[l].trees[t].phase = WAITING)
      = (exists k : entry_t do
           k < lanes[l].count & lanes[l].queue[k] = t
         endexists)
    endforall
  endforall;

invariant "lost steps per level bounded"
  forall l : lane_t do
    forall t : tree_t do
      lanes[l].trees[t].losses <= LOSS_BOUND
    endforall
  endforall;

invariant "ready tree issues within bound"
  forall l : lane_t do
    lanes[l].starve <= WAIT_BOUND
  endforall;

invariant "tree never a document ahead of its slot"
  forall l : lane_t do
    forall t : tree_t do
      lanes[l].trees[t].phase != IDLE -> lanes[l].present[lanes[l].trees[t].slot]
    endforall
  endforall;

liveness "every document can be scored"
  in_flight = 0;
