# ==========================================================================
# scorer.mk  Scorer top build and layout stages
# ==========================================================================
# Included by the root Makefile after tools.mk.

# --------------------------------------------------------------------------
# Top sources and settings
# --------------------------------------------------------------------------
SCORER_DIR       := build/gbdt_scorer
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
# Top synthesis
# --------------------------------------------------------------------------
# The tile's SS view stands in for the SRAMs, and the asynchronous-reset
# flop is freed for the reset synchronizers.
.PHONY: synth-top
synth-top: $(SCORER_DIR)/synth.v

$(SCORER_DIR)/synth.v: private MACRO_LIBS := $(SCORER_TILE_SS)
$(SCORER_DIR)/synth.v: private SYNTH_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))
$(SCORER_DIR)/synth.v: $(SCORER_RTL) $(SCORER_FUNC_SDC) $(SCORER_TILE_SS) tools/synth.tcl tools/tools.mk
	$(call synthesize,gbdt_scorer,$(SCORER_DIR),$(SCORER_FUNC_SDC),$(SCORER_RTL))

# --------------------------------------------------------------------------
# Top layout through placement
# --------------------------------------------------------------------------
# Each stage saves a database and a DEF, and make restarts from the first
# stage whose inputs changed. The placed DEF is what the early sign-off run
# reads.
.PHONY: floorplan-top global-place-top place-top
floorplan-top:    $(SCORER_DIR)/floorplan.odb
global-place-top: $(SCORER_DIR)/global_place.odb
place-top:        $(SCORER_DIR)/place.odb

SCORER_STAGES := $(SCORER_DIR)/floorplan.odb $(SCORER_DIR)/global_place.odb $(SCORER_DIR)/place.odb
$(SCORER_STAGES): export TILE_LEF    := $(abspath $(SCORER_TILE_LEF))
$(SCORER_STAGES): export TILE_LIB_SS := $(abspath $(SCORER_TILE_SS))
$(SCORER_STAGES): export TILE_LIB_FF := $(abspath $(SCORER_TILE_FF))

# The top keeps the pins of release 1.2, from that release's pin table.
SCORER_PIN_TABLE := flow/handoff/gbdt_scorer_1_2.pins
$(SCORER_DIR)/floorplan.odb: export PIN_TABLE := $(abspath $(SCORER_PIN_TABLE))
$(SCORER_DIR)/floorplan.odb: $(SCORER_DIR)/synth.v $(SCORER_FLOW)/floorplan.tcl $(SCORER_SETTINGS) $(SCORER_FUNC_SDC) \
                             $(SCORER_TILE_LEF) $(SCORER_TILE_FF) $(SCORER_PIN_TABLE)
	$(call layout,$(SCORER_FLOW)/floorplan.tcl,$(SCORER_DIR),floorplan,$(SCORER_DIR)/synth.v,$(SCORER_FUNC_SDC))

$(SCORER_DIR)/global_place.odb: $(SCORER_DIR)/floorplan.odb $(SCORER_FLOW)/global_place.tcl $(SCORER_SETTINGS)
	$(call layout,$(SCORER_FLOW)/global_place.tcl,$(SCORER_DIR),global_place,$(SCORER_DIR)/synth.v,$(SCORER_FUNC_SDC))

$(SCORER_DIR)/place.odb: $(SCORER_DIR)/global_place.odb $(SCORER_FLOW)/place.tcl $(SCORER_SETTINGS)
	$(call layout,$(SCORER_FLOW)/place.tcl,$(SCORER_DIR),place,$(SCORER_DIR)/synth.v,$(SCORER_FUNC_SDC))
	grep -h "worst slack\|tns" $(SCORER_DIR)/reports/place_summary.rpt

# --------------------------------------------------------------------------
# Checks of the placed top
# --------------------------------------------------------------------------
# Both modes' constraints and the supplies, as for the tile.
.PHONY: check-place-top check-stations-top
check-place-top: export TILE_LEF    := $(abspath $(SCORER_TILE_LEF))
check-place-top: export TILE_LIB_SS := $(abspath $(SCORER_TILE_SS))
check-place-top: export TILE_LIB_FF := $(abspath $(SCORER_TILE_FF))
check-place-top: $(SCORER_DIR)/place.odb
	$(call layout_check,$(SCORER_DIR),place,$(SCORER_FUNC_SDC),$(SCORER_FLOW)/setup.tcl)
	$(call layout_check,$(SCORER_DIR),place,$(SCORER_SHIFT_SDC),$(SCORER_FLOW)/setup.tcl)

# Every hop of the broadcast and return paths must meet the period at the
# placed stage; a hop with no timed path counts as a miss.
check-stations-top: $(SCORER_DIR)/place.odb
	awk 'NR > 1 && ($$NF == "none" || $$NF < 0) { missed = 1; print "missed: " $$0 } \
	     END { if (NR < 2) missed = 1; exit missed }' $(SCORER_DIR)/reports/place_stations.rpt

# --------------------------------------------------------------------------
# Top scan, clock tree, routing and GDS
# --------------------------------------------------------------------------
# Each stage restarts from the database of the one before.
.PHONY: scan-top cts-top route-top eco-top finish-top gds-top signoff-top
scan-top:   $(SCORER_DIR)/scan.odb
cts-top:    $(SCORER_DIR)/cts.odb
route-top:  $(SCORER_DIR)/route.odb
eco-top:    $(SCORER_DIR)/eco.odb
finish-top: $(SCORER_DIR)/final.odb
gds-top:    $(SCORER_DIR)/final.gds

