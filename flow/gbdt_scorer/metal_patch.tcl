# ==========================================================================
# metal_patch.tcl  Scorer top metal fix, netlist edits on the start
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. metal.tcl]

read_def $::env(START_DEF)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

source $::env(FIX_SCRIPT)

if {[llength [$block getInsts]] != $cells_before} {
    error "metal_patch: the fix changed the cell count"
}
puts "metal_patch: [llength $::fix_changed_nets] nets changed, [llength $::fix_cut_pins] pin shapes to cut"

set results $::env(RESULTS_DIR)
write_def $results/metal_patch.def
fix_write_log $results/metal_patch.log
