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

# The tall derivative is one more level, the released design over the
# same tile, whose set goes into a folder of its own.
SCORER_TALL_VIEWS  := $(SCORER_TALL_DIR)/views
HANDOFF_TALL       := gbdt_scorer_tall
HANDOFF_TALL_DIR   := $(HANDOFF_DIR)/$(HANDOFF_TALL)
HANDOFF_TALL_BUMPS ?= signoff/gbdt_scorer_tall.bumps.toml

# Build folder, design and views of each level
HANDOFF_FOLDER_gbdt_tile        := $(TILE_DIR)
HANDOFF_FOLDER_gbdt_scorer      := $(SCORER_DIR)
HANDOFF_FOLDER_gbdt_scorer_tall := $(SCORER_TALL_DIR)
HANDOFF_DESIGN_gbdt_tile        := gbdt_tile
HANDOFF_DESIGN_gbdt_scorer      := gbdt_scorer
HANDOFF_DESIGN_gbdt_scorer_tall := gbdt_scorer
HANDOFF_VIEWS_gbdt_scorer       := $(SCORER_VIEWS)
HANDOFF_VIEWS_gbdt_scorer_tall  := $(SCORER_TALL_VIEWS)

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
HANDOFF_TALL_SESSIONS   := $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),\
                             $(foreach corner,$(HANDOFF_CORNERS),grade_$(grade)/$(HANDOFF_TALL).$(mode).$(corner))))

# Grade of a session name such as grade_1200/gbdt_tile.func.ss
session_grade = $(patsubst grade_%,%,$(firstword $(subst /, ,$(1))))

# --------------------------------------------------------------------------
# Scorer abstract and timing views
# --------------------------------------------------------------------------
# One session for each corner, from an SDC without driving cells, as for
# the tile. The views read the delivered SPEF, so that they time like it.
.PHONY: views-top views-tall
views-top: $(SCORER_VIEWS)/gbdt_scorer.lef $(foreach corner,$(HANDOFF_CORNERS),$(SCORER_VIEWS)/gbdt_scorer_$(corner).lib)
views-tall: $(SCORER_TALL_VIEWS)/gbdt_scorer.lef $(foreach corner,$(HANDOFF_CORNERS),$(SCORER_TALL_VIEWS)/gbdt_scorer_$(corner).lib)

$(SCORER_VIEWS)/gbdt_scorer.views.sdc $(SCORER_TALL_VIEWS)/gbdt_scorer.views.sdc: $(SCORER_FUNC_SDC)
	mkdir -p $(@D)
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

# $(call scorer_view,corner,folder)
define scorer_view
$(2)/views/gbdt_scorer_$(1).lib: NUM_CORES := $(HANDOFF_THREADS)
$(2)/views/gbdt_scorer_$(1).lib: export TILE_LEF  := $(abspath $(TILE_VIEWS)/gbdt_tile.lef)
$(2)/views/gbdt_scorer_$(1).lib: export TILE_LIB  := $(abspath $(HANDOFF_WORK)/views/gbdt_tile_$(1).lib)
$(2)/views/gbdt_scorer_$(1).lib: export SPEF_FILE := $(abspath $(2)/final.spef)
$(2)/views/gbdt_scorer_$(1).lib: $(abspath $(2)/final.odb) $(2)/final.spef \
    $(2)/views/gbdt_scorer.views.sdc $(SCORER_FLOW)/views.tcl flow/lib.tcl \
    $(abspath $(TILE_VIEWS)/gbdt_tile.lef) $(HANDOFF_WORK)/views/gbdt_tile_$(1).lib
	$$(call layout_view,$(SCORER_FLOW)/views.tcl,$(2),$(1),$(2)/views/gbdt_scorer.views.sdc)
endef
$(foreach folder,$(SCORER_DIR) $(SCORER_TALL_DIR),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call scorer_view,$(corner),$(folder)))))

$(SCORER_VIEWS)/gbdt_scorer.uncut.lef: $(SCORER_VIEWS)/gbdt_scorer_ss.lib
$(SCORER_TALL_VIEWS)/gbdt_scorer.uncut.lef: $(SCORER_TALL_VIEWS)/gbdt_scorer_ss.lib

