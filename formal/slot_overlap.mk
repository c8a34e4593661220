# ==========================================================================
# slot_overlap.mk  Proofs that tile survivor 27 changes no output
# ==========================================================================

SLOT_DIR   := $(dir $(lastword $(MAKEFILE_LIST)))
SLOT_OUT   := build/formal
SLOT_LIMIT := 1800

.PHONY: slot-proof

# --------------------------------------------------------------------------
# Copies of the RTL
# --------------------------------------------------------------------------

# The survivor itself: lane A's slot 1 fill also opens lane B's slot 1 gate
# of trees 8 to 11
$(SLOT_OUT)/gbdt_feature_cache_mutant.sv: rtl/tile/gbdt_feature_cache.sv
	@mkdir -p $(SLOT_OUT)
	sed -e 's/^module gbdt_feature_cache #(/module gbdt_feature_cache_mutant #(/' \
	    -e "s/& (fill_lane == 1'(lane)) & (fill_slot == 1'(slot));/\& ((lane == 1 \&\& slot == 1 \&\& group == 2) ? (1'b1 == 1'(lane)) : (fill_lane == 1'(lane))) \& (fill_slot == 1'(slot));/" \
	    $< > $@
	@grep -q "slot == 1 && group == 2" $@ || { echo "slot-proof: mutation not applied" >&2; rm -f $@; exit 1; }

# A change that lane B reads: its own slot 0 fill of trees 8 to 11 is lost
# and lane A's is taken instead
$(SLOT_OUT)/gbdt_feature_cache_stale.sv: rtl/tile/gbdt_feature_cache.sv
	@mkdir -p $(SLOT_OUT)
	sed -e 's/^module gbdt_feature_cache #(/module gbdt_feature_cache_mutant #(/' \
	    -e "s/& (fill_lane == 1'(lane)) & (fill_slot == 1'(slot));/\& ((lane == 1 \&\& slot == 0 \&\& group == 2) ? (1'b0 == 1'(lane)) : (fill_lane == 1'(lane))) \& (fill_slot == 1'(slot));/" \
	    $< > $@
	@grep -q "slot == 0 && group == 2" $@ || { echo "slot-proof: mutation not applied" >&2; rm -f $@; exit 1; }

# A lane whose idle trees start on either slot's document
$(SLOT_OUT)/gbdt_walk_lane_either.sv: rtl/tile/gbdt_walk_lane.sv
	@mkdir -p $(SLOT_OUT)
	sed -e 's/if (pending\[tree_slot\[tree\]\]\[tree\]) begin/if (pending[0][tree] | pending[1][tree]) begin/' $< > $@
	@grep -q "pending\[0\]\[tree\] | pending\[1\]\[tree\]" $@ || { echo "slot-proof: mutation not applied" >&2; rm -f $@; exit 1; }

# Admission that frees every slot at each pop
$(SLOT_OUT)/gbdt_stream_input_free.sv: rtl/top/gbdt_stream_input.sv
	@mkdir -p $(SLOT_OUT)
	sed -e "s/& ~({3'd0, score_pop} << pop_index_q);/\& ~{4{score_pop}};/" $< > $@
	@grep -q "~{4{score_pop}}" $@ || { echo "slot-proof: mutation not applied" >&2; rm -f $@; exit 1; }

# Admission that never looks at the slots. The window keeps its wait for
# the padding of a short document (fill, brought up to date with the beat
# in the port register).
$(SLOT_OUT)/gbdt_stream_input_open.sv: rtl/top/gbdt_stream_input.sv
	@mkdir -p $(SLOT_OUT)
	sed -e "s/\(assign window *= enable_next\) \& !slot_busy_q\[doc_index_q\] \& !fill;/\1 \& !fill;/" $< > $@
	@grep -q "assign window *= enable_next & !fill;" $@ || { echo "slot-proof: mutation not applied" >&2; rm -f $@; exit 1; }

# Beat 0 of each document sent on the lane of the slot bit
$(SLOT_OUT)/gbdt_stream_input_lane.sv: rtl/top/gbdt_stream_input.sv
	@mkdir -p $(SLOT_OUT)
	sed -e "s/feat_lane <= admit ? doc_index_q\[0\] : open_index_q\[0\];/feat_lane <= admit ? doc_index_q[1] : open_index_q[0];/" $< > $@
	@grep -q "admit ? doc_index_q\[1\] : open_index_q\[0\]" $@ || { echo "slot-proof: mutation not applied" >&2; rm -f $@; exit 1; }

# --------------------------------------------------------------------------
# Tasks
# --------------------------------------------------------------------------

# Each task must end as its file expects: the proofs pass, the checks on a
# bad input fail. The wall time of each task is kept beside its log.
$(SLOT_OUT)/slot_%.done:
	@mkdir -p $(SLOT_OUT)
	@start=$$(date +%s); \
	cd $(SLOT_DIR) && timeout $(SLOT_LIMIT) sby -f slot_$(word 1,$(subst -, ,$*)).sby \
	  -d $(CURDIR)/$(SLOT_OUT)/slot_$* $(word 2,$(subst -, ,$*)); \
	echo "slot_$*: $$(( $$(date +%s) - start )) s" > $(CURDIR)/$(SLOT_OUT)/slot_$*.time
	@cat $(SLOT_OUT)/slot_$*.time
	@grep -q "DONE (\(PASS\|FAIL\), rc=0)" $(SLOT_OUT)/slot_$*/logfile.txt || \
	  { echo "slot-proof: slot_$* did not end as expected" >&2; exit 1; }
	@touch $@

# Every task of a file needs every copy that the file lists
$(addprefix $(SLOT_OUT)/slot_lane-,prove.done either.done): $(SLOT_OUT)/gbdt_walk_lane_either.sv
$(addprefix $(SLOT_OUT)/slot_overlap-,read.done open.done admit.done bytes.done stale.done): \
  $(SLOT_OUT)/gbdt_feature_cache_mutant.sv $(SLOT_OUT)/gbdt_feature_cache_stale.sv
$(addprefix $(SLOT_OUT)/slot_stream-,prove.done free.done): $(SLOT_OUT)/gbdt_stream_input_free.sv
$(addprefix $(SLOT_OUT)/slot_admission-,prove.done open.done lane.done): \
  $(SLOT_OUT)/gbdt_stream_input_open.sv $(SLOT_OUT)/gbdt_stream_input_lane.sv

SLOT_PROOFS := slot_lane-prove slot_lane-either slot_entry-prove slot_entry-open \
               slot_overlap-read slot_overlap-open slot_overlap-admit slot_overlap-bytes slot_overlap-stale \
               slot_stream-prove slot_stream-free slot_admission-prove slot_admission-open slot_admission-lane

slot-proof: $(addprefix $(SLOT_OUT)/,$(addsuffix .done,$(SLOT_PROOFS)))
	@echo "slot-proof: all tasks ended as expected"
