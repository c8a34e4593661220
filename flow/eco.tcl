# ==========================================================================
# eco.tcl  Procedures of the routed ECO stage
# ==========================================================================

# --------------------------------------------------------------------------
# Modes and scenes
# --------------------------------------------------------------------------
# The corners of setup.tcl become the scenes of func. Shift gets a scene for
# each of them from the libraries whose file names carry that corner, and
# the macros' typical views.
proc eco_load_modes {func_sdc shift_sdc} {
    read_sdc -mode func $func_sdc
    set_propagated_clock [all_clocks]

    set_mode shift
    foreach corner [lmap scene [get_scenes -modes func] { get_name $scene }] {
        set files {}
        foreach library [get_libs *] {
            set file [get_property $library filename]
            if {[regexp -nocase {(?:^|_)(ss|tt|ff)(?:_|\.)} [file tail $file] -> tag]
                && [string tolower $tag] ne $corner} continue
            lappend files $file
        }
        define_scene shift_$corner -mode shift -liberty [lsort -unique $files]
    }
    read_sdc -mode shift $shift_sdc
    set_propagated_clock [all_clocks]
    set_mode func
}

# --------------------------------------------------------------------------
# Figures of every scene
# --------------------------------------------------------------------------
# Returns a dict of setup and hold WNS and TNS and of slew, capacitance and
# fanout violations for each scene, and writes them as a table.
proc eco_figures {file} {
    set figures {}
    set out [open $file w]
    puts $out [format "%-10s %10s %10s %10s %10s %6s %6s %6s" scene setup_wns setup_tns hold_wns hold_tns slew cap fanout]
    foreach scene [get_scenes *] {
        set name [get_name $scene]
        set row {}
        foreach {kind delay} {setup max hold min} {
            set worst ""
            foreach path [find_timing_paths -scenes $name -path_delay $delay -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            if {$worst eq ""} { error "eco: no $kind paths in scene $name" }
            set total 0.0
            foreach path [find_timing_paths -scenes $name -path_delay $delay -slack_max 0 \
                              -group_path_count 100000 -endpoint_path_count 1] {
                set total [expr {$total + [get_property $path slack]}]
            }
            dict set row ${kind}_wns $worst
            dict set row ${kind}_tns $total
        }
        set_scene $name
        dict set row slew   [sta::max_slew_violation_count]
        dict set row cap    [sta::max_capacitance_violation_count]
        dict set row fanout [sta::max_fanout_violation_count]
        dict set figures $name $row
        puts $out [format "%-10s %10.1f %10.1f %10.1f %10.1f %6d %6d %6d" $name \
            [dict get $row setup_wns] [dict get $row setup_tns] \
            [dict get $row hold_wns] [dict get $row hold_tns] \
            [dict get $row slew] [dict get $row cap] [dict get $row fanout]]
    }
    close $out
    set_mode func
    return $figures
}

# Counts the scenes that miss on each slack named, and the violations of
# each limit named.
proc eco_count {figures keys} {
    set misses 0
    dict for {scene row} $figures {
        foreach key $keys {
            set value [dict get $row $key]
            if {[string match *_wns $key]} {
                if {$value < 0} { incr misses }
            } else {
                incr misses $value
            }
        }
    }
    return $misses
}

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------
# Removes the plain fillers named and keeps the decap cells, which
# remove_fillers would take as well, since both are spacer cells. Returns
# the number removed.
proc eco_remove_fillers {masters} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

# --------------------------------------------------------------------------
# Changes
# --------------------------------------------------------------------------
proc eco_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master]} continue
        dict set cells [$inst getName] $master
    }
    return $cells
}

# Writes the cells added, removed and resized, and returns their counts.
proc eco_changes {before after file} {
    set out [open $file w]
    set counts {added 0 removed 0 resized 0}
    dict for {name master} $after {
        if {![dict exists $before $name]} {
            puts $out "added    $name $master"
            dict incr counts added
        } elseif {[dict get $before $name] ne $master} {
            puts $out "resized  $name [dict get $before $name] -> $master"
            dict incr counts resized
        }
    }
    dict for {name master} $before {
        if {![dict exists $after $name]} {
            puts $out "removed  $name $master"
            dict incr counts removed
        }
    }
    close $out
    return $counts
}

# Counts the scenes whose slack named lies under the limit given (ps).
proc eco_count_below {figures key limit} {
    set count 0
    dict for {scene row} $figures {
        if {[dict get $row $key] < $limit} { incr count }
    }
    return $count
}
