# ==========================================================================
# scorer.mk  Scorer top build and layout stages
# ==========================================================================
# Included by the root Makefile after tools.mk.

# --------------------------------------------------------------------------
# Top sources and settings
# --------------------------------------------------------------------------
SCORER_FLOW      := flow/gbdt_scorer
SCORER_RTL       := rtl/common/gbdt_pkg.sv \
                    $(filter-out rtl/common/gbdt_pkg.sv,$(wildcard rtl/common/*.sv)) \
                    $(wildcard rtl/top/*.sv)
SCORER_FUNC_SDC  := constraints/gbdt_scorer.func.sdc
SCORER_SHIFT_SDC := constraints/gbdt_scorer.shift.sdc
SCORER_SETTINGS  := $(SCORER_FLOW)/setup.tcl $(SCORER_FLOW)/stations.tcl flow/lib.tcl

# The tile is a hardened block, read by its abstract and its SS and FF
# timing views. The tile flow writes them after placement.
TILE_VIEWS       ?= build/gbdt_tile/views
SCORER_TILE_LEF  ?= $(TILE_VIEWS)/gbdt_tile.lef
SCORER_TILE_SS   ?= $(TILE_VIEWS)/gbdt_tile_ss.lib
SCORER_TILE_FF   ?= $(TILE_VIEWS)/gbdt_tile_ff.lib

# --------------------------------------------------------------------------
# Tops
# --------------------------------------------------------------------------
# Two tops are built from the same netlist and scripts, each with its own
# outline settings: the released top (wide, two rows of four tiles) and its
# tall derivative (four rows of two). The released top keeps the pins of
# release 1.2, from that release's pin table; the derivative places its
# pins by the outline's rules.
SCORER_DIR       := build/gbdt_scorer
SCORER_TALL_DIR  := build/gbdt_scorer_tall
SCORER_PIN_TABLE := flow/handoff/gbdt_scorer_1_2.pins

# $(call scorer_top,suffix,folder,outline,pin table,configuration,sign-off folder,bump map target)
define scorer_top

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
# The tile's SS view stands in for the SRAMs, and the asynchronous-reset
# flop is freed for the reset synchronizers. GBDT_TILE_CELL places the tile
# as that cell, which takes no tree count.
.PHONY: synth-$(1)
synth-$(1): $(2)/synth.v

$(2)/synth.v: private MACRO_LIBS := $$(SCORER_TILE_SS)
$(2)/synth.v: private SYNTH_DEFINES := GBDT_TILE_CELL
$(2)/synth.v: private SYNTH_DONT_USE := $$(filter-out DFFASRHQN*,$$(SYNTH_DONT_USE))
$(2)/synth.v: $$(SCORER_RTL) $$(SCORER_FUNC_SDC) $$(SCORER_TILE_SS) tools/synth.tcl tools/tools.mk
	$$(call synthesize,gbdt_scorer,$(2),$$(SCORER_FUNC_SDC),$$(SCORER_RTL))

# --------------------------------------------------------------------------
# Layout through placement
# --------------------------------------------------------------------------
# Each stage saves a database and a DEF, and make restarts from the first
# stage whose inputs changed. The placed DEF is what the early sign-off run
# reads.
.PHONY: floorplan-$(1) global-place-$(1) place-$(1)
floorplan-$(1):    $(2)/floorplan.odb
global-place-$(1): $(2)/global_place.odb
place-$(1):        $(2)/place.odb

$(2)/floorplan.odb $(2)/global_place.odb $(2)/place.odb \
$(2)/scan.odb $(2)/cts.odb $(2)/route.odb $(2)/eco.odb $(2)/final.odb: export OUTLINE     := $(3)
$(2)/floorplan.odb $(2)/global_place.odb $(2)/place.odb \
$(2)/scan.odb $(2)/cts.odb $(2)/route.odb $(2)/eco.odb $(2)/final.odb: export TILE_LEF    := $$(abspath $$(SCORER_TILE_LEF))
$(2)/floorplan.odb $(2)/global_place.odb $(2)/place.odb \
$(2)/scan.odb $(2)/cts.odb $(2)/route.odb $(2)/eco.odb $(2)/final.odb: export TILE_LIB_SS := $$(abspath $$(SCORER_TILE_SS))
$(2)/floorplan.odb $(2)/global_place.odb $(2)/place.odb \
$(2)/scan.odb $(2)/cts.odb $(2)/route.odb $(2)/eco.odb $(2)/final.odb: export TILE_LIB_FF := $$(abspath $$(SCORER_TILE_FF))

$(if $(4),$(2)/floorplan.odb: export PIN_TABLE := $$(abspath $(4)))
$(2)/floorplan.odb: $(2)/synth.v $$(SCORER_FLOW)/floorplan.tcl $$(SCORER_FLOW)/outline_$(3).tcl $$(SCORER_SETTINGS) \
                    $$(SCORER_FUNC_SDC) $$(SCORER_TILE_LEF) $$(SCORER_TILE_FF) $(4)
	$$(call layout,$$(SCORER_FLOW)/floorplan.tcl,$(2),floorplan,$(2)/synth.v,$$(SCORER_FUNC_SDC))

$(2)/global_place.odb: $(2)/floorplan.odb $$(SCORER_FLOW)/global_place.tcl $$(SCORER_SETTINGS)
	$$(call layout,$$(SCORER_FLOW)/global_place.tcl,$(2),global_place,$(2)/synth.v,$$(SCORER_FUNC_SDC))

$(2)/place.odb: $(2)/global_place.odb $$(SCORER_FLOW)/place.tcl $$(SCORER_SETTINGS)
	$$(call layout,$$(SCORER_FLOW)/place.tcl,$(2),place,$(2)/synth.v,$$(SCORER_FUNC_SDC))
	grep -h "worst slack\|tns" $(2)/reports/place_summary.rpt

# --------------------------------------------------------------------------
# Checks of the placed top
# --------------------------------------------------------------------------
# Both modes' constraints and the supplies, as for the tile. Every hop of
# the broadcast and return paths must meet the period at the placed stage;
# a hop with no timed path counts as a miss.
.PHONY: check-place-$(1) check-stations-$(1)
check-place-$(1): export TILE_LEF    := $$(abspath $$(SCORER_TILE_LEF))
check-place-$(1): export TILE_LIB_SS := $$(abspath $$(SCORER_TILE_SS))
check-place-$(1): export TILE_LIB_FF := $$(abspath $$(SCORER_TILE_FF))
check-place-$(1): $(2)/place.odb
	$$(call layout_check,$(2),place,$$(SCORER_FUNC_SDC),$$(SCORER_FLOW)/setup.tcl)
	$$(call layout_check,$(2),place,$$(SCORER_SHIFT_SDC),$$(SCORER_FLOW)/setup.tcl)

check-stations-$(1): $(2)/place.odb
	awk 'NR > 1 && ($$$$NF == "none" || $$$$NF < 0) { missed = 1; print "missed: " $$$$0 } \
	     END { if (NR < 2) missed = 1; exit missed }' $(2)/reports/place_stations.rpt

# --------------------------------------------------------------------------
# Scan, clock tree, routing and GDS
# --------------------------------------------------------------------------
# Each stage restarts from the database of the one before.
.PHONY: scan-$(1) cts-$(1) route-$(1) eco-$(1) finish-$(1) gds-$(1)
scan-$(1):   $(2)/scan.odb
cts-$(1):    $(2)/cts.odb
route-$(1):  $(2)/route.odb
eco-$(1):    $(2)/eco.odb
finish-$(1): $(2)/final.odb
gds-$(1):    $(2)/final.gds

$(2)/scan.odb: $(2)/place.odb $$(SCORER_FLOW)/scan.tcl $$(SCORER_SETTINGS)
	$$(call layout,$$(SCORER_FLOW)/scan.tcl,$(2),scan,$(2)/synth.v,$$(SCORER_FUNC_SDC))
	grep -h "^scan:" $(2)/logs/scan.log | grep -v "^scan: buffer"

$(2)/cts.odb: $(2)/scan.odb $$(SCORER_FLOW)/clock.tcl $$(SCORER_SETTINGS) $$(SCORER_FUNC_SDC)
	$$(call layout,$$(SCORER_FLOW)/clock.tcl,$(2),cts,$(2)/synth.v,$$(SCORER_FUNC_SDC))
	cat $(2)/reports/cts_summary.rpt $(2)/reports/cts_arrival.rpt $(2)/reports/cts_ports.rpt

$(2)/route.odb: $(2)/cts.odb $$(SCORER_FLOW)/route.tcl $$(SCORER_FLOW)/fabric.tcl flow/decap.tcl $$(SCORER_SETTINGS)
	$$(call layout,$$(SCORER_FLOW)/route.tcl,$(2),route,$(2)/synth.v,$$(SCORER_FUNC_SDC))
	cat $(2)/reports/route_summary.rpt $(2)/reports/route_decap.rpt

# The ECO stage times both modes at both corners on extracted wires and
# repairs what is left. With nothing to repair it keeps the routed database.
$(2)/eco.odb: export SHIFT_SDC_FILE := $$(abspath $$(SCORER_SHIFT_SDC))
$(2)/eco.odb: $(2)/route.odb $$(SCORER_FLOW)/eco.tcl $$(SCORER_FLOW)/fabric.tcl flow/eco.tcl $$(SCORER_SETTINGS) \
              $$(SCORER_FUNC_SDC) $$(SCORER_SHIFT_SDC)
	$$(call layout,$$(SCORER_FLOW)/eco.tcl,$(2),eco,$(2)/synth.v,$$(SCORER_FUNC_SDC))
	grep -h "^eco:" $(2)/logs/eco.log
	cat $(2)/reports/eco_after.rpt

$(2)/final.odb: $(2)/eco.odb $$(SCORER_FLOW)/finish.tcl flow/decap.tcl $$(SCORER_SETTINGS)
	$$(call layout,$$(SCORER_FLOW)/finish.tcl,$(2),finish,$(2)/synth.v,$$(SCORER_FUNC_SDC))
	cat $(2)/reports/final_summary.rpt $(2)/reports/final_decap.rpt

$(2)/final.def $(2)/final.v: $(2)/final.odb

# The eight tiles take the tile's own GDS, whose SRAMs stay empty. The tile
# GDS is not a prerequisite, so that this target never rebuilds the tile.
$(2)/final.gds: $(2)/final.def $(2)/final.odb
	$$(call stream_gds,gbdt_scorer,$(2),$$(SCORER_LEFS),$$(SCORER_GDS),fake.*)

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------
# The bump feed points are generated from the bump map and the layout's M9
# stripes, and committed, because sign-off reads them before any layout.
.PHONY: $(7)
$(7): $(2)/final.def
	$$(PYTHON) scripts/bump_map.py --def $(2)/final.def --out signoff/$(5).bumps.toml --target $(7)

# Sign-off times the tiles at TT too, whose view no layout step needs.
# One build, signed off at each speed grade by its own configuration.
.PHONY: signoff-$(1) signoff-$(1)-1200
signoff-$(1): $(2)/final.def $(2)/final.gds $(7) views-tile
	$$(SIGNOFF) run signoff/$(5).toml $$(SIGNOFF_FLAGS) --out build/signoff/$(6)_full

signoff-$(1)-1200: $(2)/final.def $(2)/final.gds $(7) views-tile
	$$(SIGNOFF) run signoff/$(5)_1200.toml $$(SIGNOFF_FLAGS) --out build/signoff/$(6)_1200

endef

SCORER_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
               $(abspath $(SCORER_TILE_LEF))
SCORER_GDS  := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
               $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
               $(abspath build/gbdt_tile/final.gds)

$(eval $(call scorer_top,top,$(SCORER_DIR),wide,$(SCORER_PIN_TABLE),gbdt_scorer,top,bump-map))
$(eval $(call scorer_top,tall,$(SCORER_TALL_DIR),tall,,gbdt_scorer_tall,tall,bump-map-tall))

# The derivative through GDS, for work on its layout
.PHONY: tall
tall: $(SCORER_TALL_DIR)/final.gds
