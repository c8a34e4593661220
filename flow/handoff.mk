# ==========================================================================
# handoff.mk  Delivered constraints, scorer views and their checks
# ==========================================================================
# Included by the root Makefile after the level makefiles. The levels are
# named by full path, which no rule matches, so these rules never rebuild
# a level: make handoff builds the levels first in a make of its own.

# --------------------------------------------------------------------------
# Inputs and settings
# --------------------------------------------------------------------------
HANDOFF_DIR     := build/handoff
HANDOFF_WORK    := build/handoff_work
HANDOFF_GRADES  := 1060 1200
HANDOFF_LEVELS  := gbdt_tile gbdt_scorer
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_THREADS ?= 4

SCORER_VIEWS    := $(SCORER_DIR)/views

# Limits in ps: the delivered constraints against the committed ones, and
# a timing view against its routed netlist (1% of the core clock period of
# the faster grade).
HANDOFF_SDC_TOLERANCE_PS  ?= 0.5
HANDOFF_VIEW_TOLERANCE_PS ?= 8.33

# Constraints and timing sessions are made at each speed grade, into a
# folder of the grade. The views hold arcs and no period, so one set serves
# both grades.
HANDOFF_SESSIONS := $(foreach grade,$(HANDOFF_GRADES),$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
                      $(foreach corner,$(HANDOFF_CORNERS),grade_$(grade)/$(level).$(mode).$(corner)))))
HANDOFF_SCORER_SESSIONS := $(foreach session,$(HANDOFF_SESSIONS),$(if $(findstring /gbdt_scorer.,$(session)),$(session)))

# Grade of a session name such as grade_1200/gbdt_tile.func.ss
session_grade = $(patsubst grade_%,%,$(firstword $(subst /, ,$(1))))

# --------------------------------------------------------------------------
# Scorer abstract and timing views
# --------------------------------------------------------------------------
# One session for each corner, from an SDC without driving cells, as for
# the tile. The views read the delivered SPEF, so that they time like it.
.PHONY: views-top
views-top: $(SCORER_VIEWS)/gbdt_scorer.lef $(foreach corner,$(HANDOFF_CORNERS),$(SCORER_VIEWS)/gbdt_scorer_$(corner).lib)

$(SCORER_VIEWS)/gbdt_scorer.views.sdc: $(SCORER_FUNC_SDC)
	mkdir -p $(SCORER_VIEWS)
	grep -v "^set_driving_cell" $< > $@

# A view carries no derate in its delay arcs, and the chip can give the
# scorer only one. The scorer's views are therefore written from copies of
# the tile's views that hold the tile's own derate above the global one, as
# the scorer's SDC sets them (early, late).
HANDOFF_TILE_DERATE   := 0.90 1.10
HANDOFF_GLOBAL_DERATE := 0.95 1.05

$(HANDOFF_WORK)/views/gbdt_tile_%.lib: $(abspath $(TILE_VIEWS))/gbdt_tile_%.lib scripts/handoff_derate.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/handoff_derate.py --lib $< --out $@ \
	  --block-derate $(HANDOFF_TILE_DERATE) --global-derate $(HANDOFF_GLOBAL_DERATE)

# $(call scorer_view,corner)
define scorer_view
$(SCORER_VIEWS)/gbdt_scorer_$(1).lib: NUM_CORES := $(HANDOFF_THREADS)
$(SCORER_VIEWS)/gbdt_scorer_$(1).lib: export TILE_LEF  := $(abspath $(TILE_VIEWS)/gbdt_tile.lef)
$(SCORER_VIEWS)/gbdt_scorer_$(1).lib: export TILE_LIB  := $(abspath $(HANDOFF_WORK)/views/gbdt_tile_$(1).lib)
$(SCORER_VIEWS)/gbdt_scorer_$(1).lib: export SPEF_FILE := $(abspath $(SCORER_DIR)/final.spef)
$(SCORER_VIEWS)/gbdt_scorer_$(1).lib: $(abspath $(SCORER_DIR)/final.odb) $(SCORER_DIR)/final.spef \
    $(SCORER_VIEWS)/gbdt_scorer.views.sdc $(SCORER_FLOW)/views.tcl flow/lib.tcl \
    $(abspath $(TILE_VIEWS)/gbdt_tile.lef) $(HANDOFF_WORK)/views/gbdt_tile_$(1).lib
	$$(call layout_view,$(SCORER_FLOW)/views.tcl,$(SCORER_DIR),$(1),$(SCORER_VIEWS)/gbdt_scorer.views.sdc)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call scorer_view,$(corner))))

