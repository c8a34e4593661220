# ==========================================================================
# clock.tcl  Scoring tile clock tree and timing repair
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage scan $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# SRAM clock gates
# --------------------------------------------------------------------------
# The tree builder would put the SRAMs' clock gates on a tree of their own,
# clocked well before the flops. The gates leave the clock net here and go
# onto the leaf net of the nearest ungated flop once the tree stands.
set clock_net [[$block findBTerm clk] getNet]
set sram_gates [sram_clock_gates]
set gate_pins {}
foreach {gate iterm} $sram_gates {
    set pin [$gate findITerm CLK]
    if {[$pin getNet] ne $clock_net} {
        error "[$gate getName]/CLK is not on the clock net"
    }
    lappend gate_pins $pin
    [$iterm getNet] setSigType CLOCK
}
set ungated_flops {}
foreach iterm [$clock_net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend ungated_flops [$iterm getInst]
    }
}
foreach pin $gate_pins { $pin disconnect }
puts "clock: [llength $gate_pins] SRAM clock gates held off the tree, [llength $ungated_flops] ungated flops"

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------
# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's default, which is about three times as resistive. The slew aim
# of 75 ps at SS keeps the clock pins under 60 ps at TT. Since release 1.3
# about 760 flops stay on the ungated tree, beside 32 gates; leaf clusters
# of up to 24 sinks within 40 um gave 59 ps of setup and 12 ps of hold at
# sign-off, where clusters of 16 within 30 um left 0.1 ps of shift hold at
# FF. Unbounded, the builder spends skew on timing: on the first layouts at
# 833 ps the tile's registers spread over 52 ps flat at SS, against the 50
# ps allowed, so the tree is held to 35 ps, which leaves room for routing.
set_wire_rc -clock -layer M5
set_max_transition -clock_path 75 [get_clocks clk]

clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -sink_clustering_enable \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 \
    -balance_levels \
    -repair_clock_nets \
    -max_skew 35

# --------------------------------------------------------------------------
# SRAMs on the register tree
# --------------------------------------------------------------------------
# Each SRAM clock gate, beside its macro's pin, is driven by a buffer of its
# own beside it, which first hangs on the net that feeds the leaf buffer of
# the nearest ungated flop, so no leaf net carries a long wire. The buffer
# keeps that net's load what it was before the gates: a gate's clock pin has
# four times a BUFx4's input capacitance, and three of them on one branch
# made its flops 40 ps late, which took the skew in the tile to 53 ps. A
# register file's two clock pins lie far apart on its edge, so their gates
# are not shared.
proc distance {x y inst} {
    set box [$inst getBBox]
    expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}
}

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set index 0
foreach pin $gate_pins {
    set gate [$pin getInst]
    set box  [$gate getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 1e12
    foreach flop $ungated_flops {
        set gap [distance $x $y $flop]
        if {$gap < $best} {
            set best $gap
            set nearest $flop
        }
    }
    set leaf_driver [[[[$nearest findITerm CLK] getNet] getFirstOutput] getInst]
    set branch [[$leaf_driver findITerm A] getNet]

    set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
    set net    [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s on %s through %s, beside %s, nearest flop %.1f um" [$gate getName] [$branch getName] \
        [$buffer getName] [$leaf_driver getName] [expr {$best / 1000.0}]]
    incr index
}
global_connect
detailed_placement

# --------------------------------------------------------------------------
# SRAM clock arrival
# --------------------------------------------------------------------------
# Buffer, gate and macro pin take about 125 ps at SS, some 70 ps more than
# a leaf buffer, so on the leaf branch the SRAM pins were the tile's latest
# sinks. The timing view gives the latest sink as the tile's insertion
# delay, and the top balanced its own flops against that, 77 ps after the
# tile's mean flop arrival. Each buffer therefore moves up the tree to the
# net whose arrival brings its macro pin closest to the mean arrival of the
# tile's flops. Port budgets count from that mean too, once the tree is
# built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc rise_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

proc flop_mean_arrival {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_memory] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    expr {$total / $count}
}

proc gated_clock_pins {gate} {
    set pins {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}

set flop_mean [flop_mean_arrival]
set moves {}
foreach {gate iterm} $sram_gates {
    set buffer [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
    set input  [$buffer findITerm A]
    set pins   [gated_clock_pins $gate]
    set chain  [expr {[rise_arrival [lindex $pins 0]] - [rise_arrival [$buffer getName]/A]}]
    set target [expr {$flop_mean - $chain}]

    set net [$input getNet]
    set best $net
    set best_gap [expr {abs([rise_arrival [$buffer getName]/A] - $target)}]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set tree_buffer [$driver getInst]
        if {![string match BUF* [[$tree_buffer getMaster] getName]]} break
        set net [[$tree_buffer findITerm A] getNet]
        set arrival [rise_arrival [$tree_buffer getName]/A]
        if {abs($arrival - $target) < $best_gap} {
            set best $net
            set best_gap [expr {abs($arrival - $target)}]
        }
    }
    if {$best ne [$input getNet]} {
        $input disconnect
        $input connect $best
    }
    lappend moves $buffer $pins $chain $target $best
}

estimate_parasitics -placement
set channel [open $::env(REPORTS_DIR)/cts_sram_clocks.rpt w]
puts $channel [format "mean flop arrival %.1f ps (SS, placement estimate)" $flop_mean]
puts $channel [format "%-16s %-22s %10s %10s %10s" buffer net chain target "pin arrival"]
foreach {buffer pins chain target net} $moves {
    foreach pin $pins {
        puts $channel [format "%-16s %-22s %10.1f %10.1f %10.1f  %s" [$buffer getName] [$net getName] $chain $target [rise_arrival $pin] $pin]
    }
}
close $channel


# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------
# Hold is repaired with 15 ps in hand at FF, and may use the HB delay cells.
repair_design
repair_timing -setup -setup_margin 10
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 15
global_connect

detailed_placement
check_placement -verbose

save_stage cts

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_checks -scenes ss -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $reports/cts_setup_ss.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 > $reports/cts_hold_ff.rpt
report_clock_skew > $reports/cts_skew.rpt
report_clock_skew -hold >> $reports/cts_skew.rpt

report_worst_slack -max > $reports/cts_summary.rpt
report_tns >> $reports/cts_summary.rpt
report_worst_slack -min >> $reports/cts_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/cts_summary.rpt
report_design_area >> $reports/cts_summary.rpt
