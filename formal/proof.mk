# ==========================================================================
# proof.mk  Proofs that stand beside the surviving mutants
# ==========================================================================

PROOF_DIR   := $(dir $(lastword $(MAKEFILE_LIST)))
PROOF_OUT   := build/formal
PROOF_LIMIT := 1800

.PHONY: proof

# Proofs of the other surviving mutants
include $(PROOF_DIR)survivors.mk
include $(PROOF_DIR)queue_entry.mk
include $(PROOF_DIR)slot_overlap.mk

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
# A task stops at its own limit (PROOF_LIMIT_<task>, else PROOF_LIMIT), and
# its wall time goes to <task>.time.
proof_limit = $(or $(PROOF_LIMIT_$(1)),$(PROOF_LIMIT))

$(PROOF_OUT)/%.done:
	@mkdir -p $(PROOF_OUT)
	start=$$(date +%s); cd $(PROOF_DIR) && timeout $(call proof_limit,$*) sby -f $(word 1,$(subst -, ,$*)).sby \
	  -d $(CURDIR)/$(PROOF_OUT)/$* $(word 2,$(subst -, ,$*)); \
	echo "$*  $$(( $$(date +%s) - start )) s" > $(CURDIR)/$(PROOF_OUT)/$*.time
	@grep -q "DONE (\(PASS\|FAIL\), rc=0)" $(PROOF_OUT)/$*/logfile.txt || \
	  { echo "proof: $* did not end as expected" >&2; exit 1; }
	@touch $@

# --------------------------------------------------------------------------
# Clock gate models against the Liberty latch
# --------------------------------------------------------------------------
# The latch comes from the cells' statetable in the SEQ Liberty files. The
# simulation models and the latch branch must match it under every order of
# enable and clock changes that the gating checks allow. An enable ahead of
# the edge in its time step, a model that samples the enable after the edge
# and a latch open while CLK is high must each fail.
GATE_CELLS := ICGx1_ASAP7_75t_R ICGx4_ASAP7_75t_R
GATE_LIBS  := $(foreach corner,SS TT FF,$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(corner)_nldm_220123.lib)
GATE_OUT   := $(PROOF_OUT)/icg
GATE_CHECK := verilator --binary --timing --timescale 1ns/100ps -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style \
              --top-module icg_model_check

$(GATE_OUT)/icg_liberty.sv: formal/icg_liberty.py $(GATE_LIBS)
	@mkdir -p $(GATE_OUT)
	$(PYTHON) formal/icg_liberty.py $(foreach lib,$(GATE_LIBS),--lib $(lib)) \
	  $(foreach cell,$(GATE_CELLS),--cell $(cell)) --out $@

$(GATE_OUT)/%_late.sv: macros/%.sv
	@mkdir -p $(GATE_OUT)
	sed -e 's/\$$sampled(ENA | SE)/(ENA | SE)/' $< > $@
	@grep -q "gate = CLK & (ENA | SE);" $@ || { echo "proof: late copy not made" >&2; rm -f $@; exit 1; }

$(GATE_OUT)/%_high.sv: macros/%.sv
	@mkdir -p $(GATE_OUT)
	sed -e 's/if (!CLK) begin/if (CLK) begin/' $< > $@
	@grep -q "if (CLK) begin" $@ || { echo "proof: high copy not made" >&2; rm -f $@; exit 1; }

$(GATE_OUT)/simulation/sim: $(GATE_OUT)/icg_liberty.sv $(foreach cell,$(GATE_CELLS),macros/$(cell).sv) \
  formal/icg_model_check.sv
	$(GATE_CHECK) --Mdir $(@D) $^ -o sim > $(@D).build.log 2>&1

$(GATE_OUT)/latch/sim: $(GATE_OUT)/icg_liberty.sv $(foreach cell,$(GATE_CELLS),macros/$(cell).sv) \
  formal/icg_model_check.sv
	$(GATE_CHECK) -DSYNTHESIS --Mdir $(@D) $^ -o sim > $(@D).build.log 2>&1

$(GATE_OUT)/late_sample/sim: $(GATE_OUT)/icg_liberty.sv $(foreach cell,$(GATE_CELLS),$(GATE_OUT)/$(cell)_late.sv) \
  formal/icg_model_check.sv
	$(GATE_CHECK) --Mdir $(@D) $^ -o sim > $(@D).build.log 2>&1