$(SCORER_VIEWS)/gbdt_scorer.uncut.lef: $(SCORER_VIEWS)/gbdt_scorer_ss.lib

# The M9 obstruction is cut clear of the supply pins, as for the tile on M6.
$(SCORER_VIEWS)/gbdt_scorer.lef: $(SCORER_VIEWS)/gbdt_scorer.uncut.lef $(SCORER_VIEWS)/gbdt_scorer_ss.lib scripts/cut_obstruction.py
	$(PYTHON) scripts/cut_obstruction.py --lef $< --tech $(TECH_LEF) --layer M9 --out $@

# --------------------------------------------------------------------------
# Delivered constraints
# --------------------------------------------------------------------------
# Each level, mode and corner gets a set in plain SDC, written from the
# routed database with the committed constraints, whose reference pins are
# then named outright.
HANDOFF_SDC := $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_WORK)/sdc/$(session).sdc)
HANDOFF_TITLE_gbdt_tile   := Scoring tile
HANDOFF_TITLE_gbdt_scorer := Scorer top
HANDOFF_TITLE_func        := functional mode
HANDOFF_TITLE_shift       := scan shift mode
HANDOFF_TITLE_ss          := SS corner
HANDOFF_TITLE_tt          := TT corner
HANDOFF_TITLE_ff          := FF corner

# The tiles under the top are read by their timing views, as in sign-off.
handoff_block_libs = $(if $(filter gbdt_scorer,$(1)),$(abspath $(TILE_VIEWS)/gbdt_tile_$(2).lib))

# $(call handoff_constraints,grade,level,mode,corner)
define handoff_constraints
$(HANDOFF_WORK)/sdc/grade_$(1)/$(2).$(3).$(4).sdc: NUM_CORES := $(HANDOFF_THREADS)
$(HANDOFF_WORK)/sdc/grade_$(1)/$(2).$(3).$(4).sdc: export SPEED_GRADE := $(1)
$(HANDOFF_WORK)/sdc/grade_$(1)/$(2).$(3).$(4).sdc: export CORNERS     := $(4)
$(HANDOFF_WORK)/sdc/grade_$(1)/$(2).$(3).$(4).sdc: export ODB_FILE    := $(abspath build/$(2)/final.odb)
$(HANDOFF_WORK)/sdc/grade_$(1)/$(2).$(3).$(4).sdc: export SPEF_FILE   := $(abspath build/$(2)/final.spef)
$(HANDOFF_WORK)/sdc/grade_$(1)/$(2).$(3).$(4).sdc: export BLOCK_LIBS  := $(call handoff_block_libs,$(2),$(4))
$(HANDOFF_WORK)/sdc/grade_$(1)/$(2).$(3).$(4).sdc: export OUT_FILE    := $(abspath $(HANDOFF_WORK)/sdc/grade_$(1)/$(2).$(3).$(4).sdc)
$(HANDOFF_WORK)/sdc/grade_$(1)/$(2).$(3).$(4).sdc: export TITLE       := $(HANDOFF_TITLE_$(2)), $(HANDOFF_TITLE_$(3)), $(HANDOFF_TITLE_$(4)), $(1) MHz
$(HANDOFF_WORK)/sdc/grade_$(1)/$(2).$(3).$(4).sdc: $(abspath build/$(2)/final.odb) build/$(2)/final.spef \
    constraints/$(2).$(3).sdc flow/handoff/constraints.tcl $(call handoff_block_libs,$(2),$(4))
	$$(call layout,flow/handoff/constraints.tcl,$(HANDOFF_WORK)/sdc/grade_$(1),$(2).$(3).$(4),,constraints/$(2).$(3).sdc)
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_constraints,$(grade),$(level),$(mode),$(corner)))))))

