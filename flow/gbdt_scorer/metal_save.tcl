# ==========================================================================
# metal_save.tcl  Scorer top metal fix, patched layout as a stage
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. eco.tcl]

read_def $::env(SPLICE_DEF)
set reports $::env(REPORTS_DIR)

# --------------------------------------------------------------------------
# Wiring and rules
# --------------------------------------------------------------------------
# Opens, dead ends and overlaps of wire fail the stage, and so does any
# rule violation or antenna.
source $::env(WIRING_CHECK)
drt::check_drc -output_file $reports/metal_drc.rpt
if {[file size $reports/metal_drc.rpt]} { error "metal_save: rule violations, see metal_drc.rpt" }
check_antennas -report_file $reports/metal_antenna.rpt
if {[file size $reports/metal_antenna.rpt]} { error "metal_save: antenna violations, see metal_antenna.rpt" }
check_placement -verbose
check_supply_pins

save_stage metal

# --------------------------------------------------------------------------
# Timing on extracted wires, both modes, with the release 1.1 constraints
# --------------------------------------------------------------------------
set ::clock_tree_built 1
source $platform/setRC.tcl
eco_load_modes $::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
eco_figures $reports/metal_timing.rpt
puts [exec cat $reports/metal_timing.rpt]

set fixed [get_pins {spare_03_oai21/Y spare_03_nand2_1/Y spare_03_nand2_2/Y spare_03_nor2_1/Y spare_03_inv_1/Y}]
set paths $reports/metal_paths.rpt
file delete $paths
foreach mode {func shift} {
    set_mode $mode
    foreach scene [get_scenes -modes $mode] {
        report_checks -scenes $scene -path_delay max -through $fixed -fields {slew capacitance} -digits 1 >> $paths
        report_checks -scenes $scene -path_delay min -through $fixed -digits 1 >> $paths
    }
}
