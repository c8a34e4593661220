# ==========================================================================
# metal_route.tcl  Scorer top metal fix, routing of the changed nets
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. metal.tcl]

read_def $::env(CUT_DEF)

set changed {}
set log [open $::env(FIX_LOG)]
foreach line [split [read $log] \n] {
    if {[lindex $line 0] eq "net"} { lappend changed [lindex $line 1] }
}
close $log

# Every other net is held as fixed shapes, so the router sees only the fix.
set held [fix_hold_nets $changed]
puts "metal_route: $held nets held, [llength $changed] changed"

# Kept wiring of the changed nets is fixed too, and taps join the new pins.
source $::env(TAPS)

# New wire stays on M2 to M4 and the pins on M1, below the held masks.
set_routing_layers -signal M2-M4

global_route -verbose
detailed_route -verbose 1 -output_drc $::env(REPORTS_DIR)/metal_route_drc.rpt

write_def $::env(RESULTS_DIR)/metal_route.def