# --------------------------------------------------------------------------
# Timing sessions
# --------------------------------------------------------------------------
# Each session times one level, mode and corner on the delivered netlist
# and SPEF, under the committed constraints or the delivered ones.
# $(call handoff_session,grade,level,mode,corner,form,sdc)
define handoff_session
$(HANDOFF_WORK)/timing/grade_$(1)/$(2).$(3).$(4).$(5)/reports/slack.rpt: NUM_CORES := $(HANDOFF_THREADS)
$(HANDOFF_WORK)/timing/grade_$(1)/$(2).$(3).$(4).$(5)/reports/slack.rpt: export SPEED_GRADE := $(1)
$(HANDOFF_WORK)/timing/grade_$(1)/$(2).$(3).$(4).$(5)/reports/slack.rpt: export CORNERS     := $(4)
$(HANDOFF_WORK)/timing/grade_$(1)/$(2).$(3).$(4).$(5)/reports/slack.rpt: export DESIGN      := $(2)
$(HANDOFF_WORK)/timing/grade_$(1)/$(2).$(3).$(4).$(5)/reports/slack.rpt: export SPEF_FILE   := $(abspath build/$(2)/final.spef)
$(HANDOFF_WORK)/timing/grade_$(1)/$(2).$(3).$(4).$(5)/reports/slack.rpt: export BLOCK_LIBS  := $(call handoff_block_libs,$(2),$(4))
$(HANDOFF_WORK)/timing/grade_$(1)/$(2).$(3).$(4).$(5)/reports/slack.rpt: $(abspath build/$(2)/final.v) build/$(2)/final.spef \
    $(6) flow/handoff/timing.tcl $(call handoff_block_libs,$(2),$(4))
	$$(call layout,flow/handoff/timing.tcl,$(HANDOFF_WORK)/timing/grade_$(1)/$(2).$(3).$(4).$(5),timing,build/$(2)/final.v,$(6))
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_session,$(grade),$(level),$(mode),$(corner),committed,constraints/$(level).$(mode).sdc)) \
  $(eval $(call handoff_session,$(grade),$(level),$(mode),$(corner),delivered,$(HANDOFF_WORK)/sdc/grade_$(grade)/$(level).$(mode).$(corner).sdc))))))

# --------------------------------------------------------------------------
# Scorer view against its netlist
# --------------------------------------------------------------------------
# The view is timed in a harness that has the scorer's ports. Both it and
# the routed netlist take the delivered budgets with each reference arrival
# as a number.
HANDOFF_HARNESS := $(HANDOFF_WORK)/harness/gbdt_scorer_harness.v

$(HANDOFF_HARNESS): $(abspath $(SCORER_DIR)/final.v) scripts/handoff_harness.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/handoff_harness.py netlist --netlist $< --top gbdt_scorer --out $@

# $(call handoff_view,grade,mode,corner)
define handoff_view
$(HANDOFF_WORK)/harness/grade_$(1)/gbdt_scorer.$(2).$(3).%.sdc: $(HANDOFF_WORK)/sdc/grade_$(1)/gbdt_scorer.$(2).$(3).sdc \
    $(HANDOFF_WORK)/timing/grade_$(1)/gbdt_scorer.$(2).$(3).delivered/reports/slack.rpt scripts/handoff_harness.py
	mkdir -p $$(dir $$@)
	$(PYTHON) scripts/handoff_harness.py constraints --form $$* --top gbdt_scorer --sdc $$< \
	  --report $(HANDOFF_WORK)/timing/grade_$(1)/gbdt_scorer.$(2).$(3).delivered/reports/slack.rpt --out $$@

$(eval $(call handoff_session,$(1),gbdt_scorer,$(2),$(3),numeric,$(HANDOFF_WORK)/harness/grade_$(1)/gbdt_scorer.$(2).$(3).netlist.sdc))

