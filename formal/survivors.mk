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

# --------------------------------------------------------------------------
# Survivor 25, node 23's term in the fill's byte isolation
# --------------------------------------------------------------------------

$(PROOF_OUT)/gbdt_feature_input_survivor.sv: rtl/tile/gbdt_feature_input.sv
	@mkdir -p $(PROOF_OUT)
	sed -e 's/^module gbdt_feature_input #(/module gbdt_feature_input_mutant #(/' \
	    -e 's/^      if (fill_enable\[node\]) begin$$/      if (fill_enable[node] || node == 23) begin/' \
	    $< > $@
	@grep -q "^module gbdt_feature_input_mutant #(" $@ && \
	  test $$(grep -c "if (fill_enable\[node\] || node == 23) begin" $@) -eq 1 || \
	  { echo "proof: mutation not applied" >&2; rm -f $@; exit 1; }

$(PROOF_OUT)/gbdt_feature_input_dropped.sv: rtl/tile/gbdt_feature_input.sv
	@mkdir -p $(PROOF_OUT)
	sed -e 's/^module gbdt_feature_input #(/module gbdt_feature_input_mutant #(/' \
	    -e 's/^      if (fill_enable\[node\]) begin$$/      if (fill_enable[node] \&\& node != 23) begin/' \
	    $< > $@
	@grep -q "^module gbdt_feature_input_mutant #(" $@ && \
	  test $$(grep -c "if (fill_enable\[node\] && node != 23) begin" $@) -eq 1 || \
	  { echo "proof: mutation not applied" >&2; rm -f $@; exit 1; }

$(PROOF_OUT)/survivor_fill-prove.done $(PROOF_OUT)/survivor_fill-cache.done \
$(PROOF_OUT)/survivor_fill-dropped.done $(PROOF_OUT)/survivor_fill-any_byte.done: \
  $(PROOF_OUT)/gbdt_feature_input_survivor.sv $(PROOF_OUT)/gbdt_feature_input_dropped.sv

# --------------------------------------------------------------------------
# Survivor 31, slot 0's document-present flag
# --------------------------------------------------------------------------

# The edit sets slot 0's flag at every edge of its clock outside reset,
# ahead of the release that may still clear it. That is the netlist's
# mutant, the written mux's output held at 1 in g_slot[0].
$(PROOF_OUT)/gbdt_walk_lane_present.sv: rtl/tile/gbdt_walk_lane.sv
	@mkdir -p $(PROOF_OUT)
	sed -e 's/^module gbdt_walk_lane #(/module gbdt_walk_lane_mutant #(/' \
	    -e '/^        if (written) begin$$/i\        if (slot == 0) document_present[slot] <= 1'"'"'b1;' \
	    $< > $@
	@grep -q "^module gbdt_walk_lane_mutant #(" $@ && \
	  test $$(grep -c "if (slot == 0) document_present\[slot\] <= 1'b1;" $@) -eq 1 || \
	  { echo "proof: mutation not applied" >&2; rm -f $@; exit 1; }

$(PROOF_OUT)/gbdt_walk_lane_absent.sv: rtl/tile/gbdt_walk_lane.sv
	@mkdir -p $(PROOF_OUT)
	sed -e 's/^module gbdt_walk_lane #(/module gbdt_walk_lane_mutant #(/' \
	    -e 's/^          document_present\[slot\] <= 1'"'"'b1;$$/          document_present[slot] <= (slot != 0);/' \
	    $< > $@
	@grep -q "^module gbdt_walk_lane_mutant #(" $@ && \
	  test $$(grep -c "document_present\[slot\] <= (slot != 0);" $@) -eq 1 || \
	  { echo "proof: mutation not applied" >&2; rm -f $@; exit 1; }

$(PROOF_OUT)/survivor_present-prove.done $(PROOF_OUT)/survivor_present-absent.done: \
  $(PROOF_OUT)/gbdt_walk_lane_present.sv $(PROOF_OUT)/gbdt_walk_lane_absent.sv

SURVIVOR_PROOFS := survivor_store-prove survivor_store-scan survivor_store-low \
                   survivor_fill-prove survivor_fill-cache survivor_fill-dropped survivor_fill-any_byte \
                   survivor_present-prove survivor_present-absent
