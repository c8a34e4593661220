# ==========================================================================
# setup.tcl  Scorer top libraries and layout settings
# ==========================================================================

source [file join [file dirname [info script]] .. lib.tcl]

set_thread_count $::env(NUM_CORES)

set platform $::env(PLATFORM_DIR)
set design   gbdt_scorer

# --------------------------------------------------------------------------
# Cells and the hardened tile
# --------------------------------------------------------------------------
set flavours {L R}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------
# Setup at SS (0.63 V, 100 C), hold at FF as well. The tile brings one
# timing view for each corner.
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
    foreach flavour $flavours {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_${release}.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $::env(TILE_LIB_[string toupper $corner])
}

# Same cells barred as in synthesis, with the RVT XOR2 and XNOR2 whose FF
# view lacks arcs. The asynchronous-reset flop stays free for the reset
# synchronizers, and the LVT HB delay cells for hold repair. An LVT delay
# cell costs 1.77 ps at SS for each ps at FF, an RVT one 1.95 ps, which
# counts in the fabric inputs' window of 263 ps at 1200 MHz.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG* XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R}
unset_dont_use {HB*_ASAP7_75t_L}

# Hold repair inserts LVT buffers and delay cells only. RVT buffers stay
# free for the clock tree and setup repair.
proc repair_hold {args} {
    set_dont_use {BUF*_ASAP7_75t_R}
    repair_timing -hold {*}$args
    unset_dont_use {BUF*_ASAP7_75t_R}
}

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
# Tiles stand in pairs of rows, each pair about its own spine. The outline
# (OUTLINE, wide by default) sets the rows, columns and the places of the
# top's own logic.
set site            asap7sc7p5t
set edge_margin     5.0
set tile_channel    8.0
set spine_height    24.0

# Rows keep this far from every tile, which leaves the tile pins' landing
# tracks on the spine free of cells.
set tile_halo       1.08

# Each spine station spreads over this much of the spine, centred on the
# channel between the two columns that it feeds.
set spine_station_width 30.0

# Cell site and row of the kit.
set site_width      0.054
set row_height      0.27

# Tiles go on this grid, common to the cell sites and the M5 tracks (0.048),
# so that mirrored and plain tiles see their pins on track.
set tile_grid_x     0.432

set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "wide"}]
source [file join [file dirname [info script]] outline_$outline.tcl]

# --------------------------------------------------------------------------
# Routing and pins
# --------------------------------------------------------------------------
set signal_layers   M2-M7
set clock_layers    M4-M7
set pin_layer_hor   M4
set pin_layer_ver   M5

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
set place_density   0.60

# --------------------------------------------------------------------------
# Decap
# --------------------------------------------------------------------------
# fF that hold the supply impedance at the core clock under 5% of VDD for
# the top's cell current (8.667 mW), counted by the decap cells alone:
# 53.09 pF, rounded up as the specification gives it
set decap_target    53100

# RVT cells and their fF at TT, 0.70 V, from scripts/decap_capacitance.py
set decap_cells     {DECAPx10_ASAP7_75t_R 3.956 DECAPx6_ASAP7_75t_R 2.374 DECAPx4_ASAP7_75t_R 1.582
                     DECAPx2_ASAP7_75t_R 0.791 DECAPx1_ASAP7_75t_R 0.396}