$(HANDOFF_WORK)/timing/grade_$(1)/gbdt_scorer.$(2).$(3).view/reports/slack.rpt: NUM_CORES := $(HANDOFF_THREADS)
$(HANDOFF_WORK)/timing/grade_$(1)/gbdt_scorer.$(2).$(3).view/reports/slack.rpt: export SPEED_GRADE := $(1)
$(HANDOFF_WORK)/timing/grade_$(1)/gbdt_scorer.$(2).$(3).view/reports/slack.rpt: export CORNERS     := $(3)
$(HANDOFF_WORK)/timing/grade_$(1)/gbdt_scorer.$(2).$(3).view/reports/slack.rpt: export DESIGN      := gbdt_scorer_harness
$(HANDOFF_WORK)/timing/grade_$(1)/gbdt_scorer.$(2).$(3).view/reports/slack.rpt: export SPEF_FILE   :=
$(HANDOFF_WORK)/timing/grade_$(1)/gbdt_scorer.$(2).$(3).view/reports/slack.rpt: export BLOCK_LIBS  := $(abspath $(SCORER_VIEWS)/gbdt_scorer_$(3).lib)
$(HANDOFF_WORK)/timing/grade_$(1)/gbdt_scorer.$(2).$(3).view/reports/slack.rpt: $(HANDOFF_HARNESS) $(SCORER_VIEWS)/gbdt_scorer_$(3).lib \
    $(HANDOFF_WORK)/harness/grade_$(1)/gbdt_scorer.$(2).$(3).view.sdc flow/handoff/timing.tcl
	$$(call layout,flow/handoff/timing.tcl,$(HANDOFF_WORK)/timing/grade_$(1)/gbdt_scorer.$(2).$(3).view,timing,$(HANDOFF_HARNESS),$(HANDOFF_WORK)/harness/grade_$(1)/gbdt_scorer.$(2).$(3).view.sdc)
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_view,$(grade),$(mode),$(corner))))))

# --------------------------------------------------------------------------
# Abstracts read with the kit's technology LEF
# --------------------------------------------------------------------------
# $(call handoff_lef,level,abstract)
define handoff_lef
$(HANDOFF_WORK)/lef/$(1).rpt: export DESIGN      := $(1)
$(HANDOFF_WORK)/lef/$(1).rpt: export LEF_FILE    := $(abspath $(2))
$(HANDOFF_WORK)/lef/$(1).rpt: export REPORT_FILE := $(abspath $(HANDOFF_WORK)/lef/$(1).rpt)
$(HANDOFF_WORK)/lef/$(1).rpt: $(2) flow/handoff/read_lef.tcl
	$$(call layout,flow/handoff/read_lef.tcl,$(HANDOFF_WORK)/lef,read_$(1),,)
endef
# Either abstract can be replaced, given by full path, to try the check on a
# bad case.
HANDOFF_TILE_LEF   ?= $(abspath $(TILE_VIEWS)/gbdt_tile.lef)
HANDOFF_SCORER_LEF ?= $(SCORER_VIEWS)/gbdt_scorer.lef
$(eval $(call handoff_lef,gbdt_tile,$(HANDOFF_TILE_LEF)))
$(eval $(call handoff_lef,gbdt_scorer,$(HANDOFF_SCORER_LEF)))

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
# Run with make -k to see every check when one fails.
.PHONY: handoff-checks check-handoff-constraints check-handoff-views check-handoff-lef check-handoff-pins
handoff-checks: check-handoff-constraints check-handoff-views check-handoff-lef check-handoff-pins

check-handoff-constraints: $(foreach session,$(HANDOFF_SESSIONS),\
    $(HANDOFF_WORK)/timing/$(session).committed/reports/slack.rpt $(HANDOFF_WORK)/timing/$(session).delivered/reports/slack.rpt)
	$(PYTHON) scripts/handoff_compare.py constraints --tolerance $(HANDOFF_SDC_TOLERANCE_PS) --out $(HANDOFF_WORK)/constraints.txt \
	  $(foreach session,$(HANDOFF_SESSIONS),--pair $(subst /,.,$(session)) \
	    $(HANDOFF_WORK)/timing/$(session).committed/reports/slack.rpt $(HANDOFF_WORK)/timing/$(session).delivered/reports/slack.rpt)

check-handoff-views: $(foreach session,$(HANDOFF_SCORER_SESSIONS),\
    $(HANDOFF_WORK)/timing/$(session).numeric/reports/slack.rpt $(HANDOFF_WORK)/timing/$(session).view/reports/slack.rpt)
	$(PYTHON) scripts/handoff_compare.py views --tolerance $(HANDOFF_VIEW_TOLERANCE_PS) --out $(HANDOFF_WORK)/views.txt \
	  $(foreach session,$(HANDOFF_SCORER_SESSIONS),--pair $(subst /gbdt_scorer.,.,$(session)) \
	    $(HANDOFF_WORK)/timing/$(session).numeric/reports/slack.rpt $(HANDOFF_WORK)/timing/$(session).view/reports/slack.rpt)

