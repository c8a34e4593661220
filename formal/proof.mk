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

PROOFS := miss_queue_depth-bound miss_queue_depth-tight store_read-prove store_read-any_data \
          lost_flag-prove lost_flag-stuck

proof: $(addprefix $(PROOF_OUT)/,$(addsuffix .done,$(PROOFS)))
	@echo "proof: all proofs ended as expected"
