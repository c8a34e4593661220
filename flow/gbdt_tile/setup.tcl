# ==========================================================================
# setup.tcl  Scoring tile libraries and layout settings
# ==========================================================================

source [file join [file dirname [info script]] .. lib.tcl]

set_thread_count $::env(NUM_CORES)

set platform $::env(PLATFORM_DIR)
set design   gbdt_tile

# --------------------------------------------------------------------------
# Cells and macros
# --------------------------------------------------------------------------
set flavours {L R}
set macros   {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------
# Setup at SS (0.63 V, 100 C), hold at FF as well. A step that writes the
# timing view of one corner loads that corner alone. The macros have a
# typical view only, which serves every corner under the SDC's derate.
set corners {ss ff}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
    set tag [string toupper $corner]
    foreach flavour $flavours {
        foreach {group release suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
            read_liberty -corner $corner \
                $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_$release.lib$suffix
        }
    }
    foreach macro $macros {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# Same cells barred as in synthesis. The HB delay cells stay barred here,
# since placement would take them as buffers on late paths; hold repair
# frees them. The kit's FF view of the RVT XOR2 and XNOR2 lacks arcs of
# their SS view, so they are barred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*
              XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R}

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
# 115 x 109 um holds the macros (2,575 um2) and the placed scan netlist of
# the first synthesis (about 3,800 um2) at 53%.
set die_width       115.0
set die_height      109.0
set core_margin     1.08
set site            asap7sc7p5t
set target_util     0.53
set util_tolerance  0.03

# Rows are cut this far around every macro.
set macro_halo      2.0

# Macro pins are on M4, so a macro's origin goes on the M4 track pitch.
set macro_grid_y    0.048

# Width of the pin channel shared by a mirrored pair of node banks.
set pair_channel    14.04

# --------------------------------------------------------------------------
# Routing and pins
# --------------------------------------------------------------------------
set signal_layers   M2-M6
set clock_layers    M4-M6
set pin_layer_hor   M4
set pin_layer_ver   M5

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
set place_density   0.65

# --------------------------------------------------------------------------
# Decap
# --------------------------------------------------------------------------
# fF that hold the supply impedance at the core clock under 5% of VDD for
# the tile's cell current (3.309 mW), counted by the decap cells alone:
# 20.27 pF, rounded up as the specification gives it
set decap_target    20300

# RVT cells and their fF at TT, 0.70 V, from scripts/decap_capacitance.py
set decap_cells     {DECAPx10_ASAP7_75t_R 3.956 DECAPx6_ASAP7_75t_R 2.374 DECAPx4_ASAP7_75t_R 1.582
                     DECAPx2_ASAP7_75t_R 0.791 DECAPx1_ASAP7_75t_R 0.396}

# --------------------------------------------------------------------------
# SRAM clock gates
# --------------------------------------------------------------------------
# Every SRAM clock pin is driven by a clock gate of its own. Returns the
# pairs of gate instance and macro clock pin, and stops on a pin that is
# driven otherwise.
set sram_clock_pins 9

proc sram_clock_gates {} {
    global macros sram_clock_pins
    set pairs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $macros} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
            set net [$iterm getNet]
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
                error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
            }
            lappend pairs [$driver getInst] $iterm
        }
    }
    if {[llength $pairs] != 2 * $sram_clock_pins} {
        error "found [expr {[llength $pairs] / 2}] SRAM clock pins, expected $sram_clock_pins"
    }
    return $pairs
}