$(GATE_OUT)/high_latch/sim: $(GATE_OUT)/icg_liberty.sv $(foreach cell,$(GATE_CELLS),$(GATE_OUT)/$(cell)_high.sv) \
  formal/icg_model_check.sv
	$(GATE_CHECK) -DSYNTHESIS --Mdir $(@D) $^ -o sim > $(@D).build.log 2>&1

# $(1) task, $(2) build, $(3) plusargs, $(4) PASSED or FAILED
define gate_check
$(PROOF_OUT)/icg_model-$(1).done: $(GATE_OUT)/$(2)/sim
	start=$$$$(date +%s); timeout $$(call proof_limit,icg_model-$(1)) $$< +verilator+seed+1 $(3) \
	  > $(GATE_OUT)/$(1).log 2>&1; echo "rc=$$$$?" >> $(GATE_OUT)/$(1).log; \
	echo "icg_model-$(1)  $$$$(( $$$$(date +%s) - start )) s" > $(PROOF_OUT)/icg_model-$(1).time
	@grep "^PASSED\|^FAILED\|^MISMATCH" $(GATE_OUT)/$(1).log
	@grep -q "^$(4) " $(GATE_OUT)/$(1).log && grep -qx "rc=$(if $(filter PASSED,$(4)),0,1)" $(GATE_OUT)/$(1).log || \
	  { echo "proof: icg_model-$(1) did not end $(4)" >&2; exit 1; }
	@touch $$@
endef

$(eval $(call gate_check,simulation,simulation,,PASSED))
$(eval $(call gate_check,latch,latch,,PASSED))
$(eval $(call gate_check,early_enable,simulation,+bad_enable,FAILED))
$(eval $(call gate_check,late_sample,late_sample,,FAILED))
$(eval $(call gate_check,high_latch,high_latch,,FAILED))

# A gated flop equals an enabled flop on the ungated clock
$(PROOF_OUT)/clock_gate_flop-prove.done $(PROOF_OUT)/clock_gate_flop-high_latch.done \
$(PROOF_OUT)/clock_gate_flop-ena_only.done: formal/clock_gate_flop.sv formal/clock_gate_flop.sby \
  $(GATE_OUT)/icg_liberty.sv $(foreach cell,$(GATE_CELLS),$(GATE_OUT)/$(cell)_high.sv)

# --------------------------------------------------------------------------
# Single-clock models
# --------------------------------------------------------------------------
# Each harness is elaborated twice: with the gate cells as black boxes, and
# with their latch model for an independent count of the gated flops. The
# rewrite puts every gated flop on the gate's CLK with EN = ENA | SE before
# any flop is merged with its enable or reset, so a reset behind a gate
# still acts only when the gate opens.
LANE_SOURCES := rtl/common/gbdt_pkg.sv macros/ICGx1_ASAP7_75t_R.sv rtl/common/gbdt_clock_gate.sv \
                rtl/tile/gbdt_split_compare.sv rtl/tile/gbdt_miss_queue.sv rtl/tile/gbdt_walk_lane.sv

# $(1) model, $(2) top, $(3) sources, $(4) more read_slang options
define single_clock
$(PROOF_OUT)/$(1).enabled.json: $(3) formal/gated_flops.py
	@mkdir -p $(PROOF_OUT)
	yosys -q -l $(PROOF_OUT)/$(1).yosys.log -p "\
	  read_slang -D SYNTHESIS $(4) $(foreach cell,$(GATE_CELLS),--blackboxed-module $(cell)) $(3) --top $(2); \
	  hierarchy -top $(2); proc; flatten; opt_clean; write_json $(PROOF_OUT)/$(1).gated.json; design -reset; \
	  read_slang -D SYNTHESIS $(4) $(3) --top $(2); \
	  hierarchy -top $(2); proc; flatten; opt_clean; write_json $(PROOF_OUT)/$(1).latch.json"
	$(PYTHON) formal/gated_flops.py --top $(2) $(foreach cell,$(GATE_CELLS),--gate-cell $(cell)) \
	  --design $(PROOF_OUT)/$(1).gated.json --latch-design $(PROOF_OUT)/$(1).latch.json --out $$@ \
	  > $(PROOF_OUT)/$(1).gated_flops.log
	@head -1 $(PROOF_OUT)/$(1).gated_flops.log
endef

$(eval $(call single_clock,lost_flag_lost,lost_flag,$(LANE_SOURCES) $(PROOF_OUT)/gbdt_walk_lane_lost.sv formal/lost_flag.sv))
$(eval $(call single_clock,lost_flag_stuck,lost_flag,$(LANE_SOURCES) $(PROOF_OUT)/gbdt_walk_lane_stuck.sv formal/lost_flag.sv))
$(eval $(call single_clock,store_read,store_read,$(LANE_SOURCES) formal/store_read.sv))
$(eval $(call single_clock,store_read_any_data,store_read,$(LANE_SOURCES) formal/store_read.sv,-D ANY_DATA))
$(eval $(call single_clock,walk_lane,gbdt_walk_lane,$(LANE_SOURCES)))

