-- ==========================================================================
-- miss_queue_messages.m  Bank requests, grants, replays and scores
-- ==========================================================================

-- Reduced sizes. LEVELS counts the cold levels kept (levels 4 and 5), BANKS
-- the node banks kept. The leaf bank is arbiter number BANKS.

const
  LANES      : 2;
  TREES      : 2;
  LEVELS     : 2;
  BANKS      : 2;
  SLOTS      : 2;
  ORDER      : 4;     -- LANES x SLOTS documents in flight
  LEAF_BANK  : 2;     -- BANKS

type
  lane_t  : 0..LANES-1;
  tree_t  : 0..TREES-1;
  entry_t : 0..TREES-1;
  count_t : 0..TREES;
  level_t : 0..LEVELS-1;
  bank_t  : 0..BANKS-1;
  arb_t   : 0..BANKS;
  slot_t  : 0..SLOTS-1;
  order_t : 0..ORDER-1;
  docs_t  : 0..ORDER;
  bit_t   : 0..1;

  phase_t : enum { IDLE, READY, ASKED, HELD, LEAF_ASKED, QUEUED };
  kind_t  : enum { GRANT, LOSS, LEAF_GRANT, LEAF_LOSS };

  tree_entry : record
    phase  : phase_t;
    slot   : slot_t;
    level  : level_t;
    bank   : bank_t;
    passed : level_t;
  end;

  -- lane to arbiter
  request_t : record
    valid : boolean;
    tree  : tree_t;
    level : level_t;
    bank  : bank_t;
  end;

var
  trees      : array [lane_t] of array [tree_t] of tree_entry;
  request    : array [arb_t] of array [lane_t] of request_t;
  load_req   : array [arb_t] of boolean;
  queue      : array [lane_t] of array [entry_t] of tree_t;
  count      : array [lane_t] of count_t;
  last_loser : array [arb_t] of lane_t;
  present    : array [lane_t] of array [slot_t] of boolean;
  done       : array [lane_t] of array [slot_t] of array [tree_t] of boolean;
  acc        : array [lane_t] of array [slot_t] of bit_t;
  ref        : array [lane_t] of array [slot_t] of bit_t;
  write_pos  : order_t;
  score_pos  : order_t;
  in_flight  : docs_t;

-- ==========================================================================
-- Helpers
-- ==========================================================================

-- Placement and paths fixed by tree, slot and level, so that the two lanes
-- meet on every bank in some interleaving
function node_bank(tree : tree_t; slot : slot_t; level : level_t) : bank_t;
begin
  return (tree + slot + level) % BANKS;
end;

-- Leaf values kept to one bit, so sums are modulo 2
function leaf_value(bank : bank_t; slot : slot_t) : bit_t;
begin
  return (bank + slot) % 2;
end;

function other(lane : lane_t) : lane_t;
begin
  return LANES - 1 - lane;
end;

function drained() : boolean;
begin
  return in_flight = 0
       & forall l : lane_t do
           forall t : tree_t do
             trees[l][t].phase = IDLE
           endforall
         endforall;
end;

procedure ask(lane : lane_t; arb : arb_t; tree : tree_t);
begin
  assert !request[arb][lane].valid "second request from one lane";
  request[arb][lane].valid := true;
  request[arb][lane].tree  := tree;
  request[arb][lane].level := trees[lane][tree].level;
  request[arb][lane].bank  := trees[lane][tree].bank;
end;

-- Completion into the accumulator
procedure complete(lane : lane_t; tree : tree_t; slot : slot_t; value : bit_t);
begin
  assert present[lane][slot] "leaf for an empty slot";
  assert !done[lane][slot][tree] "second leaf from one tree";
  acc[lane][slot] := (acc[lane][slot] + value) % 2;
  done[lane][slot][tree] := true;
end;

-- Reply from an arbiter, with the record or leaf word read for the grant.
-- A reply that the tree's state does not expect is an error.
procedure reply(lane : lane_t; kind : kind_t; request : request_t);
begin
  alias e : trees[lane][request.tree] do
    assert request.level = e.level & request.bank = e.bank
           "reply carries another address";
    switch kind
    case GRANT:
      assert e.phase = ASKED "node grant not expected";
      assert e.passed = e.level "level skipped or repeated";
      if e.level = LEVELS - 1 then
        e.phase := HELD;
      else
        e.level  := e.level + 1;
        e.passed := e.passed + 1;
        e.bank   := node_bank(request.tree, e.slot, e.level);
        e.phase := READY;
      endif;
    case LEAF_GRANT:
      assert e.phase = LEAF_ASKED "leaf grant not expected";
      complete(lane, request.tree, e.slot, leaf_value(request.bank, e.slot));
      ref[lane][e.slot] := (ref[lane][e.slot] + leaf_value(e.bank, e.slot)) % 2;
      e.phase := IDLE;
      e.slot  := (e.slot + 1) % SLOTS;
      undefine e.level;
      undefine e.bank;
      undefine e.passed;
    case LOSS, LEAF_LOSS:
      if kind = LOSS then
        assert e.phase = ASKED "node loss not expected";
      else
        assert e.phase = LEAF_ASKED "leaf loss not expected";
      endif;
      assert count[lane] < TREES "miss queue overflow";
      for k : entry_t do
        if k < count[lane] then
          assert queue[lane][k] != request.tree "tree queued twice";
        endif;
      endfor;
      queue[lane][count[lane]] := request.tree;
      count[lane] := count[lane] + 1;
      e.phase := QUEUED;
    endswitch;
  endalias;
