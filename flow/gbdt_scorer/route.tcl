# ==========================================================================
# route.tcl  Scorer top global and detailed routing and fill
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. decap.tcl]
source [file join [file dirname [info script]] fabric.tcl]

# Port budgets count from the built tree from here on.
set ::clock_tree_built 1
load_stage cts $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $::env(REPORTS_DIR)

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# --------------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max > $reports/groute_summary.rpt
report_worst_slack -min >> $reports/groute_summary.rpt

# No repair_design here: on global routes it buffers some 5,000 nets that
# run into or over the tiles against coupling that no limit asks for, and
# that cost 190 ps of setup. The fabric inputs keep the hold they got after
# the tree, and the routed repair below judges them on extracted wires.
global_route -start_incremental
repair_hold -hold_margin 0
repair_timing -setup -setup_margin 10 -skip_pin_swap

detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_incremental.rpt

estimate_parasitics -global_routing
report_worst_slack -max >> $reports/groute_summary.rpt
report_tns >> $reports/groute_summary.rpt
report_worst_slack -min >> $reports/groute_summary.rpt

# --------------------------------------------------------------------------
# Decap
# --------------------------------------------------------------------------
# Decap goes in ahead of detailed routing, which then sees its M1 shapes.
# The IR map of VDD steers the cells to where the drop is highest.
# The kit gives M8 and M9 no resistance, which the IR analysis refuses, so
# they take M7's sheet resistance at their 0.04 um minimum width.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
analyze_power_grid -net VDD
# Insertion stops short of its target by less than its smallest cell, so
# that cell is added to the target.
set smallest_decap [tcl::mathfunc::min {*}[dict values $decap_cells]]
insert_decap -target_cap [expr {$decap_target + $smallest_decap}] -cells $decap_cells
global_connect

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------
# Signals stop at M7, since M8 and M9 carry the supply alone. The technology
# LEF holds no antenna rules for ASAP7, so check_antennas has nothing to find.
set route_args {-bottom_routing_layer M2 -top_routing_layer M7 -verbose 1}
detailed_route -output_drc $reports/route_drc.rpt {*}$route_args
check_antennas

# --------------------------------------------------------------------------
# Repair on extracted wires
# --------------------------------------------------------------------------
# Setup and hold are repaired on extracted wires, and the changed nets are
# routed again.
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]
extract_parasitics -for_timing {*}$extract_args
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_pin_swap
repair_hold -hold_margin 5 -skip_pin_swap
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_routed.rpt
detailed_route -output_drc $reports/route_drc.rpt {*}$route_args

# Hold repair leaves some fabric inputs with 15 to 20 ps of hold in hand
# and next to no setup, because its delay cells come in coarse steps. Their
# delay cells are stepped down (fabric.tcl) and the changed nets are routed
# again.
step_down_fabric_delays $extract_args

detailed_route -output_drc $reports/route_drc.rpt {*}$route_args

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------
# Plain fillers take the gaps that the decap cells leave. No decap is added
# here, since cells placed after routing can break the spacing to wires
# already on M1.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
decap_report $reports/route_decap.rpt $decap_cells $decap_target

save_stage route

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
extract_parasitics -for_timing {*}$extract_args
report_worst_slack -max > $reports/route_summary.rpt
report_tns >> $reports/route_summary.rpt
report_worst_slack -min >> $reports/route_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/route_summary.rpt
report_design_area >> $reports/route_summary.rpt
