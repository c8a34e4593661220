# ==========================================================================
# checks.mk  Project checks of targets outside sign-off
# ==========================================================================
# Included by the root Makefile. Every check reads the current build and
# rebuilds nothing, so a missing file fails the check.

CHECKS_TILE_DIR   ?= build/gbdt_tile
CHECKS_SCORER_DIR ?= build/gbdt_scorer
CHECKS_OUT        ?= build/checks
CHECKS_LIB_DIR    ?= $(LIB_DIR)
PYTHON            ?= python3

.PHONY: checks check-broadcast check-outline-top check-slvt check-reset check-scan check-ir-sum check-spares check-decap check-sram-clocks \
  check-bench-monitors

# Run with make -k to see every figure when one check fails
checks: check-broadcast check-outline-top check-slvt check-reset check-scan check-ir-sum check-spares check-decap check-sram-clocks \
  check-bench-monitors check-fabric

# --------------------------------------------------------------------------
# Broadcast latency on the synthesized netlists
# --------------------------------------------------------------------------
check-broadcast:
	$(PYTHON) scripts/broadcast_latency.py --top-netlist $(CHECKS_SCORER_DIR)/synth.v \
	  --tile-netlist $(CHECKS_TILE_DIR)/synth.v --lib-dir $(CHECKS_LIB_DIR)

# --------------------------------------------------------------------------
# Placed top and threshold mix
# --------------------------------------------------------------------------
check-outline-top:
	$(PYTHON) scripts/top_outline.py --def $(CHECKS_SCORER_DIR)/final.def \
	  --tile-lef $(CHECKS_TILE_DIR)/views/gbdt_tile.lef

check-slvt:
	$(PYTHON) scripts/slvt_share.py --def $(CHECKS_TILE_DIR)/final.def --def $(CHECKS_SCORER_DIR)/final.def

# --------------------------------------------------------------------------
# Spare cell groups of both levels and the revision ties of the top
# --------------------------------------------------------------------------
# Both levels are checked even when the first fails.
CHECKS_CELL_LEFS     ?= $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
CHECKS_REVISION_BITS ?= 24

check-spares:
	status=0; \
	$(PYTHON) scripts/check_spares.py --def $(CHECKS_TILE_DIR)/final.def $(foreach lef,$(CHECKS_CELL_LEFS),--lef $(lef)) \
	  --chain $(CHECKS_TILE_DIR)/scan_chain.txt || status=1; \
	$(PYTHON) scripts/check_spares.py --def $(CHECKS_SCORER_DIR)/final.def $(foreach lef,$(CHECKS_CELL_LEFS),--lef $(lef)) \
	  --chain $(CHECKS_SCORER_DIR)/scan_chain_8.txt --chain $(CHECKS_SCORER_DIR)/scan_chain_9.txt \
	  --revision-pairs $(CHECKS_REVISION_BITS) || status=1; \
	exit $$status

# --------------------------------------------------------------------------
# Four-state reset simulation of the RTL
# --------------------------------------------------------------------------
check-reset:
	$(PYTHON) tools/reset_xcheck.py --design designs/gbdt_scorer.json --bench tb/reset_xcheck_tb.sv \
	  --out $(CHECKS_OUT)/reset_xcheck

# --------------------------------------------------------------------------
# Scan shift simulation of the routed netlists
# --------------------------------------------------------------------------
check-scan:
	$(PYTHON) tools/scan_shift.py --netlist $(CHECKS_TILE_DIR)/final.v --chain $(CHECKS_TILE_DIR)/scan_chain.txt \
	  --cells $(PLATFORM_DIR)/verilog/stdcell --threads 4 --out $(CHECKS_OUT)/scan_shift/tile
	$(PYTHON) tools/scan_shift.py --netlist $(CHECKS_SCORER_DIR)/final.v \
	  --chain 8=$(CHECKS_SCORER_DIR)/scan_chain_8.txt --chain 9=$(CHECKS_SCORER_DIR)/scan_chain_9.txt \
	  --tile-netlist $(CHECKS_TILE_DIR)/final.v --tile-chain $(CHECKS_TILE_DIR)/scan_chain.txt \
	  --cells $(PLATFORM_DIR)/verilog/stdcell --threads 4 --out $(CHECKS_OUT)/scan_shift/top

# --------------------------------------------------------------------------
# SRAM clock edges of one tile over the workload run
# --------------------------------------------------------------------------
# Every macro clock pin of the first tile must rise in exactly the cycles in
# which its macro samples an access.
check-sram-clocks:
	$(PYTHON) tools/sram_clocks.py --tile-netlist $(CHECKS_TILE_DIR)/final.v \
	  --cells $(PLATFORM_DIR)/verilog/stdcell --threads 4 --out $(CHECKS_OUT)/sram_clocks

# The same check on copies of the netlist with the leaf bank gate's enable
# tied open and tied shut, each of which must fail it. Run by hand.
CHECKS_BAD_GATE ?= u_leaf_ram.u_clock_gate.u_icg

