# ==========================================================================
# trees.mk  Testbench run of the scorer built with 12 trees
# ==========================================================================

TREES_OUT ?= build/checks/trees
PYTHON    ?= python3

# --------------------------------------------------------------------------
# The 12-tree run on the RTL, in four states
# --------------------------------------------------------------------------
.PHONY: check-trees
check-trees:
	$(PYTHON) tools/trees_bench.py --out $(TREES_OUT)

# --------------------------------------------------------------------------
# The same run on a copy of the top whose tiles keep the package's count
# --------------------------------------------------------------------------
# The copy instantiates the eight tiles without the tree count, as the top
# did before the tiles took it. The run must fail, and on both the hot
# place read-back and the scores, so that a copy that does not compile or
# a run that stops early is not taken for the fault.
TREES_FAULT_OUT ?= $(TREES_OUT)/faults
TREES_UNMENDED  := $(TREES_FAULT_OUT)/gbdt_scorer.sv

.PHONY: check-trees-faults
check-trees-faults:
	mkdir -p $(TREES_FAULT_OUT)
	sed -E 's/^(\s*gbdt_tile\s+)`GBDT_TILE_TREES\s+(u_tile_[0-7]\s*\()/\1\2/' rtl/top/gbdt_scorer.sv > $(TREES_UNMENDED)
	test "$$(grep -cE '^\s*gbdt_tile\s+u_tile_[0-7]\s*\(' $(TREES_UNMENDED))" = 8
	status=0; \
	if $(PYTHON) tools/trees_bench.py --replace rtl/top/gbdt_scorer.sv=$(TREES_UNMENDED) \
	     --out $(TREES_FAULT_OUT) > /dev/null; then \
	  echo "check-trees-faults: the run passed on the copy without the tree count"; status=1; \
	fi; \
	for check in read-back scores; do \
	  count=$$(sed -n "s/^check $$check: \([0-9]*\) errors$$/\1/p" $(TREES_FAULT_OUT)/sim.log); \
	  echo "check-trees-faults: $${count:-no} $$check errors, first: $$(grep -m1 "^ERROR at .*: $$check: " $(TREES_FAULT_OUT)/sim.log)"; \
	  if [ -z "$$count" ]; then status=1; fi; \
	done; \
	grep -E "^(hot places|document interval|scores:|check rate)" $(TREES_FAULT_OUT)/sim.log; \
	exit $$status