$(PROOF_OUT)/lost_flag-prove.done $(PROOF_OUT)/lost_flag-differ.done $(PROOF_OUT)/lost_flag-stuck.done: \
  formal/lost_flag.sby \
  $(PROOF_OUT)/lost_flag_lost.enabled.json $(PROOF_OUT)/lost_flag_stuck.enabled.json

$(PROOF_OUT)/store_read-prove.done $(PROOF_OUT)/store_read-any_data.done: formal/store_read.sby \
  $(PROOF_OUT)/store_read.enabled.json $(PROOF_OUT)/store_read_any_data.enabled.json

# --------------------------------------------------------------------------
# Check of the rewrite
# --------------------------------------------------------------------------
# The walk lane and its rewrite run side by side on random inputs, scan
# shift and resets included. Enables rotated between the gates must make
# them differ, and a flop left without its gate must fail the count.
$(PROOF_OUT)/walk_lane.rotate.json: $(PROOF_OUT)/walk_lane.enabled.json
	$(PYTHON) formal/gated_flops.py --top gbdt_walk_lane $(foreach cell,$(GATE_CELLS),--gate-cell $(cell)) \
	  --design $(PROOF_OUT)/walk_lane.gated.json --latch-design $(PROOF_OUT)/walk_lane.latch.json \
	  --wrong rotate --out $@ > $(PROOF_OUT)/walk_lane.rotate.log

.SECONDARY: $(PROOF_OUT)/walk_lane.enabled.v $(PROOF_OUT)/walk_lane.rotate.v

$(PROOF_OUT)/walk_lane.%.v: $(PROOF_OUT)/walk_lane.%.json
	yosys -q -p "read_json $<; rename gbdt_walk_lane gbdt_walk_lane_enabled; write_verilog -noattr $@"

$(PROOF_OUT)/cosim_%/sim: $(PROOF_OUT)/walk_lane.%.v $(LANE_SOURCES) formal/gated_flops_cosim.sv \
  formal/gated_flops_cosim.cpp
	verilator --cc --exe --build -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style -DSYNTHESIS \
	  --top-module gated_flops_cosim --Mdir $(@D) $(LANE_SOURCES) $< formal/gated_flops_cosim.sv \
	  formal/gated_flops_cosim.cpp -o sim > $(@D).build.log 2>&1

$(PROOF_OUT)/gated_flops-cosim.done: $(PROOF_OUT)/cosim_enabled/sim
	start=$$(date +%s); timeout $(call proof_limit,gated_flops-cosim) $< +seed=1 > $(PROOF_OUT)/cosim_enabled.log 2>&1; \
	echo "gated_flops-cosim  $$(( $$(date +%s) - start )) s" > $(PROOF_OUT)/gated_flops-cosim.time
	@cat $(PROOF_OUT)/cosim_enabled.log
	@grep -q "^EQUAL" $(PROOF_OUT)/cosim_enabled.log || { echo "proof: the rewrite differs" >&2; exit 1; }
	@touch $@

$(PROOF_OUT)/gated_flops-rotate.done: $(PROOF_OUT)/cosim_rotate/sim
	start=$$(date +%s); timeout $(call proof_limit,gated_flops-rotate) $< +seed=1 > $(PROOF_OUT)/cosim_rotate.log 2>&1; \
	echo "gated_flops-rotate  $$(( $$(date +%s) - start )) s" > $(PROOF_OUT)/gated_flops-rotate.time
	@cat $(PROOF_OUT)/cosim_rotate.log
	@grep -q "^DIFFER" $(PROOF_OUT)/cosim_rotate.log || { echo "proof: rotated enables not seen" >&2; exit 1; }
	@touch $@

$(PROOF_OUT)/gated_flops-drop.done: $(PROOF_OUT)/walk_lane.enabled.json
	start=$$(date +%s); ! $(PYTHON) formal/gated_flops.py --top gbdt_walk_lane $(foreach cell,$(GATE_CELLS),--gate-cell $(cell)) \
	  --design $(PROOF_OUT)/walk_lane.gated.json --latch-design $(PROOF_OUT)/walk_lane.latch.json \
	  --wrong drop --out $(PROOF_OUT)/walk_lane.drop.json > $(PROOF_OUT)/walk_lane.drop.log 2>&1 \
	  && echo "gated_flops-drop  $$(( $$(date +%s) - start )) s" > $(PROOF_OUT)/gated_flops-drop.time
	@cat $(PROOF_OUT)/walk_lane.drop.log
	@grep -q "rewritten flop bits differ" $(PROOF_OUT)/walk_lane.drop.log || \
	  { echo "proof: dropped flop not counted" >&2; exit 1; }
	@touch $@

