# ==========================================================================
# trees.mk  Testbench runs of the scorer at 12 to 15 trees
# ==========================================================================

TREES_OUT    ?= build/checks/trees
TREES_COUNTS := 12 13 14 15
TREES_JOBS   ?= 2
PYTHON       ?= python3

# --------------------------------------------------------------------------
# The bench at every count below 16, on the RTL in four states
# --------------------------------------------------------------------------
# A run keeps about two cores busy, so two run at a time. Every count runs
# even when another fails, and the target fails if any did.
TREES_RUNS := $(addprefix check-trees-,$(TREES_COUNTS))

.PHONY: check-trees $(TREES_RUNS)
check-trees:
	status=0; \
	$(MAKE) --no-print-directory -Otarget -k -j$(TREES_JOBS) $(TREES_RUNS) || status=1; \
	for count in $(TREES_COUNTS); do \
	  report=$(TREES_OUT)/$$count/report.txt; \
	  if [ -f $$report ]; then \
	    echo "check-trees: $$(tail -n 1 $$report), $$(grep -o -m1 'run [0-9.]* s' $$report)," \
	      "$$(grep -o -m1 'document interval [0-9.]* cycles' $$report || echo 'no interval')"; \
	  else \
	    echo "check-trees: no report at $$count trees"; status=1; \
	  fi; \
	done; \
	exit $$status

$(TREES_RUNS): check-trees-%:
	$(PYTHON) tools/trees_bench.py --trees $* --out $(TREES_OUT)/$*

# --------------------------------------------------------------------------
# Fault copies, each of which must fail
# --------------------------------------------------------------------------
# The top without the tree count at its tiles runs at 12 trees and must fail
# on both the hot place read-back and the scores. The walk lane and the
# split-feature cache with their group counts rounded down run at 13, 14
# and 15 trees and must fail on the scores. Each copy is checked to differ
# from its source in exactly the edited line, and each failing run to have
# reached the bench's summary at its count, so that a copy that does not
# compile or a run that stops early is not taken for the fault.
TREES_FAULT_OUT ?= $(TREES_OUT)/faults
TREES_UNMENDED  := $(TREES_FAULT_OUT)/gbdt_scorer.sv
TREES_LANE      := $(TREES_FAULT_OUT)/gbdt_walk_lane.sv
TREES_CACHE     := $(TREES_FAULT_OUT)/gbdt_feature_cache.sv

# $(call trees_fault,folder,count,checks that must fail,bench options)
define trees_fault
	if $(PYTHON) tools/trees_bench.py --trees $(2) $(4) --out $(TREES_FAULT_OUT)/$(1) > /dev/null; then \
	  echo "check-trees-faults: the run on $(1) passed"; status=1; \
	fi; \
	log=$(TREES_FAULT_OUT)/$(1)/sim.log; \
	if ! grep -q "^TREES $(2), " $$log || ! grep -q "^[0-9]* documents taken, " $$log; then \
	  echo "check-trees-faults: the run on $(1) did not reach the end of the bench at $(2) trees"; status=1; \
	fi; \
	for check in $(3); do \
	  errors=$$(sed -n "s/^check $$check: \([0-9]*\) errors$$/\1/p" $$log); \
	  echo "check-trees-faults: $(1): $${errors:-no} $$check errors, first: $$(grep -m1 "^ERROR at .*: $$check: " $$log)"; \
	  if [ -z "$$errors" ]; then status=1; fi; \
	done; \
	grep -E "^(hot places|[0-9]+ documents taken|document interval|scores:|check )" $$log | sed "s|^|  $(1): |";
endef

.PHONY: check-trees-faults
check-trees-faults:
	mkdir -p $(TREES_FAULT_OUT)
	sed -E 's/^(\s*gbdt_tile\s+)`GBDT_TILE_TREES\s+(u_tile_[0-7]\s*\()/\1\2/' rtl/top/gbdt_scorer.sv > $(TREES_UNMENDED)
	test "$$(grep -cE '^\s*gbdt_tile\s+u_tile_[0-7]\s*\(' $(TREES_UNMENDED))" = 8
	sed -E 's|^(\s*localparam int RECORD_GROUPS = )\(TREES \+ RECORD_GROUP - 1\) / RECORD_GROUP;|\1TREES / RECORD_GROUP;|' \
	  rtl/tile/gbdt_walk_lane.sv > $(TREES_LANE)
	test "$$(diff rtl/tile/gbdt_walk_lane.sv $(TREES_LANE) | grep -c '^[<>]')" = 2
	test "$$(grep -cE '^\s*localparam int RECORD_GROUPS = TREES / RECORD_GROUP;' $(TREES_LANE))" = 1
	sed -E 's|^(\s*localparam int GROUPS\s+= )\(NODES \+ GROUP_NODES - 1\) / GROUP_NODES;|\1NODES / GROUP_NODES;|' \
	  rtl/tile/gbdt_feature_cache.sv > $(TREES_CACHE)
	test "$$(diff rtl/tile/gbdt_feature_cache.sv $(TREES_CACHE) | grep -c '^[<>]')" = 2
	test "$$(grep -cE '^\s*localparam int GROUPS\s+= NODES / GROUP_NODES;' $(TREES_CACHE))" = 1
	status=0; \
	$(call trees_fault,top_12,12,read-back scores,--replace rtl/top/gbdt_scorer.sv=$(TREES_UNMENDED)) \
	for trees in 13 14 15; do \
	  $(call trees_fault,groups_$$trees,$$trees,scores,--replace rtl/tile/gbdt_walk_lane.sv=$(TREES_LANE) \
	    --replace rtl/tile/gbdt_feature_cache.sv=$(TREES_CACHE)) \
	done; \
	exit $$status
