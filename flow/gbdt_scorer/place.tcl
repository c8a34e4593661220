# ==========================================================================
# place.tcl  Scorer top repair and detailed placement
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage global_place $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_touch [get_nets scan_si_tie]

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
# The regions have set where the stations stand. They are lifted now, so
# that repair buffers and legalization can use the spine beside them.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

estimate_parasitics -placement
repair_design

# Logic and pin order stay as synthesized, which keeps the netlist's
# equivalence proof short; the top's paths have the margin for it.
repair_timing -setup -skip_pin_swap

# --------------------------------------------------------------------------
# Legalize
# --------------------------------------------------------------------------
detailed_placement
check_placement -verbose

# Repair cells join the supply nets by the floorplan's connection rules.
global_connect

save_stage place

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_checks -scenes ss -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $reports/place_setup_ss.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 > $reports/place_hold_ff.rpt
report_worst_slack -max > $reports/place_summary.rpt
report_tns >> $reports/place_summary.rpt
report_worst_slack -min >> $reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt

# Each station hop of the broadcast and return paths must fit one period.
source [file join [file dirname [info script]] stations.tcl]
report_station_hops $reports/place_stations.rpt