# The M9 obstruction is cut clear of the supply pins, as for the tile on M6.
$(SCORER_VIEWS)/gbdt_scorer.lef $(SCORER_TALL_VIEWS)/gbdt_scorer.lef: %/gbdt_scorer.lef: \
    %/gbdt_scorer.uncut.lef %/gbdt_scorer_ss.lib scripts/cut_obstruction.py
	$(PYTHON) scripts/cut_obstruction.py --lef $< --tech $(TECH_LEF) --layer M9 --out $@

# --------------------------------------------------------------------------
# Delivered constraints
# --------------------------------------------------------------------------
# Each level, mode and corner gets a set in plain SDC, written from the
# routed database with the committed constraints, whose reference pins are
# then named outright.
HANDOFF_SDC := $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_WORK)/sdc/$(session).sdc)
HANDOFF_TITLE_gbdt_tile        := Scoring tile
HANDOFF_TITLE_gbdt_scorer      := Scorer top
HANDOFF_TITLE_gbdt_scorer_tall := Tall scorer top
HANDOFF_TITLE_func             := functional mode
HANDOFF_TITLE_shift            := scan shift mode
HANDOFF_TITLE_ss               := SS corner
HANDOFF_TITLE_tt               := TT corner
HANDOFF_TITLE_ff               := FF corner

# The tiles under the top are read by their timing views, as in sign-off.
handoff_block_libs = $(if $(filter gbdt_scorer,$(HANDOFF_DESIGN_$(1))),$(abspath $(TILE_VIEWS)/gbdt_tile_$(2).lib))

# $(call handoff_constraints,grade,level,mode,corner)
define handoff_constraints
$(HANDOFF_WORK)/sdc/grade_$(1)/$(2).$(3).$(4).sdc: NUM_CORES := $(HANDOFF_THREADS)
$(HANDOFF_WORK)/sdc/grade_$(1)/$(2).$(3).$(4).sdc: export SPEED_GRADE := $(1)
$(HANDOFF_WORK)/sdc/grade_$(1)/$(2).$(3).$(4).sdc: export CORNERS     := $(4)
$(HANDOFF_WORK)/sdc/grade_$(1)/$(2).$(3).$(4).sdc: export ODB_FILE    := $(abspath $(HANDOFF_FOLDER_$(2))/final.odb)
$(HANDOFF_WORK)/sdc/grade_$(1)/$(2).$(3).$(4).sdc: export SPEF_FILE   := $(abspath $(HANDOFF_FOLDER_$(2))/final.spef)
$(HANDOFF_WORK)/sdc/grade_$(1)/$(2).$(3).$(4).sdc: export BLOCK_LIBS  := $(call handoff_block_libs,$(2),$(4))
$(HANDOFF_WORK)/sdc/grade_$(1)/$(2).$(3).$(4).sdc: export OUT_FILE    := $(abspath $(HANDOFF_WORK)/sdc/grade_$(1)/$(2).$(3).$(4).sdc)
$(HANDOFF_WORK)/sdc/grade_$(1)/$(2).$(3).$(4).sdc: export TITLE       := $(HANDOFF_TITLE_$(2)), $(HANDOFF_TITLE_$(3)), $(HANDOFF_TITLE_$(4)), $(1) MHz
$(HANDOFF_WORK)/sdc/grade_$(1)/$(2).$(3).$(4).sdc: $(abspath $(HANDOFF_FOLDER_$(2))/final.odb) $(HANDOFF_FOLDER_$(2))/final.spef \
    constraints/$(HANDOFF_DESIGN_$(2)).$(3).sdc flow/handoff/constraints.tcl $(call handoff_block_libs,$(2),$(4))
	$$(call layout,flow/handoff/constraints.tcl,$(HANDOFF_WORK)/sdc/grade_$(1),$(2).$(3).$(4),,constraints/$(HANDOFF_DESIGN_$(2)).$(3).sdc)
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach level,$(HANDOFF_LEVELS) $(HANDOFF_TALL),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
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
$(HANDOFF_WORK)/timing/grade_$(1)/$(2).$(3).$(4).$(5)/reports/slack.rpt: export DESIGN      := $(HANDOFF_DESIGN_$(2))
$(HANDOFF_WORK)/timing/grade_$(1)/$(2).$(3).$(4).$(5)/reports/slack.rpt: export SPEF_FILE   := $(abspath $(HANDOFF_FOLDER_$(2))/final.spef)
$(HANDOFF_WORK)/timing/grade_$(1)/$(2).$(3).$(4).$(5)/reports/slack.rpt: export BLOCK_LIBS  := $(call handoff_block_libs,$(2),$(4))
$(HANDOFF_WORK)/timing/grade_$(1)/$(2).$(3).$(4).$(5)/reports/slack.rpt: $(abspath $(HANDOFF_FOLDER_$(2))/final.v) $(HANDOFF_FOLDER_$(2))/final.spef \
    $(6) flow/handoff/timing.tcl $(call handoff_block_libs,$(2),$(4))
	$$(call layout,flow/handoff/timing.tcl,$(HANDOFF_WORK)/timing/grade_$(1)/$(2).$(3).$(4).$(5),timing,$(HANDOFF_FOLDER_$(2))/final.v,$(6))
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach level,$(HANDOFF_LEVELS) $(HANDOFF_TALL),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_session,$(grade),$(level),$(mode),$(corner),committed,constraints/$(HANDOFF_DESIGN_$(level)).$(mode).sdc)) \
  $(eval $(call handoff_session,$(grade),$(level),$(mode),$(corner),delivered,$(HANDOFF_WORK)/sdc/grade_$(grade)/$(level).$(mode).$(corner).sdc))))))

