# ==========================================================================
# eco.tcl  Scorer top repair on the routed database
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. eco.tcl]
source [file join [file dirname [info script]] fabric.tcl]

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
set misses [eco_count $before {setup_wns hold_wns slew cap fanout}]
puts [exec cat $reports/eco_before.rpt]
set cells_before [eco_cells]

# The route stage steps down the fabric inputs' delay cells before its last
# detailed route, which can move them again, so the step-down is repeated
# on the routed wires.
set stepped [step_down_fabric_delays $extract_args]
puts "eco: $stepped delay cells stepped down on fabric inputs"

# A clean database is kept as it is, byte for byte.
if {$misses == 0 && $stepped == 0} {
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
if {[eco_count $before setup_wns] > 0} {
    repair_timing -setup -setup_margin 5 -skip_pin_swap
}
# Hold is repaired only where it is missed, since a margin here takes
# setup from the fabric inputs, and a delay cell goes before each register
# that hold repair leaves short.
if {[eco_count $before hold_wns] > 0} {
    repair_hold -hold_margin 0 -skip_pin_swap
    puts "eco: [pad_short_hold 25] delay cells before registers left short of hold"
}
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

set route_args {-bottom_routing_layer M2 -top_routing_layer M7 -verbose 1}
detailed_route -output_drc $reports/eco_drc.rpt {*}$route_args
check_antennas

# The repair's delay cells on the fabric inputs are stepped down again on
# the routed wires, and the changed nets routed once more.
if {[step_down_fabric_delays $extract_args] > 0} {
    detailed_route -output_drc $reports/eco_drc.rpt {*}$route_args
}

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