.PHONY: check-sram-clocks-faults
check-sram-clocks-faults:
	status=0; \
	for value in 1 0; do \
	  $(PYTHON) scripts/tie_gate_enable.py --netlist $(CHECKS_TILE_DIR)/final.v --gate $(CHECKS_BAD_GATE) \
	    --value $$value --out $(CHECKS_OUT)/sram_clocks_tied_$$value.v || status=1; \
	  if $(PYTHON) tools/sram_clocks.py --tile-netlist $(CHECKS_OUT)/sram_clocks_tied_$$value.v \
	       --cells $(PLATFORM_DIR)/verilog/stdcell --threads 4 --out $(CHECKS_OUT)/sram_clocks_tied_$$value; then \
	    echo "check-sram-clocks-faults: the check passed with the enable tied to $$value"; status=1; \
	  fi; \
	done; \
	exit $$status

# --------------------------------------------------------------------------
# Monitored bench runs of the RTL
# --------------------------------------------------------------------------
# Every run of the bench's list, with coverage monitors and the SRAM clock
# monitor bound into the tiles. The required points are listed at the top
# of the script.
check-bench-monitors:
	$(PYTHON) tools/bench_monitors.py --threads 4 --jobs 4 --out $(CHECKS_OUT)/bench_monitors

# The monitored runs on two copies of the RTL whose gate loses one read,
# each of which must fail on the SRAM clock monitor at that gate's pin. The
# sign-off bench's runs on each copy are recorded, not judged. Run by hand.
CHECKS_DROP_OUT ?= $(CHECKS_OUT)/bench_monitors_faults

# Copy name, original file, pin of the lost read and the copy's settings
define bench_drop
	$(PYTHON) scripts/drop_gate_access.py --source $(2) --out $(CHECKS_DROP_OUT)/$(1).sv $(4) || status=1; \
	if $(PYTHON) tools/bench_monitors.py --replace $(2)=$(CHECKS_DROP_OUT)/$(1).sv --out $(CHECKS_DROP_OUT)/$(1); then \
	  echo "check-bench-monitors-faults: the monitored runs passed on $(1)"; status=1; \
	elif ! grep -q "SRAM clock monitor fired at $(3) in" $(CHECKS_DROP_OUT)/$(1)/report.txt; then \
	  echo "check-bench-monitors-faults: the monitored runs on $(1) failed, but not on $(3) alone"; status=1; \
	fi; \
	$(PYTHON) tools/bench_monitors.py --no-monitors --replace $(2)=$(CHECKS_DROP_OUT)/$(1).sv \
	  --out $(CHECKS_DROP_OUT)/$(1)_plain > /dev/null; \
	echo "check-bench-monitors-faults: sign-off bench runs on $(1): $$(tail -n 1 $(CHECKS_DROP_OUT)/$(1)_plain/report.txt)";
endef

.PHONY: check-bench-monitors-faults
check-bench-monitors-faults:
	status=0; \
	$(call bench_drop,store_a_same_word,rtl/common/gbdt_feature_store.sv,dut.u_tile_0.u_store_a.u_macro.rclk,\
	  --instance u_tile_0.u_store_a --after-reads 64 --same-word) \
	$(call bench_drop,leaf_read,rtl/common/gbdt_leaf_ram.sv,dut.u_tile_0.u_leaf_ram.u_macro.clk,\
	  --instance u_tile_0.u_leaf_ram --after-reads 16) \
	exit $$status

# --------------------------------------------------------------------------
# IR drop of both levels, from their whole sign-off runs
# --------------------------------------------------------------------------
# At each speed grade, from that grade's runs
CHECKS_TILE_REPORT        ?= build/signoff/gbdt_tile/report.json
CHECKS_SCORER_REPORT      ?= build/signoff/top_full/report.json
CHECKS_TILE_REPORT_1200   ?= build/signoff/gbdt_tile_1200/report.json
CHECKS_SCORER_REPORT_1200 ?= build/signoff/top_1200/report.json

check-ir-sum:
	status=0; \
	$(PYTHON) scripts/ir_sum.py --report $(CHECKS_TILE_REPORT) --report $(CHECKS_SCORER_REPORT) || status=1; \
	$(PYTHON) scripts/ir_sum.py --report $(CHECKS_TILE_REPORT_1200) --report $(CHECKS_SCORER_REPORT_1200) || status=1; \
	exit $$status

# --------------------------------------------------------------------------
# Decap of both levels against their targets
# --------------------------------------------------------------------------
check-decap:
	status=0; \
	$(PYTHON) scripts/check_decap.py --def $(CHECKS_TILE_DIR)/final.def --settings flow/gbdt_tile/setup.tcl \
	  $(foreach lef,$(CHECKS_CELL_LEFS),--lef $(lef)) || status=1; \
	$(PYTHON) scripts/check_decap.py --def $(CHECKS_SCORER_DIR)/final.def --settings flow/gbdt_scorer/setup.tcl \
	  $(foreach lef,$(CHECKS_CELL_LEFS),--lef $(lef)) || status=1; \
	exit $$status
