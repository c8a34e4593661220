# ==========================================================================
# place.tcl  Scoring tile repair and detailed placement
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage global_place $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_touch [get_nets scan_si_tie]

# --------------------------------------------------------------------------
# SRAM clock gates
# --------------------------------------------------------------------------
# Each gate goes beside its macro's clock pin, outside the macro on the
# pin's side, so that the gated net is a stub. Legalization takes it to the
# nearest free site, and it is locked there for the rest of the flow.
set sram_gates [sram_clock_gates]
foreach {gate iterm} $sram_gates {
    lassign [$iterm getAvgXY] found x y
    set macro_box [[$iterm getInst] getBBox]
    if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set x [expr {$x - [[$gate getMaster] getWidth]}]
    }
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
    $gate setPlacementStatus PLACED
}

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------
# The lattice keeps every row within 32 um of a group, which leaves 8 um of
# the 40 um rule for legalization and the cells still to come. Repair, the
# tree and hold buffers add about a fifth to the cells placed now, so 1.25%
# of them keeps the spares above 1% at the end.
set spare_reach 32.0
set spare_share 0.0125

# Late fixes are likeliest in the miss queues, the bank arbiters, the walk
# lanes' control and the port registers, listed in the order that they take
# further groups.
set spare_units {
    {^u_lane_a\.u_miss_queue\.}
    {^u_lane_b\.u_miss_queue\.}
    {^g_bank\[\d\]\.u_arbiter\.}
    {^u_leaf_arbiter\.}
    {^u_lane_a\.(tree_state|tree_level|pending|round_robin|document_present|s\d_valid)}
    {^u_lane_b\.(tree_state|tree_level|pending|round_robin|document_present|s\d_valid)}
    {^u_feature_input\.port_}
    {^u_load_port\.(port_|load_rdata)}
    {^u_score_output\.}
}
insert_spare_groups $spare_reach $spare_share $spare_units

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
foreach {gate iterm} $sram_gates {
    $gate setPlacementStatus LOCKED
    lassign [$iterm getAvgXY] found x y
    set box [$gate getBBox]
    set gap [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
    puts [format "place: %s beside %s/%s, %.1f um" [$gate getName] [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [expr {$gap / 1000.0}]]
}
check_placement -verbose
report_spare_groups $::env(REPORTS_DIR)/place_spares.rpt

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
