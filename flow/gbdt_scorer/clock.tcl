# ==========================================================================
# clock.tcl  Scorer top clock trees and timing repair
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage scan $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers

# --------------------------------------------------------------------------
# Fabric input registers
# --------------------------------------------------------------------------
# Every register that a fabric input reaches through logic takes the LVT
# cell of its function, whose setup time at SS is about 10 ps shorter than
# the RVT one's at the same hold time. The walk stops at registers.
set block [ord::get_db_block]
set nets {}
foreach bterm [$block getBTerms] {
    if {[string match {s_axis_t[vdul]*} [$bterm getName]] || [$bterm getName] eq "m_axis_tready"} {
        if {[$bterm getIoType] eq "INPUT"} { lappend nets [$bterm getNet] }
    }
}
set lvt_flops 0
set seen [dict create]
for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            set master [$inst getMaster]
            if {[$master isSequential]} {
                if {[regsub {_ASAP7_75t_R$} [$master getName] {_ASAP7_75t_L} lvt]} {
                    $inst swapMaster [[ord::get_db] findMaster $lvt]
                    incr lvt_flops
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
    }
    set nets $next
}
puts "clock: $lvt_flops fabric input registers made LVT"

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------
# The tiles are sinks whose timing views carry their own insertion delay,
# and the builder balances the top's flops against the tiles' internal
# registers, not against the tile pins. Clock wires are estimated on M5, as
# in the tile, and the slew aim of 75 ps at SS is the tile's. The tree is
# built of LVT buffers, a fifth faster than RVT at SS: the 5% derates act on
# the whole insertion delay of the registers behind the fabric ports and of
# the reference register of their budgets, and at 833 ps they left those
# ports a window of some 20 ps between setup at SS and hold at FF.
set_wire_rc -clock -layer M5
set_max_transition -clock_path 75 [get_clocks {clk pclk}]

clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 30
global_connect
detailed_placement

# --------------------------------------------------------------------------
# Constraints after the tree
# --------------------------------------------------------------------------
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_worst_slack -max > $reports/cts_before_repair.rpt
report_tns >> $reports/cts_before_repair.rpt
report_worst_slack -min >> $reports/cts_before_repair.rpt

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------
# Setup is repaired at SS with 10 ps in hand and hold with 15 ps, which
# covers the tile's own hold, a few ps worse in flat timing.
repair_design
repair_timing -setup -setup_margin 10 -skip_pin_swap
repair_hold -hold_margin 15

# The fabric inputs are timed from the flops' mean arrival, and the derates
# on some 540 ps of tree (SS) leave them a narrow window between setup and
# hold. Hold there is mended with 5 ps in hand at the cost of setup, which
# the last pass wins back.
repair_hold -hold_margin 5 -allow_setup_violations
repair_timing -setup -setup_margin 10 -skip_pin_swap

global_connect

detailed_placement
check_placement -verbose

save_stage cts

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -scenes ss -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $reports/cts_setup_ss.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 > $reports/cts_hold_ff.rpt
report_clock_skew -include_internal_latency > $reports/cts_skew.rpt
report_clock_skew -hold -include_internal_latency >> $reports/cts_skew.rpt
report_clock_latency -include_internal_latency >> $reports/cts_skew.rpt

report_worst_slack -max > $reports/cts_summary.rpt
report_tns >> $reports/cts_summary.rpt
report_worst_slack -min >> $reports/cts_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/cts_summary.rpt
report_design_area >> $reports/cts_summary.rpt

# Tile internal arrival
# The tile's view gives its insertion delay as a table over the clock pin's
# slew. Each tile's pin arrival plus that delay is set against the mean
# arrival at the top's own clk flops, at both corners.
proc view_insertion {view kind slew} {
    set text [read [set channel [open $view]]]
    close $channel
    set at [string first "pin(\"clk\")" $text]
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $at]
    regexp -start $at {cell_rise\(template_\d+\) \{\s*values\("([^"]+)"} $text -> values
    set index {0 5 10 20 40 80 160 316.258}
    set values [split $values ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set low  [lindex $index [expr {$i - 1}]]
    set high [lindex $index $i]
    set share [expr {($slew - $low) / ($high - $low)}]
    expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}
}

proc pin_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin]}
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    list $early $late
}

set channel [open $reports/cts_arrival.rpt w]
puts $channel [format "%-10s %-6s %10s %10s %10s %10s" tile corner "pin early" "pin late" internal "vs flops"]
foreach {scene view} [list ss $::env(TILE_LIB_SS) ff $::env(TILE_LIB_FF)] {
    set flops [mean_clock_arrival clk $scene]
    set internal {}
    for {set tile 0} {$tile < 8} {incr tile} {
        lassign [pin_arrival u_tile_$tile/clk $scene] early late
        set slew [get_property [get_pins u_tile_$tile/clk] slew_max_rise]
        set arrival [expr {$late + [view_insertion $view max $slew]}]
        lappend internal $arrival
        puts $channel [format "%-10s %-6s %10.1f %10.1f %10.1f %10.1f" u_tile_$tile $scene $early $late $arrival [expr {$arrival - $flops}]]
    }
    puts $channel [format "%-6s mean of top clk flops %.1f ps, tile internal arrival spread %.1f ps" $scene $flops \
        [expr {[tcl::mathfunc::max {*}$internal] - [tcl::mathfunc::min {*}$internal]}]]
}
close $channel

# Fabric port slack
set fabric_inputs  [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast m_axis_tready}]
set fabric_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tlast}]
set channel [open $reports/cts_ports.rpt w]
foreach {label scene delay option ports} [list \
        "fabric inputs setup"  ss max -from $fabric_inputs  "fabric outputs setup" ss max -to $fabric_outputs \
        "fabric inputs hold"   ss min -from $fabric_inputs  "fabric outputs hold"  ss min -to $fabric_outputs \
        "fabric inputs hold"   ff min -from $fabric_inputs  "fabric outputs hold"  ff min -to $fabric_outputs] {
    set paths [find_timing_paths -scenes $scene -path_delay $delay $option $ports -group_path_count 1]
    puts $channel [format "%-22s %-3s %8.1f ps" $label $scene [get_property [lindex $paths 0] slack]]
}
close $channel
