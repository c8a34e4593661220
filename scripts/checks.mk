# ==========================================================================
# checks.mk  Project checks of targets outside sign-off
# ==========================================================================
# Included by the root Makefile. Every check reads the current build and
# rebuilds nothing, so a missing file fails the check.

CHECKS_TILE_DIR   ?= build/gbdt_tile
CHECKS_SCORER_DIR ?= build/gbdt_scorer
CHECKS_TALL_DIR   ?= build/gbdt_scorer_tall
CHECKS_OUT        ?= build/checks
CHECKS_LIB_DIR    ?= $(LIB_DIR)
PYTHON            ?= python3

# --------------------------------------------------------------------------
# Commands shared by the released top and its tall derivative
# --------------------------------------------------------------------------
# $(call broadcast,top netlist,tile netlist)
define broadcast
$(PYTHON) scripts/broadcast_latency.py --top-netlist $(1) \
	  --tile-netlist $(2) --lib-dir $(CHECKS_LIB_DIR)
endef

# $(call outline,wide or tall,top DEF)
define outline
$(PYTHON) scripts/top_outline.py --outline $(1) --def $(2) \
	  --tile-lef $(CHECKS_TILE_DIR)/views/gbdt_tile.lef
endef

# $(call top_spares,top folder)
define top_spares
$(PYTHON) scripts/check_spares.py --def $(1)/final.def $(foreach lef,$(CHECKS_CELL_LEFS),--lef $(lef)) \
	  --chain $(1)/scan_chain_8.txt --chain $(1)/scan_chain_9.txt \
	  --revision-pairs $(CHECKS_REVISION_BITS)
endef

# $(call top_scan,top folder,output folder)
define top_scan
$(PYTHON) tools/scan_shift.py --netlist $(1)/final.v \
	  --chain 8=$(1)/scan_chain_8.txt --chain 9=$(1)/scan_chain_9.txt \
	  --tile-netlist $(CHECKS_TILE_DIR)/final.v --tile-chain $(CHECKS_TILE_DIR)/scan_chain.txt \
	  --cells $(PLATFORM_DIR)/verilog/stdcell --threads 4 --out $(2)
endef

# $(call decap,final DEF,settings)
define decap
$(PYTHON) scripts/check_decap.py --def $(1) --settings $(2) \
	  $(foreach lef,$(CHECKS_CELL_LEFS),--lef $(lef))
endef

.PHONY: checks check-broadcast check-outline-top check-slvt check-reset check-scan check-ir-sum check-spares check-decap check-sram-clocks \
  check-bench-monitors

# Run with make -k to see every figure when one check fails
checks: check-broadcast check-outline-top check-slvt check-reset check-scan check-ir-sum check-spares check-decap check-sram-clocks \
  check-bench-monitors check-fabric

# --------------------------------------------------------------------------
# Broadcast latency on the synthesized netlists
# --------------------------------------------------------------------------
check-broadcast:
	$(call broadcast,$(CHECKS_SCORER_DIR)/synth.v,$(CHECKS_TILE_DIR)/synth.v)

# --------------------------------------------------------------------------
# Placed top and threshold mix
# --------------------------------------------------------------------------
check-outline-top:
	$(call outline,wide,$(CHECKS_SCORER_DIR)/final.def)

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
	$(call top_spares,$(CHECKS_SCORER_DIR)) || status=1; \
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
	$(call top_scan,$(CHECKS_SCORER_DIR),$(CHECKS_OUT)/scan_shift/top)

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

# $(call ir_sum_rule,target,top report at 943 ps,top report at 833 ps)
define ir_sum_rule
.PHONY: $(1)
$(1):
	status=0; \
	$$(PYTHON) scripts/ir_sum.py --report $$(CHECKS_TILE_REPORT) --report $(2) || status=1; \
	$$(PYTHON) scripts/ir_sum.py --report $$(CHECKS_TILE_REPORT_1200) --report $(3) || status=1; \
	exit $$$$status
endef

$(eval $(call ir_sum_rule,check-ir-sum,$$(CHECKS_SCORER_REPORT),$$(CHECKS_SCORER_REPORT_1200)))

# --------------------------------------------------------------------------
# Decap of both levels against their targets
# --------------------------------------------------------------------------
check-decap:
	status=0; \
	$(call decap,$(CHECKS_TILE_DIR)/final.def,flow/gbdt_tile/setup.tcl) || status=1; \
	$(call decap,$(CHECKS_SCORER_DIR)/final.def,flow/gbdt_scorer/setup.tcl) || status=1; \
	exit $$status

