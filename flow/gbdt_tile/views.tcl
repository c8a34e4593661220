# ==========================================================================
# views.tcl  Scoring tile abstract and timing view of one corner
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage place $::env(SDC_FILE)
estimate_parasitics -placement

set corner [lindex $corners 0]
set views  $::env(VIEWS_DIR)
file mkdir $views

write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib

# The abstract does not depend on the corner, so the SS session writes it.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