# --------------------------------------------------------------------------
# Scorer view against its netlist
# --------------------------------------------------------------------------
# The view is timed in a harness that has the scorer's ports. Both it and
# the routed netlist take the delivered budgets with each reference arrival
# as a number.
# The tall derivative has a harness of its own, of the same ports.
handoff_harness = $(HANDOFF_WORK)/harness/$(1)_harness.v

# $(call handoff_netlist_harness,level)
define handoff_netlist_harness
$(call handoff_harness,$(1)): $(abspath $(HANDOFF_FOLDER_$(1))/final.v) scripts/handoff_harness.py
	mkdir -p $$(dir $$@)
	$(PYTHON) scripts/handoff_harness.py netlist --netlist $$< --top $(HANDOFF_DESIGN_$(1)) --out $$@
endef
$(foreach level,gbdt_scorer $(HANDOFF_TALL),$(eval $(call handoff_netlist_harness,$(level))))

# $(call handoff_view,grade,level,mode,corner)
define handoff_view
$(HANDOFF_WORK)/harness/grade_$(1)/$(2).$(3).$(4).%.sdc: $(HANDOFF_WORK)/sdc/grade_$(1)/$(2).$(3).$(4).sdc \
    $(HANDOFF_WORK)/timing/grade_$(1)/$(2).$(3).$(4).delivered/reports/slack.rpt scripts/handoff_harness.py
	mkdir -p $$(dir $$@)
	$(PYTHON) scripts/handoff_harness.py constraints --form $$* --top $(HANDOFF_DESIGN_$(2)) --sdc $$< \
	  --report $(HANDOFF_WORK)/timing/grade_$(1)/$(2).$(3).$(4).delivered/reports/slack.rpt --out $$@

$(eval $(call handoff_session,$(1),$(2),$(3),$(4),numeric,$(HANDOFF_WORK)/harness/grade_$(1)/$(2).$(3).$(4).netlist.sdc))

$(HANDOFF_WORK)/timing/grade_$(1)/$(2).$(3).$(4).view/reports/slack.rpt: NUM_CORES := $(HANDOFF_THREADS)
$(HANDOFF_WORK)/timing/grade_$(1)/$(2).$(3).$(4).view/reports/slack.rpt: export SPEED_GRADE := $(1)
$(HANDOFF_WORK)/timing/grade_$(1)/$(2).$(3).$(4).view/reports/slack.rpt: export CORNERS     := $(4)
$(HANDOFF_WORK)/timing/grade_$(1)/$(2).$(3).$(4).view/reports/slack.rpt: export DESIGN      := $(HANDOFF_DESIGN_$(2))_harness
$(HANDOFF_WORK)/timing/grade_$(1)/$(2).$(3).$(4).view/reports/slack.rpt: export SPEF_FILE   :=
$(HANDOFF_WORK)/timing/grade_$(1)/$(2).$(3).$(4).view/reports/slack.rpt: export BLOCK_LIBS  := $(abspath $(HANDOFF_VIEWS_$(2))/gbdt_scorer_$(4).lib)
$(HANDOFF_WORK)/timing/grade_$(1)/$(2).$(3).$(4).view/reports/slack.rpt: $(call handoff_harness,$(2)) $(HANDOFF_VIEWS_$(2))/gbdt_scorer_$(4).lib \
    $(HANDOFF_WORK)/harness/grade_$(1)/$(2).$(3).$(4).view.sdc flow/handoff/timing.tcl
	$$(call layout,flow/handoff/timing.tcl,$(HANDOFF_WORK)/timing/grade_$(1)/$(2).$(3).$(4).view,timing,$(call handoff_harness,$(2)),$(HANDOFF_WORK)/harness/grade_$(1)/$(2).$(3).$(4).view.sdc)
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach level,gbdt_scorer $(HANDOFF_TALL),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_view,$(grade),$(level),$(mode),$(corner)))))))

