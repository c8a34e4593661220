# ==========================================================================
# fabric.tcl  Delay cell step-down on the fabric inputs
# ==========================================================================

# On fabric input paths with under 10 ps of setup at SS, the largest delay
# cell on the path is stepped down one size or taken out, which setup repair
# never does, until setup has 10 ps or hold would keep less than about 4.
# An LVT delay cell's step is about 6 ps at FF, and the smallest one or a
# buffer about 12.5 ps.
# Returns the number of cells changed.
proc step_down_fabric_delays {extract_args} {
    set fabric_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast m_axis_tready}]
    set block [ord::get_db_block]
    set total 0
    for {set round 0} {$round < 4} {incr round} {
        extract_parasitics -for_timing {*}$extract_args
        set stepped 0
        foreach path [find_timing_paths -scenes ss -path_delay max -from $fabric_inputs \
                          -slack_max 10 -group_path_count 1000 -endpoint_path_count 1] {
            set endpoint [get_property $path endpoint]
            set hold [get_property [lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack]
            if {$hold < 10} continue

            # The largest delay cell or buffer anywhere on the path, that
            # drives this path alone, so no other endpoint loses hold
            set largest ""
            set largest_size 0
            foreach point [get_property $path points] {
                set pin_name [get_full_name [get_property $point pin]]
                if {![regsub {/[^/]+$} $pin_name {} inst_name]} continue
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL" || [string match port_buffer_* $inst_name]} continue
                set output [$inst findITerm Y]
                if {$output eq "NULL" || [get_full_name [get_property $point pin]] ne "$inst_name/Y"} continue
                if {[llength [[$output getNet] getITerms]] != 2} continue
                set held 0
                foreach iterm [[$output getNet] getITerms] {
                    if {[[$iterm getInst] isDoNotTouch]} { set held 1 }
                }
                if {$held} continue
                set master [[$inst getMaster] getName]
                set size 0
                set flavour ""
                regexp {^HB([1-4])xp67_ASAP7_75t_(L|R)$} $master -> size flavour
                if {$size == 0 && [string match BUF* $master]} { set size 1 }
                if {$size > $largest_size} {
                    set largest $inst
                    set largest_size $size
                    set largest_flavour $flavour
                }
            }
            if {$largest eq ""} continue

            # A buffer or the smallest delay cell goes altogether where hold
            # keeps enough, and its loads move to its input net.
            if {$largest_size > 1} {
                $largest swapMaster [[ord::get_db] findMaster HB[expr {$largest_size - 1}]xp67_ASAP7_75t_$largest_flavour]
            } elseif {$hold >= 17} {
                set input  [[$largest findITerm A] getNet]
                set output [[$largest findITerm Y] getNet]
                foreach iterm [$output getITerms] {
                    if {[$iterm getInst] ne $largest} { $iterm disconnect; $iterm connect $input }
                }
                odb::dbInst_destroy $largest
                odb::dbNet_destroy $output
            } else {
                continue
            }
            incr stepped
        }
        puts "fabric: round $round stepped down $stepped delay cells on fabric inputs"
        incr total $stepped
        if {$stepped == 0} break
    }
    return $total
}

# Hold repair can leave a register a few ps short of hold at FF (RSZ-0064),
# as it did a fabric input register, where its setup has room. Each such
# register gets the smallest LVT delay cell in front of its data pin,
# placed beside it. Returns the number of cells inserted.
proc pad_short_hold {setup_room} {
    set block [ord::get_db_block]
    set inserted 0
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
        set endpoint [get_property $path endpoint]
        set name [get_full_name $endpoint]
        set setup [get_property [lindex [find_timing_paths -scenes ss -path_delay max -to $endpoint] 0] slack]
        if {$setup < $setup_room} {
            puts "fabric: $name keeps [format %.1f [get_property $path slack]] ps of hold, with [format %.1f $setup] ps of setup"
            continue
        }
        regsub {/[^/]+$} $name {} inst_name
        set box [[$block findInst $inst_name] getBBox]
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $endpoint \
            -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
            -buffer_name fabric_hold -net_name fabric_hold_net
        puts "fabric: delay cell before $name, [format %.1f [get_property $path slack]] ps of hold, [format %.1f $setup] ps of setup"
        incr inserted
    }
    return $inserted
}
