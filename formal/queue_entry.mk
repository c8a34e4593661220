# ==========================================================================
# queue_entry.mk  Miss queue entry 1 against the top's survivor 99
# ==========================================================================

# Survivor 99 writes the S1 loser into entry 1 also when it belongs in entry
# 0. The copy that must pass carries that change; the copy that must fail
# loses the S1 loser's write into entry 1 (survivor 93 of release 1.4).
QUEUE_ENTRY_PROOFS := queue_entry-prove queue_entry-changed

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

$(addprefix $(PROOF_OUT)/,$(addsuffix .done,$(QUEUE_ENTRY_PROOFS))): \
  $(PROOF_OUT)/gbdt_miss_queue_entry.sv $(PROOF_OUT)/gbdt_miss_queue_dropped.sv
