# ==========================================================================
# stations.tcl  Broadcast and return stations found by data flow
# ==========================================================================

# Flops of the top, not the tiles or the ports
proc is_register {cell} {
    set name [get_full_name $cell]
    if {$name eq ""} { return 0 }
    set inst [[ord::get_db_block] findInst $name]
    return [expr {![[$inst getMaster] isBlock] && [regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]}]
}

# Registers that feed the targets and feed nothing else.
proc upstream_stage {targets} {
    set target_names [lmap cell $targets { get_full_name $cell }]
    set stage {}
    foreach cell [get_fanin -to [get_pins -of_objects $targets -filter "direction == input"] -startpoints_only -only_cells] {
        if {![is_register $cell]} continue
        set foreign 0
        foreach load [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -only_cells] {
            if {[get_full_name $load] ni $target_names} { incr foreign }
        }
        if {$foreign == 0} { lappend stage $cell }
    }
    return $stage
}

# Registers that the sources' outputs reach first.
proc downstream_stage {sources} {
    set stage {}
    foreach cell [get_fanout -from [get_pins -of_objects $sources -filter "direction == output"] -endpoints_only -only_cells] {
        if {[is_register $cell]} { lappend stage $cell }
    }
    return $stage
}

# Stages of the broadcast and return paths, as lists of registers. Column c
# feeds u_tile_c and u_tile_c+4, spine station s feeds columns 2s and 2s+1.
proc station_stages {} {
    set stages [dict create]
    set spine_targets {{} {}}
    for {set column 0} {$column < 4} {incr column} {
        set tiles_here [get_cells [list u_tile_$column u_tile_[expr {$column + 4}]]]
        dict set stages tiles_$column $tiles_here
        dict set stages column_$column [upstream_stage $tiles_here]
        dict set stages return_$column [downstream_stage $tiles_here]
        lset spine_targets [expr {$column / 2}] \
            [concat [lindex $spine_targets [expr {$column / 2}]] [dict get $stages column_$column]]
    }
    set root_targets {}
    for {set spine 0} {$spine < 2} {incr spine} {
        dict set stages spine_$spine [upstream_stage [lindex $spine_targets $spine]]
        set root_targets [concat $root_targets [dict get $stages spine_$spine]]
    }
    dict set stages root [upstream_stage $root_targets]
    return $stages
}

# Pin centre in microns
proc pin_location {pin} {
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
    }
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The longest distance from a register of one stage to a pin that it feeds
# in the next, and the worst setup slack of that hop.
proc hop_figures {sources sinks} {
    set source_names [lmap cell $sources { get_full_name $cell }]
    set longest 0.0
    foreach pin $sinks {
        lassign [pin_location $pin] sink_x sink_y
        foreach start [get_fanin -to $pin -startpoints_only -only_cells] {
            if {[get_full_name $start] ni $source_names} continue
            set output [lindex [get_pins -of_objects $start -filter "direction == output"] 0]
            lassign [pin_location $output] start_x start_y
            set longest [expr {max($longest, abs($sink_x - $start_x) + abs($sink_y - $start_y))}]
        }
    }
    set ends [find_timing_paths -from $sources -to $sinks -path_delay max -group_path_count 1]
    set slack [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
    return [list $longest $slack]
}

# One line a hop, from the root out to the tiles and back to the collection
proc report_station_hops {file} {
    set stages [station_stages]
    set channel [open $file w]
    puts $channel [format "%-22s %6s %12s %12s" hop sinks "longest um" "slack ps"]
    set hops {}
    for {set spine 0} {$spine < 2} {incr spine} {
        lappend hops root spine_$spine
    }
    for {set column 0} {$column < 4} {incr column} {
        lappend hops spine_[expr {$column / 2}] column_$column
    }
    for {set column 0} {$column < 4} {incr column} {
        lappend hops column_$column tiles_$column tiles_$column return_$column
        dict set stages collect_$column [downstream_stage [dict get $stages return_$column]]
        lappend hops return_$column collect_$column
    }
    foreach {from to} $hops {
        set sources [dict get $stages $from]
        if {[string match tiles_* $to]} {
            set sinks [get_pins -of_objects [dict get $stages $to] -filter "direction == input && name != clk && name != scan_en && name != scan_in"]
        } else {
            set sinks [get_pins -of_objects [dict get $stages $to] -filter "name == D"]
        }
        lassign [hop_figures $sources $sinks] longest slack
        puts $channel [format "%-22s %6d %12.1f %12s" "$from -> $to" [llength $sinks] $longest $slack]
    }
    close $channel
}