# --------------------------------------------------------------------------
# Tall derivative of the top
# --------------------------------------------------------------------------
# The derivative places the released tile in four rows of two under the
# same top netlist. Its checks read its own build and the released tile's.
CHECKS_TALL_REPORT      ?= build/signoff/tall_full/report.json
CHECKS_TALL_REPORT_1200 ?= build/signoff/tall_1200/report.json

CHECKS_TALL := check-netlist-tall check-broadcast-tall check-outline-tall check-slvt-tall check-reset-tall \
  check-scan-tall check-ir-sum-tall check-spares-tall check-decap-tall

.PHONY: checks-tall $(CHECKS_TALL)

# Run with make -k to see every figure when one check fails
checks-tall: $(CHECKS_TALL)

# The derivative is synthesized from the released RTL with the same
# settings, so its netlist must be the released one byte for byte.
check-netlist-tall:
	released=$$(sha256sum < $(CHECKS_SCORER_DIR)/synth.v) && tall=$$(sha256sum < $(CHECKS_TALL_DIR)/synth.v) \
	  || { echo "netlist FAIL: cannot read both netlists"; exit 1; }; \
	echo "  $${released%% *}  $(CHECKS_SCORER_DIR)/synth.v"; \
	echo "  $${tall%% *}  $(CHECKS_TALL_DIR)/synth.v"; \
	if [ "$$released" = "$$tall" ]; then echo "netlist pass: SHA-256 equal"; \
	else echo "netlist FAIL: SHA-256 differs"; exit 1; fi

# The routed netlist shows whether the layout kept the stations.
check-broadcast-tall:
	status=0; \
	$(foreach stage,synth final,\
	  $(call broadcast,$(CHECKS_TALL_DIR)/$(stage).v,$(CHECKS_TILE_DIR)/$(stage).v) || status=1;) \
	exit $$status

check-outline-tall:
	$(call outline,tall,$(CHECKS_TALL_DIR)/final.def)

check-slvt-tall:
	$(PYTHON) scripts/slvt_share.py --def $(CHECKS_TALL_DIR)/final.def

# The four-state reset simulation runs on the RTL, which the derivative
# shares with the released top, so the released run stands for both.
check-reset-tall: check-reset

check-scan-tall:
	$(call top_scan,$(CHECKS_TALL_DIR),$(CHECKS_OUT)/scan_shift/tall)

$(eval $(call ir_sum_rule,check-ir-sum-tall,$$(CHECKS_TALL_REPORT),$$(CHECKS_TALL_REPORT_1200)))

check-spares-tall:
	$(call top_spares,$(CHECKS_TALL_DIR))

# The released top's decap target holds, because it rests on the top's
# cell power and not on its outline.
check-decap-tall:
	$(call decap,$(CHECKS_TALL_DIR)/final.def,flow/gbdt_scorer/setup.tcl)

# The outline check on a copy of the derivative's final DEF with one tile
# moved a site east, and on the released top's, each of which must fail
# it. Run by hand.
CHECKS_MOVED_TILE ?= u_tile_5

.PHONY: check-outline-faults-tall
check-outline-faults-tall:
	mkdir -p $(CHECKS_OUT)
	awk '$$2 == "$(CHECKS_MOVED_TILE)" && $$3 == "gbdt_tile" && $$6 == "(" { $$7 += 54 } 1' \
	  $(CHECKS_TALL_DIR)/final.def > $(CHECKS_OUT)/outline_moved_tile.def
	status=0; \
	if cmp -s $(CHECKS_TALL_DIR)/final.def $(CHECKS_OUT)/outline_moved_tile.def; then \
	  echo "check-outline-faults-tall: $(CHECKS_MOVED_TILE) was not found to move"; status=1; \
	fi; \
	for copy in $(CHECKS_OUT)/outline_moved_tile.def $(CHECKS_SCORER_DIR)/final.def; do \
	  if $(call outline,tall,$$copy) > $(CHECKS_OUT)/outline_fault.log; then \
	    echo "check-outline-faults-tall: the check passed on $$copy"; status=1; \
	  else \
	    echo "check-outline-faults-tall: $$copy fails as it must, $$(grep -c "^  FAIL" $(CHECKS_OUT)/outline_fault.log) checks failed"; \
	    grep "^  FAIL" $(CHECKS_OUT)/outline_fault.log | head -3; \
	  fi; \
	done; \
	exit $$status
