# ==========================================================================
# backend.mk  Scoring tile scan, clock tree, routing and GDS
# ==========================================================================

# --------------------------------------------------------------------------
# Stages after placement
# --------------------------------------------------------------------------
# Each stage restarts from the database of the one before.
.PHONY: scan-tile cts-tile route-tile eco-tile finish-tile gds-tile signoff-tile
scan-tile:   $(TILE_DIR)/scan.odb
cts-tile:    $(TILE_DIR)/cts.odb
route-tile:  $(TILE_DIR)/route.odb
eco-tile:    $(TILE_DIR)/eco.odb
finish-tile: $(TILE_DIR)/final.odb
gds-tile:    $(TILE_DIR)/final.gds

$(TILE_DIR)/scan.odb: $(TILE_DIR)/place.odb $(TILE_FLOW)/scan.tcl $(TILE_SETTINGS)
	$(call layout,$(TILE_FLOW)/scan.tcl,$(TILE_DIR),scan,$(TILE_DIR)/synth.v,$(TILE_FUNC_SDC))

$(TILE_DIR)/cts.odb: $(TILE_DIR)/scan.odb $(TILE_FLOW)/clock.tcl $(TILE_SETTINGS) $(TILE_FUNC_SDC)
	$(call layout,$(TILE_FLOW)/clock.tcl,$(TILE_DIR),cts,$(TILE_DIR)/synth.v,$(TILE_FUNC_SDC))
	cat $(TILE_DIR)/reports/cts_summary.rpt

$(TILE_DIR)/route.odb: $(TILE_DIR)/cts.odb $(TILE_FLOW)/route.tcl flow/decap.tcl $(TILE_SETTINGS)
	$(call layout,$(TILE_FLOW)/route.tcl,$(TILE_DIR),route,$(TILE_DIR)/synth.v,$(TILE_FUNC_SDC))
	cat $(TILE_DIR)/reports/route_summary.rpt $(TILE_DIR)/reports/route_decap.rpt

# The ECO stage times both modes at both corners on extracted wires and
# repairs what is left. With nothing to repair it keeps the routed database.
$(TILE_DIR)/eco.odb: export SHIFT_SDC_FILE := $(abspath $(TILE_SHIFT_SDC))
$(TILE_DIR)/eco.odb: $(TILE_DIR)/route.odb $(TILE_FLOW)/eco.tcl flow/eco.tcl $(TILE_SETTINGS) $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC)
	$(call layout,$(TILE_FLOW)/eco.tcl,$(TILE_DIR),eco,$(TILE_DIR)/synth.v,$(TILE_FUNC_SDC))
	grep -h "^eco:" $(TILE_DIR)/logs/eco.log
	cat $(TILE_DIR)/reports/eco_after.rpt

$(TILE_DIR)/final.odb: $(TILE_DIR)/eco.odb $(TILE_FLOW)/finish.tcl flow/decap.tcl $(TILE_SETTINGS)
	$(call layout,$(TILE_FLOW)/finish.tcl,$(TILE_DIR),finish,$(TILE_DIR)/synth.v,$(TILE_FUNC_SDC))
	cat $(TILE_DIR)/reports/final_summary.rpt $(TILE_DIR)/reports/final_decap.rpt

$(TILE_DIR)/final.def $(TILE_DIR)/final.v: $(TILE_DIR)/final.odb

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------
# The SRAM views ship without a layout, so their cells stay empty.
TILE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
             $(foreach macro,fakeram7_256x32 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
TILE_GDS  := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
             $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

$(TILE_DIR)/final.gds: $(TILE_DIR)/final.odb
	$(call stream_gds,gbdt_tile,$(TILE_DIR),$(TILE_LEFS),$(TILE_GDS),fake.*)

# --------------------------------------------------------------------------
# Views from the routed tile
# --------------------------------------------------------------------------
$(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/gbdt_tile_$(corner).lib): $(TILE_DIR)/final.odb

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------
# One build, signed off at each speed grade by its own configuration
.PHONY: signoff-tile-1200
signoff-tile: $(TILE_DIR)/final.odb $(TILE_DIR)/final.gds
	$(SIGNOFF) run signoff/gbdt_tile.toml $(SIGNOFF_FLAGS) --out build/signoff/gbdt_tile

signoff-tile-1200: $(TILE_DIR)/final.odb $(TILE_DIR)/final.gds
	$(SIGNOFF) run signoff/gbdt_tile_1200.toml $(SIGNOFF_FLAGS) --out build/signoff/gbdt_tile_1200
