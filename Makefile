# ==========================================================================
# Makefile  Scorer build, layout stages, views and checks
# ==========================================================================

SHELL := /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk

# --------------------------------------------------------------------------
# Speed grade
# --------------------------------------------------------------------------
# The layout closes at the 1200 MHz grade. Sign-off reads the same build at
# 1060 and 1200 MHz, each grade by its own configuration.
SPEED_GRADE ?= 1200
export SPEED_GRADE

# --------------------------------------------------------------------------
# Tile sources and settings
# --------------------------------------------------------------------------
TILE_DIR       := build/gbdt_tile
TILE_FLOW      := flow/gbdt_tile
TILE_RTL       := rtl/common/gbdt_pkg.sv \
                  $(filter-out rtl/common/gbdt_pkg.sv,$(wildcard rtl/common/*.sv)) \
                  $(wildcard rtl/tile/*.sv)
TILE_FUNC_SDC  := constraints/gbdt_tile.func.sdc
TILE_SHIFT_SDC := constraints/gbdt_tile.shift.sdc
TILE_VIEWS     := $(TILE_DIR)/views
TILE_CORNERS   := ss tt ff
TILE_SETTINGS  := $(TILE_FLOW)/setup.tcl flow/lib.tcl

# --------------------------------------------------------------------------
# Tile synthesis
# --------------------------------------------------------------------------
.PHONY: synth-tile
synth-tile: $(TILE_DIR)/synth.v

$(TILE_DIR)/synth.v: $(TILE_RTL) $(TILE_FUNC_SDC) tools/synth.tcl tools/tools.mk
	$(call synthesize,gbdt_tile,$(TILE_DIR),$(TILE_FUNC_SDC),$(TILE_RTL))

# --------------------------------------------------------------------------
# Tile layout through placement
# --------------------------------------------------------------------------
# Each stage saves a database and a DEF, and make restarts from the first
# stage whose inputs changed.
.PHONY: floorplan-tile global-place-tile place-tile
floorplan-tile:    $(TILE_DIR)/floorplan.odb
global-place-tile: $(TILE_DIR)/global_place.odb
place-tile:        $(TILE_DIR)/place.odb

# The tile keeps the pins of release 1.2, from that release's pin table.
TILE_PIN_TABLE := flow/handoff/gbdt_tile_1_2.pins
$(TILE_DIR)/floorplan.odb: export PIN_TABLE := $(abspath $(TILE_PIN_TABLE))
$(TILE_DIR)/floorplan.odb: $(TILE_DIR)/synth.v $(TILE_FLOW)/floorplan.tcl $(TILE_SETTINGS) $(TILE_FUNC_SDC) $(TILE_PIN_TABLE)
	$(call layout,$(TILE_FLOW)/floorplan.tcl,$(TILE_DIR),floorplan,$(TILE_DIR)/synth.v,$(TILE_FUNC_SDC))

$(TILE_DIR)/global_place.odb: $(TILE_DIR)/floorplan.odb $(TILE_FLOW)/global_place.tcl $(TILE_SETTINGS)
	$(call layout,$(TILE_FLOW)/global_place.tcl,$(TILE_DIR),global_place,$(TILE_DIR)/synth.v,$(TILE_FUNC_SDC))

$(TILE_DIR)/place.odb: $(TILE_DIR)/global_place.odb $(TILE_FLOW)/place.tcl $(TILE_SETTINGS)
	$(call layout,$(TILE_FLOW)/place.tcl,$(TILE_DIR),place,$(TILE_DIR)/synth.v,$(TILE_FUNC_SDC))
	grep -h "worst slack\|tns" $(TILE_DIR)/reports/place_summary.rpt

# --------------------------------------------------------------------------
# Tile views for the top
# --------------------------------------------------------------------------
# One session for each corner, from an SDC without driving cells, because
# the timing model would count the clock port's driver into every arc.
.PHONY: views-tile
views-tile: $(TILE_VIEWS)/gbdt_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/gbdt_tile_$(corner).lib)

$(TILE_VIEWS)/gbdt_tile.views.sdc: $(TILE_FUNC_SDC)
	mkdir -p $(TILE_VIEWS)
	grep -v "^set_driving_cell" $< > $@

$(TILE_VIEWS)/gbdt_tile_%.lib: $(TILE_DIR)/place.odb $(TILE_VIEWS)/gbdt_tile.views.sdc $(TILE_FLOW)/views.tcl $(TILE_SETTINGS)
	$(call layout_view,$(TILE_FLOW)/views.tcl,$(TILE_DIR),$*,$(TILE_VIEWS)/gbdt_tile.views.sdc)

$(TILE_VIEWS)/gbdt_tile.uncut.lef: $(TILE_VIEWS)/gbdt_tile_ss.lib

# The abstract obstructs every layer over the whole tile, its M6 supply pins
# included. A chip flow that does not let a pin override an obstruction on
# its own layer would see them blocked, so the M6 obstruction is cut clear
# of them.
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

$(TILE_VIEWS)/gbdt_tile.lef: $(TILE_VIEWS)/gbdt_tile.uncut.lef $(TILE_VIEWS)/gbdt_tile_ss.lib scripts/cut_obstruction.py
	$(PYTHON) scripts/cut_obstruction.py --lef $< --tech $(TECH_LEF) --layer M6 --out $@

# --------------------------------------------------------------------------
# Tile floorplan and scan targets
# --------------------------------------------------------------------------
.PHONY: check-floorplan-tile
check-floorplan-tile: $(TILE_DIR)/place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(TILE_DIR)/place.def --settings $(TILE_FLOW)/setup.tcl \
	  --lef-dir $(PLATFORM_DIR)/lef --placed

# --------------------------------------------------------------------------
# Layout pictures
# --------------------------------------------------------------------------
# The routed tops for the README, and the routed tile with the signal wires
# hidden and each SRAM clock gate (ICGx4) and its net to the macro's clock
# pin highlighted.
.PHONY: pictures picture-top picture-tall picture-tile-gates
pictures: picture-top picture-tall picture-tile-gates

picture-top: build/gbdt_scorer/final.def $(TILE_VIEWS)/gbdt_tile.lef flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=build/gbdt_scorer/final.def PICTURE_RESOLUTION=0.5 \
	EXTRA_LEFS=$(abspath $(TILE_VIEWS)/gbdt_tile.lef) PICTURE_PNG=doc/figures/gbdt_scorer_routed.png \
	QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > build/gbdt_scorer/logs/picture.log 2>&1

picture-tall: build/gbdt_scorer_tall/final.def $(TILE_VIEWS)/gbdt_tile.lef flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=build/gbdt_scorer_tall/final.def PICTURE_RESOLUTION=0.5 \
	EXTRA_LEFS=$(abspath $(TILE_VIEWS)/gbdt_tile.lef) PICTURE_PNG=doc/figures/gbdt_scorer_tall_routed.png \
	QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > build/gbdt_scorer_tall/logs/picture.log 2>&1

picture-tile-gates: $(TILE_DIR)/final.def flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(TILE_DIR)/final.def PICTURE_RESOLUTION=0.1 \
	PICTURE_MASTERS=ICGx4_ASAP7_75t_R PICTURE_PNG=doc/figures/gbdt_tile_sram_gates.png \
	QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(TILE_DIR)/logs/picture_gates.log 2>&1

# --------------------------------------------------------------------------
# Other levels and checks
# --------------------------------------------------------------------------
-include flow/gbdt_scorer/scorer.mk
-include flow/gbdt_tile/backend.mk
-include flow/flat.mk
include flow/handoff.mk
-include scripts/checks.mk
-include scripts/fabric.mk
-include scripts/trees.mk
-include formal/model.mk
-include formal/proof.mk

# --------------------------------------------------------------------------
# Sign-off of every level and hand-off
# --------------------------------------------------------------------------
# The tile goes first, because both tops read its reports. The released
# top and the tall derivative are laid out one after the other, each at its
# own thread count, and their four runs then go two at a time: four at once
# took the machine's 47 GB and 16 GB of swap, and the kernel stopped one
# (run R17). Every step runs even when one before it fails, and the target
# fails if any did.
.PHONY: signoff handoff
signoff:
	status=0; \
	$(MAKE) -j2 -k signoff-tile signoff-tile-1200 || status=1; \
	$(MAKE) -k gds-top gds-tall || status=1; \
	$(MAKE) -j2 -k signoff-top signoff-top-1200 signoff-tall signoff-tall-1200 || status=1; \
	$(MAKE) -k checks checks-tall check-bench-monitors-faults check-fabric-faults check-trees check-trees-faults \
	  check-floorplan-tile \
	  flat-timing-grades check-clock-grades flat-timing-tall-grades check-clock-tall-grades flat-interfaces-tall \
	  check-port-budgets || status=1; \
	exit $$status

# The levels are built first, in a make of their own, because the hand-off
# rules name their databases by full path. The delivered files are written
# even when a check fails, and the target then fails. The derivative's set
# is written after the released one, whose rule empties the hand-off folder.
handoff:
	$(MAKE) $(TILE_DIR)/final.gds $(SCORER_DIR)/final.gds $(SCORER_TALL_DIR)/final.gds views-tile
	$(MAKE) spef-flat spef-flat-tall
	status=0; \
	$(MAKE) -k flat-timing-grades check-clock-grades flat-timing-tall-grades check-clock-tall-grades || status=1; \
	$(MAKE) flat-interfaces-tall || status=1; \
	$(MAKE) -k handoff-checks handoff-checks-tall || status=1; \
	$(MAKE) handoff-files || status=1; \
	$(MAKE) handoff-files-tall || status=1; \
	exit $$status

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------
# The tile through global placement, held to its constraints in both modes,
# its supplies and its floorplan; then its netlist against the RTL.
.PHONY: ci ci-flow ci-equivalence
ci: ci-function ci-flow ci-equivalence ci-early ci-checks ci-floorplan-tall

SIGNOFF ?= signoff

# Extra options of the whole-level runs, such as --release or --record
SIGNOFF_FLAGS ?=

# Sign-off checks on the sources, the tile where it stands in the top's bench,
# with coverage at both levels from RTL freeze on
.PHONY: ci-function ci-early
ci-function:
	$(SIGNOFF) run signoff/gbdt_tile.toml --only lock,design,bench,coverage --out build/signoff/ci_function_tile
	$(SIGNOFF) run signoff/gbdt_scorer.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_scorer

# Broadcast latency on both netlists, the four-state reset simulation, the
# monitored bench runs, the fabric port bench and the tree count bench on
# the RTL at 12 to 15 trees
.PHONY: ci-checks
ci-checks: $(TILE_DIR)/synth.v $(SCORER_DIR)/synth.v
	$(MAKE) check-broadcast check-reset check-bench-monitors check-fabric check-trees

# Constraints and taps of each level at both speed grades, on the placed
# tile and the netlists of both tops
ci-early: $(TILE_DIR)/global_place.odb $(SCORER_DIR)/synth.v views-tile synth-tall
	$(SIGNOFF) run signoff/gbdt_tile.toml --early $(TILE_DIR)/global_place.def --out build/signoff/ci_early_tile
	$(SIGNOFF) run signoff/gbdt_tile_1200.toml --early $(TILE_DIR)/global_place.def --out build/signoff/ci_early_tile_1200
	$(SIGNOFF) run signoff/gbdt_scorer.toml --early $(SCORER_DIR)/synth.v --out build/signoff/ci_early_scorer
	$(SIGNOFF) run signoff/gbdt_scorer_1200.toml --early $(SCORER_DIR)/synth.v --out build/signoff/ci_early_scorer_1200
	$(SIGNOFF) run signoff/gbdt_scorer_tall.toml --early $(SCORER_TALL_DIR)/synth.v --out build/signoff/ci_early_tall
	$(SIGNOFF) run signoff/gbdt_scorer_tall_1200.toml --early $(SCORER_TALL_DIR)/synth.v --out build/signoff/ci_early_tall_1200

# The derivative's floorplan held to its planned die, tile places and pin
# edges
.PHONY: ci-floorplan-tall
ci-floorplan-tall: floorplan-tall views-tile
	$(PYTHON) scripts/top_outline.py --outline tall --def $(SCORER_TALL_DIR)/floorplan.def \
	  --tile-lef $(TILE_VIEWS)/gbdt_tile.lef

ci-flow: $(TILE_DIR)/global_place.odb
	$(call layout_check,$(TILE_DIR),global_place,$(TILE_FUNC_SDC),$(TILE_FLOW)/setup.tcl)
	$(call layout_check,$(TILE_DIR),global_place,$(TILE_SHIFT_SDC),$(TILE_FLOW)/setup.tcl)
	$(PYTHON) scripts/check_floorplan.py --def $(TILE_DIR)/global_place.def --settings $(TILE_FLOW)/setup.tcl \
	  --lef-dir $(PLATFORM_DIR)/lef

ci-equivalence: $(TILE_DIR)/global_place.odb
	$(call equivalence,gbdt_tile,$(TILE_DIR)/equivalence,$(TILE_DIR)/global_place.v,$(TILE_DIR)/stages,$(TILE_RTL))

