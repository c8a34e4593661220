# ==========================================================================
# place.tcl  Scoring tile repair and detailed placement
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage global_place $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_touch [get_nets scan_si_tie]

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs  -buffer_cell BUFx2_ASAP7_75t_R
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_R
repair_design
global_connect

# --------------------------------------------------------------------------
# Legalize
# --------------------------------------------------------------------------
detailed_placement
check_placement -verbose

save_stage place

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_checks -scenes ss -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $reports/place_setup_ss.rpt
report_checks -scenes ss -path_delay max -group_path_count 200 -format end > $reports/place_endpoints_ss.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 > $reports/place_hold_ff.rpt
report_worst_slack -max > $reports/place_summary.rpt
report_tns >> $reports/place_summary.rpt
report_worst_slack -min >> $reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt
