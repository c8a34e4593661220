# ==========================================================================
# proof.mk  Proofs that stand beside the surviving mutants
# ==========================================================================

PROOF_DIR   := $(dir $(lastword $(MAKEFILE_LIST)))
PROOF_OUT   := build/formal
PROOF_LIMIT := 1800

.PHONY: proof

# The lost-flag proof compares the walk lane with two copies of itself, made
# here: tree 11's S1 loss taken out of its lost flag, and, to see the check
# fail, tree 11's lost flag held high.
$(PROOF_OUT)/gbdt_walk_lane_lost.sv: rtl/tile/gbdt_walk_lane.sv
	@mkdir -p $(PROOF_OUT)
	sed -e 's/^module gbdt_walk_lane #(/module gbdt_walk_lane_lost #(/' \
	    -e "s/assign lost = (node_lost & (s1_tree == TREE_W'(tree)))/assign lost = (node_lost \& (s1_tree == TREE_W'(tree)) \& (tree != 11))/" \
	    $< > $@
	@grep -q "tree != 11" $@ || { echo "proof: mutation not applied" >&2; rm -f $@; exit 1; }

$(PROOF_OUT)/gbdt_walk_lane_stuck.sv: rtl/tile/gbdt_walk_lane.sv
	@mkdir -p $(PROOF_OUT)
	sed -e 's/^module gbdt_walk_lane #(/module gbdt_walk_lane_lost #(/' \
	    -e "s/assign lost = (node_lost & (s1_tree == TREE_W'(tree)))/assign lost = (tree == 11)/" \
	    $< > $@
	@grep -q "assign lost = (tree == 11)" $@ || { echo "proof: mutation not applied" >&2; rm -f $@; exit 1; }

# Each task must end as its file expects: the proofs pass, the checks on a
# bad input fail. The file lists in the .sby files are relative to formal/.
$(PROOF_OUT)/%.done:
	@mkdir -p $(PROOF_OUT)
	cd $(PROOF_DIR) && timeout $(PROOF_LIMIT) sby -f $(word 1,$(subst -, ,$*)).sby \
	  -d $(CURDIR)/$(PROOF_OUT)/$* $(word 2,$(subst -, ,$*))
	@grep -q "DONE (\(PASS\|FAIL\), rc=0)" $(PROOF_OUT)/$*/logfile.txt || \
	  { echo "proof: $* did not end as expected" >&2; exit 1; }
	@touch $@

$(PROOF_OUT)/lost_flag-prove.done $(PROOF_OUT)/lost_flag-stuck.done: \
  $(PROOF_OUT)/gbdt_walk_lane_lost.sv $(PROOF_OUT)/gbdt_walk_lane_stuck.sv

# The occupancy witness runs random legal lane traffic on the proof's
# harness. At two entries a queue reaches two trees; at one entry the
# bound's assertion must fail. A bounded check from reset is too shallow,
# since the first double loss comes some 70 cycles in.
REACH_SOURCES := rtl/common/gbdt_pkg.sv macros/ICGx1_ASAP7_75t_R.sv rtl/common/gbdt_clock_gate.sv \
                 rtl/tile/gbdt_split_compare.sv rtl/tile/gbdt_miss_queue.sv rtl/tile/gbdt_walk_lane.sv \
                 rtl/tile/gbdt_bank_arbiter.sv formal/miss_queue_depth.sv formal/miss_queue_reach.sv

$(PROOF_OUT)/reach_%/sim: $(REACH_SOURCES) formal/miss_queue_reach.cpp
	@mkdir -p $(PROOF_OUT)
	verilator --cc --exe --build -j 2 -O2 --assert -Wno-fatal -Wno-lint -Wno-style -DSYNTHESIS \
	  -GDEPTH=$* --top-module miss_queue_reach --Mdir $(PROOF_OUT)/reach_$* $^ -o sim > $(PROOF_OUT)/reach_$*.build.log

$(PROOF_OUT)/miss_queue_reach-2.done: $(PROOF_OUT)/reach_2/sim
	$< +seed=1 > $(PROOF_OUT)/reach_2.log 2>&1 || { cat $(PROOF_OUT)/reach_2.log; exit 1; }
	@cat $(PROOF_OUT)/reach_2.log
	@grep -q "^REACHED occupancy 2" $(PROOF_OUT)/reach_2.log
	@touch $@

$(PROOF_OUT)/miss_queue_reach-1.done: $(PROOF_OUT)/reach_1/sim
	! $< +seed=1 > $(PROOF_OUT)/reach_1.log 2>&1
	@cat $(PROOF_OUT)/reach_1.log
	@grep -q "^FAILED the bound" $(PROOF_OUT)/reach_1.log && \
	  grep -q "Assertion failed in TOP.miss_queue_reach.u_depth" $(PROOF_OUT)/reach_1.log || \
	  { echo "proof: the one-entry queue did not fail its bound" >&2; exit 1; }
	@touch $@

PROOFS := miss_queue_depth-bound miss_queue_reach-2 miss_queue_reach-1 store_read-prove store_read-any_data \
          lost_flag-prove lost_flag-stuck

proof: $(addprefix $(PROOF_OUT)/,$(addsuffix .done,$(PROOFS)))
	@echo "proof: all proofs ended as expected"
