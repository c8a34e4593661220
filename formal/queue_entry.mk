# ==========================================================================
# queue_entry.mk  Miss queue entry 1 against the top's survivors 99 and 98
# ==========================================================================

# Survivor 99 writes the S1 loser into entry 1 also when it belongs in entry
# 0. The copy that must pass carries that change; the copy that must fail
# loses the S1 loser's write into entry 1 (survivor 93 of release 1.4).
QUEUE_ENTRY_PROOFS := queue_entry-prove queue_entry-changed queue_entry-stuck queue_entry-head

QUEUE_WRITE := else if (push_second \&\& second_index == COUNT_W'(index)) begin

$(PROOF_OUT)/gbdt_miss_queue_entry.sv: rtl/tile/gbdt_miss_queue.sv
	@mkdir -p $(PROOF_OUT)
	sed -e 's/^module gbdt_miss_queue #(/module gbdt_miss_queue_entry #(/' \
	    -e "s/$(QUEUE_WRITE)/else if (push_second \&\& (second_index == COUNT_W'(index) || index == 1)) begin/" \
	    $< > $@
	@grep -q "|| index == 1)) begin" $@ || { echo "proof: mutation not applied" >&2; rm -f $@; exit 1; }

$(PROOF_OUT)/gbdt_miss_queue_dropped.sv: rtl/tile/gbdt_miss_queue.sv
	@mkdir -p $(PROOF_OUT)
	sed -e 's/^module gbdt_miss_queue #(/module gbdt_miss_queue_entry #(/' \
	    -e "s/$(QUEUE_WRITE)/else if (push_second \&\& index != 1 \&\& second_index == COUNT_W'(index)) begin/" \
	    $< > $@
	@grep -q "index != 1 && second_index" $@ || { echo "proof: mutation not applied" >&2; rm -f $@; exit 1; }

# Survivor 98 holds the compare of entry 1 at 1, which is the compare whose
# mux keeps the entry's own value in the mutated netlist. The copy that must
# pass holds that compare; the copy that must fail holds entry 0's instead,
# so the S1 loser overwrites the head when one tree stays queued.
$(PROOF_OUT)/gbdt_miss_queue_stuck.sv: rtl/tile/gbdt_miss_queue.sv
	@mkdir -p $(PROOF_OUT)
	sed -e 's/^module gbdt_miss_queue #(/module gbdt_miss_queue_entry #(/' \
	    -e "s/$(QUEUE_WRITE)/else if (push_second \&\& (index == 1 ? 1'b1 : second_index == COUNT_W'(index))) begin/" \
	    $< > $@
	@grep -q "(index == 1 ? 1'b1 : second_index" $@ || { echo "proof: mutation not applied" >&2; rm -f $@; exit 1; }

$(PROOF_OUT)/gbdt_miss_queue_head.sv: rtl/tile/gbdt_miss_queue.sv
	@mkdir -p $(PROOF_OUT)
	sed -e 's/^module gbdt_miss_queue #(/module gbdt_miss_queue_entry #(/' \
	    -e "s/$(QUEUE_WRITE)/else if (push_second \&\& (index == 0 ? 1'b1 : second_index == COUNT_W'(index))) begin/" \
	    $< > $@
	@grep -q "(index == 0 ? 1'b1 : second_index" $@ || { echo "proof: mutation not applied" >&2; rm -f $@; exit 1; }

$(addprefix $(PROOF_OUT)/,$(addsuffix .done,$(QUEUE_ENTRY_PROOFS))): \
  $(PROOF_OUT)/gbdt_miss_queue_entry.sv $(PROOF_OUT)/gbdt_miss_queue_dropped.sv \
  $(PROOF_OUT)/gbdt_miss_queue_stuck.sv $(PROOF_OUT)/gbdt_miss_queue_head.sv
