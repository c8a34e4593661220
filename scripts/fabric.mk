# ==========================================================================
# fabric.mk  Fabric port testbench runs on the RTL
# ==========================================================================

FABRIC_OUT      ?= build/checks/fabric
FABRIC_RUNS     := stalls ready_fall burst framing output mixed
FABRIC_RUN_ARGS := $(foreach run,$(FABRIC_RUNS),--run $(run)) --threads 4
PYTHON          ?= python3

# --------------------------------------------------------------------------
# Every run of the fabric port bench, in two states and in four
# --------------------------------------------------------------------------
# Both modes run even when the first fails. A four-state run keeps about
# two cores busy, so two run at a time.
.PHONY: check-fabric
check-fabric:
	status=0; \
	$(PYTHON) tools/fabric_bench.py $(FABRIC_RUN_ARGS) --jobs 4 --out $(FABRIC_OUT)/two_state || status=1; \
	$(PYTHON) tools/fabric_bench.py $(FABRIC_RUN_ARGS) --four-state --jobs 2 --out $(FABRIC_OUT)/four_state \
	  || status=1; \
	exit $$status

# --------------------------------------------------------------------------
# The same runs on copies of the RTL with one port fault each
# --------------------------------------------------------------------------
# The top is renamed and wrapped by tb/gbdt_fabric_faults.sv, which puts
# the fault between the ports and the scorer. The copy without a fault
# must pass and every other must fail. An unknown ready shows in four
# states only. Run by hand.
FABRIC_FAULT_OUT ?= $(FABRIC_OUT)_faults
FABRIC_CORE      := $(FABRIC_FAULT_OUT)/gbdt_scorer_core.sv
FABRIC_FAULTS    := none:two_state none:four_state ready_late:two_state rise_drop:two_state \
  gap_repeat:two_state beat_drop_once:two_state ready_unknown:four_state data_held:two_state \
  valid_held:two_state result_repeat:two_state

.PHONY: check-fabric-faults
check-fabric-faults:
	mkdir -p $(FABRIC_FAULT_OUT)
	sed -E 's/^(\s*module\s+)gbdt_scorer\b/\1gbdt_scorer_core/' rtl/top/gbdt_scorer.sv > $(FABRIC_CORE)
	test "$$(grep -cE '^\s*module\s+gbdt_scorer_core\b' $(FABRIC_CORE))" = 1
	status=0; \
	for entry in $(FABRIC_FAULTS); do \
	  fault=$${entry%:*}; mode=$${entry#*:}; \
	  if $(PYTHON) tools/fabric_bench.py $(FABRIC_RUN_ARGS) \
	       $$([ $$mode = four_state ] && echo --four-state --jobs 2 || echo --jobs 4) \
	       --replace rtl/top/gbdt_scorer.sv=$(FABRIC_CORE) --extra tb/gbdt_fabric_faults.sv \
	       --plusarg +fault=$$fault --out $(FABRIC_FAULT_OUT)/$${fault}_$$mode > /dev/null; then \
	    result=pass; \
	  else \
	    result=fail; \
	  fi; \
	  echo "check-fabric-faults: $$fault in $$mode: $$(tail -n 1 $(FABRIC_FAULT_OUT)/$${fault}_$$mode/report.txt)"; \
	  if [ $$fault = none ] && [ $$result = fail ]; then status=1; fi; \
	  if [ $$fault != none ] && [ $$result = pass ]; then status=1; fi; \
	done; \
	exit $$status
