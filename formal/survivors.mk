# ==========================================================================
# survivors.mk  Proofs that tile survivors 13, 25 and 31 change nothing
# ==========================================================================

# Included by proof.mk, whose PROOF_OUT and %.done rule these use. Each
# copy is made from the RTL with one edit, and the rule fails when the edit
# did not land.

# --------------------------------------------------------------------------
# Survivor 13, the store macro's read enable
# --------------------------------------------------------------------------

$(PROOF_OUT)/gbdt_feature_store_survivor.sv: rtl/common/gbdt_feature_store.sv
	@mkdir -p $(PROOF_OUT)
	sed -e 's/^module gbdt_feature_store (/module gbdt_feature_store_mutant (/' \
	    -e 's/\.ren_in    (read_enable & ~scan_en),/.ren_in    (1'"'"'b1),/' \
	    $< > $@
	@grep -q "^module gbdt_feature_store_mutant (" $@ && grep -q "\.ren_in    (1'b1)," $@ || \
	  { echo "proof: mutation not applied" >&2; rm -f $@; exit 1; }

$(PROOF_OUT)/gbdt_feature_store_low.sv: rtl/common/gbdt_feature_store.sv
	@mkdir -p $(PROOF_OUT)
	sed -e 's/^module gbdt_feature_store (/module gbdt_feature_store_mutant (/' \
	    -e 's/\.ren_in    (read_enable & ~scan_en),/.ren_in    (1'"'"'b0),/' \
	    $< > $@
	@grep -q "^module gbdt_feature_store_mutant (" $@ && grep -q "\.ren_in    (1'b0)," $@ || \
	  { echo "proof: mutation not applied" >&2; rm -f $@; exit 1; }

$(PROOF_OUT)/survivor_store-prove.done $(PROOF_OUT)/survivor_store-scan.done \
$(PROOF_OUT)/survivor_store-low.done: \
  $(PROOF_OUT)/gbdt_feature_store_survivor.sv $(PROOF_OUT)/gbdt_feature_store_low.sv

SURVIVOR_PROOFS := survivor_store-prove survivor_store-scan survivor_store-low