# --------------------------------------------------------------------------
# Occupancy witness
# --------------------------------------------------------------------------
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
	start=$$(date +%s); timeout $(call proof_limit,miss_queue_reach-2) $< +seed=1 > $(PROOF_OUT)/reach_2.log 2>&1 \
	  || { cat $(PROOF_OUT)/reach_2.log; exit 1; }; \
	echo "miss_queue_reach-2  $$(( $$(date +%s) - start )) s" > $(PROOF_OUT)/miss_queue_reach-2.time
	@cat $(PROOF_OUT)/reach_2.log
	@grep -q "^REACHED occupancy 2" $(PROOF_OUT)/reach_2.log
	@touch $@

$(PROOF_OUT)/miss_queue_reach-1.done: $(PROOF_OUT)/reach_1/sim
	start=$$(date +%s); ! timeout $(call proof_limit,miss_queue_reach-1) $< +seed=1 > $(PROOF_OUT)/reach_1.log 2>&1 \
	  && echo "miss_queue_reach-1  $$(( $$(date +%s) - start )) s" > $(PROOF_OUT)/miss_queue_reach-1.time
	@cat $(PROOF_OUT)/reach_1.log
	@grep -q "^FAILED the bound" $(PROOF_OUT)/reach_1.log && \
	  grep -q "Assertion failed in TOP.miss_queue_reach.u_depth" $(PROOF_OUT)/reach_1.log || \
	  { echo "proof: the one-entry queue did not fail its bound" >&2; exit 1; }
	@touch $@

# --------------------------------------------------------------------------
# Tasks and their limits (s)
# --------------------------------------------------------------------------
PROOFS := icg_model-simulation icg_model-latch icg_model-early_enable icg_model-late_sample \
          icg_model-high_latch clock_gate_flop-prove clock_gate_flop-high_latch clock_gate_flop-ena_only \
          gated_flops-cosim gated_flops-rotate gated_flops-drop \
          miss_queue_depth-bound miss_queue_depth-tight miss_queue_reach-2 miss_queue_reach-1 \
          store_read-prove store_read-any_data lost_flag-prove lost_flag-differ lost_flag-stuck \
          $(SURVIVOR_PROOFS) $(QUEUE_ENTRY_PROOFS) $(SLOT_PROOFS)

PROOF_LIMIT_icg_model-simulation       := 120
PROOF_LIMIT_icg_model-latch            := 120
PROOF_LIMIT_icg_model-early_enable     := 120
PROOF_LIMIT_icg_model-late_sample      := 120
PROOF_LIMIT_icg_model-high_latch       := 120
PROOF_LIMIT_clock_gate_flop-prove      := 120
PROOF_LIMIT_clock_gate_flop-high_latch := 120
PROOF_LIMIT_clock_gate_flop-ena_only   := 120
PROOF_LIMIT_gated_flops-cosim          := 300
PROOF_LIMIT_gated_flops-rotate         := 300
PROOF_LIMIT_miss_queue_depth-bound     := 300
PROOF_LIMIT_miss_queue_depth-tight     := 300
PROOF_LIMIT_miss_queue_reach-2         := 300
PROOF_LIMIT_miss_queue_reach-1         := 300
PROOF_LIMIT_store_read-prove           := 600
PROOF_LIMIT_store_read-any_data        := 300
PROOF_LIMIT_lost_flag-prove            := 600
PROOF_LIMIT_lost_flag-differ           := 300
PROOF_LIMIT_lost_flag-stuck            := 300
PROOF_LIMIT_survivor_fill-cache        := 600
PROOF_LIMIT_queue_entry-prove          := 120
PROOF_LIMIT_queue_entry-changed        := 120
PROOF_LIMIT_queue_entry-stuck          := 120
PROOF_LIMIT_queue_entry-head           := 120

proof: $(addprefix $(PROOF_OUT)/,$(addsuffix .done,$(PROOFS)))
	@cat $(wildcard $(addprefix $(PROOF_OUT)/,$(addsuffix .time,$(PROOFS))))
	@echo "proof: all proofs ended as expected"