# The top's supply pins must hold every bump feed point of its rail, and no
# supply pin of either level may lie under an obstruction on its layer.
check-handoff-lef: $(HANDOFF_WORK)/lef/gbdt_tile.rpt $(HANDOFF_WORK)/lef/gbdt_scorer.rpt
	status=0; \
	$(PYTHON) scripts/handoff_compare.py lef --report $(HANDOFF_WORK)/lef/gbdt_tile.rpt --def $(TILE_DIR)/final.def \
	  --supply-layers M6 --obstruction-layers M1,M2,M3,M4,M5,M6 --out $(HANDOFF_WORK)/lef_gbdt_tile.txt || status=1; \
	$(PYTHON) scripts/handoff_compare.py lef --report $(HANDOFF_WORK)/lef/gbdt_scorer.rpt --def $(SCORER_DIR)/final.def \
	  --supply-layers M9 --obstruction-layers M1,M2,M3,M4,M5,M6,M7,M8,M9 --bumps signoff/gbdt_scorer.bumps.toml \
	  --out $(HANDOFF_WORK)/lef_gbdt_scorer.txt || status=1; \
	exit $$status

# Each level's abstract keeps the pins and size of release 1.2's, whose pin
# tables lef_pins.py wrote from that release's abstracts.
PINS_TILE_1_2   := flow/handoff/gbdt_tile_1_2.pins
PINS_SCORER_1_2 := flow/handoff/gbdt_scorer_1_2.pins

check-handoff-pins: $(TILE_VIEWS)/gbdt_tile.lef $(SCORER_VIEWS)/gbdt_scorer.lef
	status=0; \
	$(PYTHON) scripts/lef_pins.py --old $(PINS_TILE_1_2) --new $(TILE_VIEWS)/gbdt_tile.lef || status=1; \
	$(PYTHON) scripts/lef_pins.py --old $(PINS_SCORER_1_2) --new $(SCORER_VIEWS)/gbdt_scorer.lef || status=1; \
	exit $$status

# --------------------------------------------------------------------------
# Delivered files
# --------------------------------------------------------------------------
# Rebuilt whole each time, with a checksum of every file. Constraints,
# flat timing reports and checks go in a folder for each speed grade.
.PHONY: handoff-files
handoff-files: views-top $(HANDOFF_SDC)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/gbdt_tile $(HANDOFF_DIR)/gbdt_scorer $(HANDOFF_DIR)/checks
	for level in $(HANDOFF_LEVELS); do \
	  for file in final.gds final.v final.spef; do \
	    cp build/$$level/$$file $(HANDOFF_DIR)/$$level/$$level.$${file#final.}; \
	  done; \
	  cp build/$$level/views/$$level.lef build/$$level/views/$${level}_*.lib $(HANDOFF_DIR)/$$level/; \
	done
	cp $(TILE_DIR)/scan_chain.txt $(HANDOFF_DIR)/gbdt_tile/gbdt_tile.scan_chain.txt
	cp $(SCORER_DIR)/final.def $(HANDOFF_DIR)/gbdt_scorer/gbdt_scorer.def
	for chain in 8 9; do \
	  cp $(SCORER_DIR)/scan_chain_$$chain.txt $(HANDOFF_DIR)/gbdt_scorer/gbdt_scorer.scan_chain_$$chain.txt; \
	done
	for grade in $(HANDOFF_GRADES); do \
	  out=$(HANDOFF_DIR)/grade_$$grade; flat=build/flat/grade_$$grade; \
	  mkdir -p $$out/gbdt_tile $$out/gbdt_scorer $$out/flat; \
	  for level in $(HANDOFF_LEVELS); do \
	    cp $(HANDOFF_WORK)/sdc/grade_$$grade/$$level.*.sdc $$out/$$level/; \
	  done; \
	  cp $$flat/summary.txt $$flat/ports.txt $$flat/clock.txt $$out/flat/; \
	  for session in $(FLAT_SESSIONS); do \
	    cp $$flat/$$session/reports/paths_setup.rpt $$out/flat/$${session}_setup.rpt; \
	    cp $$flat/$$session/reports/paths_hold.rpt $$out/flat/$${session}_hold.rpt; \
	  done; \
	done
	cp $(HANDOFF_WORK)/constraints.txt $(HANDOFF_WORK)/views.txt $(HANDOFF_WORK)/lef_*.txt $(HANDOFF_DIR)/checks/
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	cd $(HANDOFF_DIR) && find . -type f | sort