SCORER_BACKEND := $(SCORER_DIR)/scan.odb $(SCORER_DIR)/cts.odb $(SCORER_DIR)/route.odb $(SCORER_DIR)/eco.odb \
                  $(SCORER_DIR)/final.odb
$(SCORER_BACKEND): export TILE_LEF    := $(abspath $(SCORER_TILE_LEF))
$(SCORER_BACKEND): export TILE_LIB_SS := $(abspath $(SCORER_TILE_SS))
$(SCORER_BACKEND): export TILE_LIB_FF := $(abspath $(SCORER_TILE_FF))

$(SCORER_DIR)/scan.odb: $(SCORER_DIR)/place.odb $(SCORER_FLOW)/scan.tcl $(SCORER_SETTINGS)
	$(call layout,$(SCORER_FLOW)/scan.tcl,$(SCORER_DIR),scan,$(SCORER_DIR)/synth.v,$(SCORER_FUNC_SDC))
	grep -h "^scan:" $(SCORER_DIR)/logs/scan.log | grep -v "^scan: buffer"

$(SCORER_DIR)/cts.odb: $(SCORER_DIR)/scan.odb $(SCORER_FLOW)/clock.tcl $(SCORER_SETTINGS) $(SCORER_FUNC_SDC)
	$(call layout,$(SCORER_FLOW)/clock.tcl,$(SCORER_DIR),cts,$(SCORER_DIR)/synth.v,$(SCORER_FUNC_SDC))
	cat $(SCORER_DIR)/reports/cts_summary.rpt $(SCORER_DIR)/reports/cts_arrival.rpt $(SCORER_DIR)/reports/cts_ports.rpt

$(SCORER_DIR)/route.odb: $(SCORER_DIR)/cts.odb $(SCORER_FLOW)/route.tcl $(SCORER_FLOW)/fabric.tcl flow/decap.tcl $(SCORER_SETTINGS)
	$(call layout,$(SCORER_FLOW)/route.tcl,$(SCORER_DIR),route,$(SCORER_DIR)/synth.v,$(SCORER_FUNC_SDC))
	cat $(SCORER_DIR)/reports/route_summary.rpt $(SCORER_DIR)/reports/route_decap.rpt

# The ECO stage times both modes at both corners on extracted wires and
# repairs what is left. With nothing to repair it keeps the routed database.
$(SCORER_DIR)/eco.odb: export SHIFT_SDC_FILE := $(abspath $(SCORER_SHIFT_SDC))
$(SCORER_DIR)/eco.odb: $(SCORER_DIR)/route.odb $(SCORER_FLOW)/eco.tcl $(SCORER_FLOW)/fabric.tcl flow/eco.tcl $(SCORER_SETTINGS) \
                       $(SCORER_FUNC_SDC) $(SCORER_SHIFT_SDC)
	$(call layout,$(SCORER_FLOW)/eco.tcl,$(SCORER_DIR),eco,$(SCORER_DIR)/synth.v,$(SCORER_FUNC_SDC))
	grep -h "^eco:" $(SCORER_DIR)/logs/eco.log
	cat $(SCORER_DIR)/reports/eco_after.rpt

$(SCORER_DIR)/final.odb: $(SCORER_DIR)/eco.odb $(SCORER_FLOW)/finish.tcl flow/decap.tcl $(SCORER_SETTINGS)
	$(call layout,$(SCORER_FLOW)/finish.tcl,$(SCORER_DIR),finish,$(SCORER_DIR)/synth.v,$(SCORER_FUNC_SDC))
	cat $(SCORER_DIR)/reports/final_summary.rpt $(SCORER_DIR)/reports/final_decap.rpt

$(SCORER_DIR)/final.def $(SCORER_DIR)/final.v: $(SCORER_DIR)/final.odb

# --------------------------------------------------------------------------
# Top GDS
# --------------------------------------------------------------------------
# The eight tiles take the tile's own GDS, whose SRAMs stay empty. The tile
# GDS is not a prerequisite, so that this target never rebuilds the tile.
SCORER_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
               $(abspath $(SCORER_TILE_LEF))
SCORER_GDS  := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
               $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
               $(abspath build/gbdt_tile/final.gds)

$(SCORER_DIR)/final.gds: $(SCORER_DIR)/final.def $(SCORER_DIR)/final.odb
	$(call stream_gds,gbdt_scorer,$(SCORER_DIR),$(SCORER_LEFS),$(SCORER_GDS),fake.*)

# --------------------------------------------------------------------------
# Top sign-off
# --------------------------------------------------------------------------
# The bump feed points are generated from the bump map and the layout's M9
# stripes, and committed, because sign-off reads them before any layout.
.PHONY: bump-map
bump-map: $(SCORER_DIR)/final.def
	$(PYTHON) scripts/bump_map.py --def $(SCORER_DIR)/final.def --out signoff/gbdt_scorer.bumps.toml

# Sign-off times the tiles at TT too, whose view no layout step needs.
# One build, signed off at each speed grade by its own configuration.
.PHONY: signoff-top-1200
signoff-top: $(SCORER_DIR)/final.def $(SCORER_DIR)/final.gds bump-map views-tile
	$(SIGNOFF) run signoff/gbdt_scorer.toml $(SIGNOFF_FLAGS) --out build/signoff/top_full

signoff-top-1200: $(SCORER_DIR)/final.def $(SCORER_DIR)/final.gds bump-map views-tile
	$(SIGNOFF) run signoff/gbdt_scorer_1200.toml $(SIGNOFF_FLAGS) --out build/signoff/top_1200