# --------------------------------------------------------------------------
# Abstracts read with the kit's technology LEF
# --------------------------------------------------------------------------
# $(call handoff_lef,level,abstract)
define handoff_lef
$(HANDOFF_WORK)/lef/$(1).rpt: export DESIGN      := $(HANDOFF_DESIGN_$(1))
$(HANDOFF_WORK)/lef/$(1).rpt: export LEF_FILE    := $(abspath $(2))
$(HANDOFF_WORK)/lef/$(1).rpt: export REPORT_FILE := $(abspath $(HANDOFF_WORK)/lef/$(1).rpt)
$(HANDOFF_WORK)/lef/$(1).rpt: $(2) flow/handoff/read_lef.tcl
	$$(call layout,flow/handoff/read_lef.tcl,$(HANDOFF_WORK)/lef,read_$(1),,)
endef
# Any abstract can be replaced, given by full path, to try the check on a
# bad case.
HANDOFF_TILE_LEF   ?= $(abspath $(TILE_VIEWS)/gbdt_tile.lef)
HANDOFF_SCORER_LEF ?= $(SCORER_VIEWS)/gbdt_scorer.lef
HANDOFF_TALL_LEF   ?= $(SCORER_TALL_VIEWS)/gbdt_scorer.lef
$(eval $(call handoff_lef,gbdt_tile,$(HANDOFF_TILE_LEF)))
$(eval $(call handoff_lef,gbdt_scorer,$(HANDOFF_SCORER_LEF)))
$(eval $(call handoff_lef,$(HANDOFF_TALL),$(HANDOFF_TALL_LEF)))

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
# Checks of the tall derivative
# --------------------------------------------------------------------------
# The released checks on the derivative's sessions and abstract, with their
# results in a folder of their own, so that the released set's checks stay
# as they are. Its abstract has the pins of the released top's, placed anew
# on another outline, so only their names, directions and uses are held to
# release 1.2's.
HANDOFF_TALL_WORK := $(HANDOFF_WORK)/$(HANDOFF_TALL)

.PHONY: handoff-checks-tall check-handoff-constraints-tall check-handoff-views-tall check-handoff-lef-tall \
  check-handoff-pins-tall
handoff-checks-tall: check-handoff-constraints-tall check-handoff-views-tall check-handoff-lef-tall check-handoff-pins-tall

check-handoff-constraints-tall: $(foreach session,$(HANDOFF_TALL_SESSIONS),\
    $(HANDOFF_WORK)/timing/$(session).committed/reports/slack.rpt $(HANDOFF_WORK)/timing/$(session).delivered/reports/slack.rpt)
	mkdir -p $(HANDOFF_TALL_WORK)
	$(PYTHON) scripts/handoff_compare.py constraints --tolerance $(HANDOFF_SDC_TOLERANCE_PS) --out $(HANDOFF_TALL_WORK)/constraints.txt \
	  $(foreach session,$(HANDOFF_TALL_SESSIONS),--pair $(subst /,.,$(session)) \
	    $(HANDOFF_WORK)/timing/$(session).committed/reports/slack.rpt $(HANDOFF_WORK)/timing/$(session).delivered/reports/slack.rpt)

