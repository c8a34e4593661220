# ==========================================================================
# finish.tcl  Scorer top final database, netlist and reports
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. decap.tcl]

set ::clock_tree_built 1
load_stage eco $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Final database
# --------------------------------------------------------------------------
# Written before extraction, which drops the router's patches. The netlist
# leaves out the physical cells, none of which has a timing view.
check_supply_pins
save_stage final
set physical_cells [concat {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                            FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} [dict keys $decap_cells]]
write_verilog -remove_cells $physical_cells $::env(RESULTS_DIR)/final.v
decap_report $::env(REPORTS_DIR)/final_decap.rpt $decap_cells $decap_target

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------
# Each top chain is traced back from its scan_out through the routed
# netlist. The scan flop has QN only, and repair may have put inverters on
# a chain, so the file gives for each flop the parity of the inversions
# between scan_in and its SI pin, which a shift simulation needs.
set block [ord::get_db_block]
foreach chain {8 9} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set inversions 0
    while {$net ne $head} {
        set inst   [[$net getFirstOutput] getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend flops [list [$inst getName] $inversions]
            incr inversions
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(INV|BUF|HB)} $master]} {
            if {[string match INV* $master]} { incr inversions }
            set net [[$inst findITerm A] getNet]
        } else {
            error "finish: $master [$inst getName] on scan chain $chain"
        }
    }

    # Counts so far run from scan_out; the file counts from scan_in.
    set chain_file [open $::env(RESULTS_DIR)/scan_chain_$chain.txt w]
    puts $chain_file "# position  parity_at_SI  flop"
    set position 0
    foreach entry [lreverse $flops] {
        lassign $entry name from_out
        puts $chain_file [format "%-9d %-13d %s" $position [expr {($inversions - $from_out - 1) % 2}] $name]
        incr position
    }
    puts $chain_file "# scan_out parity [expr {$inversions % 2}]"
    close $chain_file
    puts "finish: chain $chain has $position flops, $inversions inversions from scan_in to scan_out"
}

# --------------------------------------------------------------------------
# Reports on extracted wires
# --------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set reports $::env(REPORTS_DIR)
report_checks -scenes ss -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $reports/final_setup_ss.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 > $reports/final_hold_ff.rpt
report_clock_skew -include_internal_latency > $reports/final_skew.rpt
report_clock_skew -hold -include_internal_latency >> $reports/final_skew.rpt
report_clock_latency -include_internal_latency >> $reports/final_skew.rpt

report_worst_slack -max > $reports/final_summary.rpt
report_tns >> $reports/final_summary.rpt
report_worst_slack -min >> $reports/final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final_summary.rpt
report_design_area >> $reports/final_summary.rpt

# Fabric port slack
set fabric_inputs  [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast m_axis_tready}]
set fabric_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tlast}]
foreach scene {ss ff} {
    foreach {label delay option ports} [list \
            "inputs setup"  max -from $fabric_inputs  "outputs setup" max -to $fabric_outputs \
            "inputs hold"   min -from $fabric_inputs  "outputs hold"  min -to $fabric_outputs] {
        set paths [find_timing_paths -scenes $scene -path_delay $delay $option $ports -group_path_count 1]
        puts [format "finish: fabric %-14s %-3s %8.1f ps" $label $scene [get_property [lindex $paths 0] slack]]
    }
}
