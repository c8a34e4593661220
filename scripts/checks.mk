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

.PHONY: checks check-broadcast check-outline-top check-slvt check-reset

# Run with make -k to see every figure when one check fails
checks: check-broadcast check-outline-top check-slvt check-reset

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
	$(PYTHON) scripts/top_outline.py --def $(CHECKS_SCORER_DIR)/place.def \
	  --tile-lef $(CHECKS_TILE_DIR)/views/gbdt_tile.lef

check-slvt:
	$(PYTHON) scripts/slvt_share.py --def $(CHECKS_TILE_DIR)/place.def --def $(CHECKS_SCORER_DIR)/place.def

# --------------------------------------------------------------------------
# Four-state reset simulation of the RTL
# --------------------------------------------------------------------------
check-reset:
	$(PYTHON) tools/reset_xcheck.py --design designs/gbdt_scorer.json --bench tb/reset_xcheck_tb.sv \
	  --out $(CHECKS_OUT)/reset_xcheck