check-handoff-views-tall: $(foreach session,$(HANDOFF_TALL_SESSIONS),\
    $(HANDOFF_WORK)/timing/$(session).numeric/reports/slack.rpt $(HANDOFF_WORK)/timing/$(session).view/reports/slack.rpt)
	mkdir -p $(HANDOFF_TALL_WORK)
	$(PYTHON) scripts/handoff_compare.py views --tolerance $(HANDOFF_VIEW_TOLERANCE_PS) --out $(HANDOFF_TALL_WORK)/views.txt \
	  $(foreach session,$(HANDOFF_TALL_SESSIONS),--pair $(subst /$(HANDOFF_TALL).,.,$(session)) \
	    $(HANDOFF_WORK)/timing/$(session).numeric/reports/slack.rpt $(HANDOFF_WORK)/timing/$(session).view/reports/slack.rpt)

check-handoff-lef-tall: $(HANDOFF_WORK)/lef/$(HANDOFF_TALL).rpt
	mkdir -p $(HANDOFF_TALL_WORK)
	$(PYTHON) scripts/handoff_compare.py lef --report $< --def $(SCORER_TALL_DIR)/final.def \
	  --supply-layers M9 --obstruction-layers M1,M2,M3,M4,M5,M6,M7,M8,M9 --bumps $(HANDOFF_TALL_BUMPS) \
	  --out $(HANDOFF_TALL_WORK)/lef_$(HANDOFF_TALL).txt

check-handoff-pins-tall: $(SCORER_TALL_VIEWS)/gbdt_scorer.lef
	$(PYTHON) scripts/lef_pins.py --names-only --old $(PINS_SCORER_1_2) --new $<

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

# The derivative's set, in its own folder and rebuilt after the released
# one, which removes it. Its files are named after its configuration, but
# the block in each is gbdt_scorer. The tile is delivered in the released
# set alone.
HANDOFF_TALL_SDC := $(foreach session,$(HANDOFF_TALL_SESSIONS),$(HANDOFF_WORK)/sdc/$(session).sdc)

.PHONY: handoff-files-tall
handoff-files-tall: views-tall $(HANDOFF_TALL_SDC)
	rm -rf $(HANDOFF_TALL_DIR)
	mkdir -p $(HANDOFF_TALL_DIR)/checks
	for file in final.gds final.v final.spef final.def; do \
	  cp $(SCORER_TALL_DIR)/$$file $(HANDOFF_TALL_DIR)/$(HANDOFF_TALL).$${file#final.}; \
	done
	cp $(SCORER_TALL_VIEWS)/gbdt_scorer.lef $(HANDOFF_TALL_DIR)/$(HANDOFF_TALL).lef
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(SCORER_TALL_VIEWS)/gbdt_scorer_$$corner.lib $(HANDOFF_TALL_DIR)/$(HANDOFF_TALL)_$$corner.lib; \
	done
	for chain in 8 9; do \
	  cp $(SCORER_TALL_DIR)/scan_chain_$$chain.txt $(HANDOFF_TALL_DIR)/$(HANDOFF_TALL).scan_chain_$$chain.txt; \
	done
	$(PYTHON) scripts/pin_map.py --def $(SCORER_TALL_DIR)/final.def > $(HANDOFF_TALL_DIR)/$(HANDOFF_TALL).pins.txt
	for grade in $(HANDOFF_GRADES); do \
	  out=$(HANDOFF_TALL_DIR)/grade_$$grade; flat=$(FLAT_TALL_ROOT)/grade_$$grade; \
	  mkdir -p $$out/flat; \
	  cp $(HANDOFF_WORK)/sdc/grade_$$grade/$(HANDOFF_TALL).*.sdc $$out/; \
	  cp $$flat/summary.txt $$flat/ports.txt $$flat/interfaces.txt $$flat/interfaces_both.txt $$flat/clock.txt $$out/flat/; \
	  for session in $(FLAT_SESSIONS); do \
	    cp $$flat/$$session/reports/paths_setup.rpt $$out/flat/$${session}_setup.rpt; \
	    cp $$flat/$$session/reports/paths_hold.rpt $$out/flat/$${session}_hold.rpt; \
	  done; \
	done
	cp $(HANDOFF_TALL_WORK)/constraints.txt $(HANDOFF_TALL_WORK)/views.txt $(HANDOFF_TALL_WORK)/lef_$(HANDOFF_TALL).txt \
	  $(HANDOFF_TALL_DIR)/checks/
	cd $(HANDOFF_TALL_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	cd $(HANDOFF_TALL_DIR) && find . -type f | sort
