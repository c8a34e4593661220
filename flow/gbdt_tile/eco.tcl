# ==========================================================================
# eco.tcl  Scoring tile repair on the routed database
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. eco.tcl]

set ::clock_tree_built 1
read_db $::env(RESULTS_DIR)/route.odb
source $platform/setRC.tcl
eco_load_modes $::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $::env(REPORTS_DIR)
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]

# --------------------------------------------------------------------------
# Timing before
# --------------------------------------------------------------------------
extract_parasitics -for_timing {*}$extract_args
set before [eco_figures $reports/eco_before.rpt]

# The top times the tile's own paths again through the tile's view, with a
# further derate on the tile, which took about 15 ps from them: a tile with
# 12.2 ps of setup failed the top's minimum period at SS by 2.4 ps (run R8).
# Setup under this target in any scene is repaired too.
set setup_target 25
set misses [expr {[eco_count $before {hold_wns slew cap fanout}] + [eco_count_below $before setup_wns $setup_target]}]
puts [exec cat $reports/eco_before.rpt]

# A clean database is kept as it is, byte for byte.
if {$misses == 0} {
    puts "eco: nothing to repair in any mode or corner; the routed database is kept"
    file copy -force $::env(RESULTS_DIR)/route.odb $::env(RESULTS_DIR)/eco.odb
    file copy -force $::env(RESULTS_DIR)/route.def $::env(RESULTS_DIR)/eco.def
    foreach copy {eco.odb eco.def} {
        file mtime $::env(RESULTS_DIR)/$copy [clock seconds]
    }
    file copy -force $reports/eco_before.rpt $reports/eco_after.rpt
    set out [open $reports/eco_changes.rpt w]
    puts $out "no change"
    close $out
    exit
}
puts "eco: $misses misses to repair"
set cells_before [eco_cells]

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
# Each repair runs only for the kind of miss that is left. The decap cells
# stay, and the legalizer may shift them to make room.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
puts "eco: [eco_remove_fillers $fill_cells] fillers removed"
global_route -start_incremental
if {[eco_count $before {slew cap fanout}] > 0} {
    repair_design
}
if {[eco_count_below $before setup_wns $setup_target] > 0} {
    repair_timing -setup -setup_margin [expr {$setup_target + 5}]
}
if {[eco_count $before hold_wns] > 0} {
    repair_timing -hold -hold_margin 5
}
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

detailed_route -output_drc $reports/eco_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
check_antennas

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage eco

# --------------------------------------------------------------------------
# Timing after
# --------------------------------------------------------------------------
set counts [eco_changes $cells_before [eco_cells] $reports/eco_changes.rpt]
puts "eco: cells [dict get $counts added] added, [dict get $counts removed] removed, [dict get $counts resized] resized"

extract_parasitics -for_timing {*}$extract_args
eco_figures $reports/eco_after.rpt
puts [exec cat $reports/eco_after.rpt]