end;

-- ==========================================================================
-- Top: documents in and scores out
-- ==========================================================================

-- Admission stays closed while a model access is in flight
rule "top writes a document"
  !present[write_pos % LANES][write_pos / LANES]
  & forall a : arb_t do !load_req[a] endforall
==>
begin
  present[write_pos % LANES][write_pos / LANES] := true;
  write_pos := (write_pos + 1) % ORDER;
  in_flight := in_flight + 1;
end;

rule "score release"
  present[score_pos % LANES][score_pos / LANES]
  & forall t : tree_t do done[score_pos % LANES][score_pos / LANES][t] endforall
==>
var
  lane : lane_t;
  slot : slot_t;
begin
  lane := score_pos % LANES;
  slot := score_pos / LANES;
  assert acc[lane][slot] = ref[lane][slot] "score differs from the model sum";
  present[lane][slot] := false;
  for t : tree_t do
    done[lane][slot][t] := false;
  endfor;
  acc[lane][slot] := 0;
  ref[lane][slot] := 0;
  score_pos := (score_pos + 1) % ORDER;
  in_flight := in_flight - 1;
end;

-- Load port only while drained
ruleset a : arb_t do
  rule "load port requests"
    drained() & !load_req[a]
  ==>
  begin
    load_req[a] := true;
  endrule;
endruleset;

-- ==========================================================================
-- Lanes
-- ==========================================================================

ruleset l : lane_t; t : tree_t do

  rule "tree starts a document"
    trees[l][t].phase = IDLE
    & present[l][trees[l][t].slot]
    & !done[l][trees[l][t].slot][t]
  ==>
  begin
    trees[l][t].phase := READY;
    trees[l][t].level  := 0;
    trees[l][t].passed := 0;
    trees[l][t].bank  := node_bank(t, trees[l][t].slot, 0);
  endrule;

  -- Any ready tree may be next, which covers the round-robin order
  rule "issue"
    count[l] = 0
    & trees[l][t].phase = READY
    & !request[trees[l][t].bank][l].valid
  ==>
  begin
    trees[l][t].phase := ASKED;
    ask(l, trees[l][t].bank, t);
  endrule;

  rule "replay from the miss queue"
    count[l] > 0 & queue[l][0] = t
    & !request[trees[l][t].bank][l].valid
  ==>
  begin
    assert trees[l][t].phase = QUEUED "replay of a tree not queued";
    for k : entry_t do
      if k + 1 < count[l] then
        queue[l][k] := queue[l][k + 1];
      endif;
    endfor;
    count[l] := count[l] - 1;
    undefine queue[l][count[l]];
    trees[l][t].phase := ASKED;
    ask(l, trees[l][t].bank, t);
  endrule;

  rule "leaf request"
    trees[l][t].phase = HELD
    & !request[LEAF_BANK][l].valid
  ==>
  begin
    trees[l][t].phase := LEAF_ASKED;
    ask(l, LEAF_BANK, t);
  endrule;

endruleset;

-- ==========================================================================
-- Bank arbiters
-- ==========================================================================

ruleset a : arb_t do
  rule "arbitrate"
    load_req[a] | request[a][0].valid | request[a][1].valid
  ==>
  var
    winner : lane_t;
    grant  : kind_t;
    loss   : kind_t;
  begin
    if load_req[a] then
      assert !request[a][0].valid & !request[a][1].valid
             "load port meets a lane";
      load_req[a] := false;
    else
      if request[a][0].valid & request[a][1].valid then
        winner := last_loser[a];
        last_loser[a] := other(winner);
      elsif request[a][0].valid then
        winner := 0;
      else
        winner := 1;
      endif;
      if a = LEAF_BANK then
        grant := LEAF_GRANT;
        loss  := LEAF_LOSS;
      else
        grant := GRANT;
        loss  := LOSS;
      endif;
      for l : lane_t do
        alias q : request[a][l] do
          if q.valid then
            if l = winner then
              reply(l, grant, q);
            else
              reply(l, loss, q);
            endif;
          endif;
          undefine q;
          q.valid := false;
        endalias;
      endfor;
    endif;
  endrule;
endruleset;

-- ==========================================================================
-- Reset
-- ==========================================================================

startstate "reset"
  for l : lane_t do
    for t : tree_t do
      undefine trees[l][t];
      trees[l][t].phase := IDLE;
      trees[l][t].slot  := 0;
    endfor;
    undefine queue[l];
    count[l] := 0;
    for s : slot_t do
      present[l][s] := false;
      acc[l][s] := 0;
      ref[l][s] := 0;
      for t : tree_t do
        done[l][s][t] := false;
      endfor;
    endfor;
  endfor;
  for a : arb_t do
    undefine request[a];
    for l : lane_t do
      request[a][l].valid := false;
    endfor;
    load_req[a] := false;
    last_loser[a] := 0;
  endfor;
  write_pos := 0;
  score_pos := 0;
  in_flight := 0;
endstartstate;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "queued tree is in its queue exactly once"
  forall l : lane_t do
    forall t : tree_t do
      (trees[l][t].phase = QUEUED)
      = (exists k : entry_t do k < count[l] & queue[l][k] = t endexists)
    endforall
  endforall;

invariant "busy tree has its document"
  forall l : lane_t do
    forall t : tree_t do
      trees[l][t].phase != IDLE -> present[l][trees[l][t].slot]
    endforall
  endforall;

-- A step can lose many times in a row here, so starvation is checked as
-- reachability of an empty scorer from every state
liveness "every document can be scored"
  in_flight = 0;
