# ==========================================================================
# lib.tcl  Shared procedures of the layout flow
# ==========================================================================

# --------------------------------------------------------------------------
# Stage databases
# --------------------------------------------------------------------------
proc save_stage {name} {
    write_db  $::env(RESULTS_DIR)/$name.odb
    write_def $::env(RESULTS_DIR)/$name.def
}

# Timing is read afresh with each stage, since the database holds no SDC.
proc load_stage {name sdc} {
    read_db $::env(RESULTS_DIR)/$name.odb
    read_sdc $sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# --------------------------------------------------------------------------
# Cell area
# --------------------------------------------------------------------------
proc std_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {$area / $dbu / $dbu}]
}

proc macro_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {$area / $dbu / $dbu}]
}

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------
# Each plain rising-edge flop is rebuilt as its scan twin, which keeps D,
# CLK and QN, with SE on the scan enable net and SI on one tie-low net until
# the chains are stitched. The twin has more pins, so the instance is made
# anew under the same name. Returns the number of flops swapped.
proc swap_scan_flops {enable_port tie_master tie_pin} {
    set db    [ord::get_db]
    set block [ord::get_db_block]

    set enable [$block findNet $enable_port]
    if {$enable eq "NULL"} { error "swap_scan_flops: no net $enable_port" }

    set tie_low [odb::dbNet_create $block scan_si_tie]
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] scan_si_tie_cell]
    [$tie findITerm $tie_pin] connect $tie_low

    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} continue
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        if {$twin eq "NULL"} { error "swap_scan_flops: no scan twin for $master" }

        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $enable
        [$scan findITerm SI] connect $tie_low
        incr swapped
    }
    return $swapped
}

# --------------------------------------------------------------------------
# Supply pins
# --------------------------------------------------------------------------
# Every supply pin of every instance must be on a net, which a cell added
# after the last global_connect would not be.
proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 10} { puts "supply pin on no net: [$inst getName]/[[$iterm getMTerm] getName]" }
                incr open
            }
        }
    }
    if {$open} { error "check_supply_pins: $open supply pins are on no net" }
    puts "check_supply_pins: every supply pin is on a net"
}

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------
# Cells of one group, the tie net of their inputs, and which of the group's
# two rows each goes in. Outputs stay on no net. The XOR2 is the LVT one,
# because the kit's RVT XOR2 has FF arcs that differ from its SS arcs, so a
# fix that used it would be timed wrongly at FF.
set spare_cells {
    flop      SDFHx1_ASAP7_75t_R    low    0
    xor2      XOR2x1_ASAP7_75t_L    low    0
    tie_high  TIEHIx1_ASAP7_75t_R   -      0
    tie_low   TIELOx1_ASAP7_75t_R   -      0
    inv_1     INVx2_ASAP7_75t_R     low    0
    inv_2     INVx2_ASAP7_75t_R     low    0
    buf_1     BUFx2_ASAP7_75t_R     low    1
    buf_2     BUFx2_ASAP7_75t_R     low    1
    nand2_1   NAND2x1_ASAP7_75t_R   high   1
    nand2_2   NAND2x1_ASAP7_75t_R   high   1
    nor2_1    NOR2x1_ASAP7_75t_R    low    1
    nor2_2    NOR2x1_ASAP7_75t_R    low    1
    aoi21     AOI21x1_ASAP7_75t_R   high   1
    oai21     OAI21x1_ASAP7_75t_R   high   1
}

proc is_spare {inst} {
    string match spare_* [$inst getName]
}

# Taps, fill and decap cells, macros and tiles are not placed cells here.
proc is_placed_cell {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

proc row_height {} {
    set box [[lindex [[ord::get_db_block] getRows] 0] getBBox]
    expr {[$box yMax] - [$box yMin]}
}

# Row pieces by their bottom edge, in database units
proc spare_rows {} {
    set rows [dict create]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $rows
}

# Orientation of the row piece under a point
proc row_orient {rows x y} {
    if {[dict exists $rows $y]} {
        foreach piece [dict get $rows $y] {
            lassign $piece left right orient
            if {$x >= $left && $x < $right} { return $orient }
        }
    }
    error "row_orient: no row at $x $y"
}

# Rows stacked into boxes. A row joins the box that ends at its bottom edge
# when they share most of their width, so a short row beside a macro joins
# the box of the full rows, and a channel between macros makes a box of
# its own. A box no taller than the sliver height, lying along a wider box
# that spans it, is left to the groups of that box.
proc spare_row_boxes {rows sliver} {
    set height [row_height]
    set boxes {}
    foreach bottom [lsort -integer [dict keys $rows]] {
        foreach piece [dict get $rows $bottom] {
            lassign $piece left right
            set joined 0
            for {set index 0} {$index < [llength $boxes] && !$joined} {incr index} {
                lassign [lindex $boxes $index] box_left box_bottom box_right box_top
                if {$box_top != $bottom} continue
                set overlap [expr {min($right, $box_right) - max($left, $box_left)}]
                if {$overlap < 0.8 * max($right - $left, $box_right - $box_left)} continue
                lset boxes $index [list [expr {min($left, $box_left)}] $box_bottom \
                                        [expr {max($right, $box_right)}] [expr {$bottom + $height}]]
                set joined 1
            }
            if {!$joined} {
                lappend boxes [list $left $bottom $right [expr {$bottom + $height}]]
            }
        }
    }

    set kept {}
    foreach box $boxes {
        lassign $box left bottom right top
        if {$top - $bottom > $sliver} {
            lappend kept $box
            continue
        }
        set along 0
        foreach other $boxes {
            lassign $other other_left other_bottom other_right other_top
            if {$other_top - $other_bottom <= $sliver || $left < $other_left || $right > $other_right} continue
            if {$other_top == $bottom || $other_bottom == $top} { set along 1 }
        }
        if {!$along} { lappend kept $box }
    }
    return $kept
}

# Centres of the fewest lattice cells that split the box so that no point
# is farther than reach from the centre of its own cell.
proc spare_lattice {box reach} {
    lassign $box left bottom right top
    set width  [expr {double($right - $left)}]
    set height [expr {double($top - $bottom)}]
    set best ""
    for {set columns 1} {$columns <= int(ceil($width / $reach)) + 1} {incr columns} {
        set half_x [expr {$width / $columns / 2}]
        if {$half_x >= $reach} continue
        set rows [expr {max(1, int(ceil($height / (2 * sqrt($reach * $reach - $half_x * $half_x)))))}]
        if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
            set best [list $columns $rows]
        }
    }
    lassign $best columns rows
    set sites {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend sites [list [expr {round($left + ($column + 0.5) * $width / $columns)}] \
                                [expr {round($bottom + ($row + 0.5) * $height / $rows)}]]
        }
    }
    return $sites
}

# Centre of the cells whose names, read without escapes, match the
# pattern, and their count
proc unit_centroid {pattern} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
        if {[[$inst getMaster] isBlock] || [is_spare $inst]} continue
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} { error "unit_centroid: no cell matches $pattern" }
    list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $count
}

# Cell area in square bins
proc spare_density {bin} {
    set density [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
        dict incr density $key [expr {[$box dx] * [$box dy]}]
    }
    return $density
}

# Width of the wider of a group's two rows
proc spare_group_width {} {
    set widths {0 0}
    foreach {kind master tie level} $::spare_cells {
        set cell [[ord::get_db] findMaster $master]
        if {$cell eq "NULL"} { error "spare_group_width: no master $master" }
        lset widths $level [expr {[lindex $widths $level] + [$cell getWidth]}]
    }
    tcl::mathfunc::max {*}$widths
}

# Lower left corner of a block of cells, levels rows high, near the
# target and within the radius, where every row of it fits on a row
# piece, clear of the boxes taken, and where the cells around leave most
# room. Full density weighs as much as 30 um of distance, so a block steps
# aside from dense logic rather than push it apart in legalization.
proc spare_spot {target radius rows density bin width levels taken} {
    lassign $target target_x target_y
    set height [row_height]
    set site   [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]

    set near {}
    foreach box $taken {
        lassign $box box_left box_bottom box_right box_top
        if {$box_right < $target_x - $radius - $width || $box_left > $target_x + $radius + $width} continue
        if {$box_top < $target_y - $radius - $levels * $height || $box_bottom > $target_y + $radius + $levels * $height} continue
        lappend near $box
    }

    set best ""
    set best_cost 1e18
    foreach bottom [dict keys $rows] {
        set middle [expr {$bottom + $levels * $height / 2}]
        set top    [expr {$bottom + $levels * $height}]
        if {abs($middle - $target_y) > $radius} continue
        for {set x [expr {$target_x - $radius}]} {$x <= $target_x + $radius} {incr x $bin} {
            set distance [expr {hypot($x - $target_x, $middle - $target_y)}]
            if {$distance > $radius} continue
            set left  [expr {($x - $width / 2) / $site * $site}]
            set right [expr {$left + $width}]

            set fits 1
            for {set level 0} {$level < $levels && $fits} {incr level} {
                set row_bottom [expr {$bottom + $level * $height}]
                set fits 0
                if {![dict exists $rows $row_bottom]} break
                foreach piece [dict get $rows $row_bottom] {
                    lassign $piece piece_left piece_right
                    if {$left >= $piece_left && $right <= $piece_right} { set fits 1 }
                }
            }
            foreach box $near {
                lassign $box box_left box_bottom box_right box_top
                if {$right > $box_left && $left < $box_right && $top > $box_bottom && $bottom < $box_top} {
                    set fits 0
                }
            }
            if {!$fits} continue

            set area 0
            set column [expr {$x / $bin}]
            set line   [expr {$middle / $bin}]
            for {set i [expr {$column - 3}]} {$i <= $column + 3} {incr i} {
                for {set j [expr {$line - 1}]} {$j <= $line + 1} {incr j} {
                    if {[dict exists $density [list $i $j]]} {
                        incr area [dict get $density [list $i $j]]
                    }
                }
            }
            set cost [expr {double($area) / (21.0 * $bin * $bin) + $distance / (30.0 * $dbu)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $left $bottom]
            }
        }
    }
    return $best
}

# Boxes of the cells that legalization will not move, taps among them
proc fixed_cell_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# One group in two rows from the lower left corner given. Every cell and
# both tie nets are dont_touch once connected.
proc insert_spare_group {index left bottom rows} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set tag    [format %02d $index]
    set height [row_height]

    set nets [dict create]
    foreach level {high low} {
        dict set nets $level [odb::dbNet_create $block spare_${tag}_$level]
    }

    set next [list $left $left]
    foreach {kind master tie level} $::spare_cells {
        set cell [$db findMaster $master]
        set inst [odb::dbInst_create $block $cell spare_${tag}_$kind]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set direction [[$iterm getMTerm] getIoType]
            if {$direction eq "OUTPUT" && $kind eq "tie_high"} {
                $iterm connect [dict get $nets high]
            } elseif {$direction eq "OUTPUT" && $kind eq "tie_low"} {
                $iterm connect [dict get $nets low]
            } elseif {$direction eq "INPUT"} {
                $iterm connect [dict get $nets $tie]
            }
        }

        set x [lindex $next $level]
        set y [expr {$bottom + $level * $height}]
        $inst setOrient [row_orient $rows $x $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        lset next $level [expr {$x + [$cell getWidth]}]
    }
    dict for {level net} $nets { $net setDoNotTouch 1 }
}

# Groups go first on a lattice over each box of rows, sized so that no row
# is farther than reach (um) from a group, then one beside each unit, and
# then more beside the units in turn until the spare logic cells reach the
# share of the cells placed now. Groups keep the clearance (um) from every
# cell of the units to keep clear. Units are patterns of instance names.
# Returns the number of groups.
proc insert_spare_groups {reach share units {keep_clear {}} {clearance 0.0}} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set bin   [expr {4 * [row_height]}]

    set cells 0
    foreach inst [$block getInsts] {
        if {[is_placed_cell $inst]} { incr cells }
    }
    set logic  [expr {[llength $::spare_cells] / 4 - 2}]
    set needed [expr {int(ceil($share * $cells / $logic))}]

    set rows    [spare_rows]
    set density [spare_density $bin]
    set width   [spare_group_width]

    set targets {}
    foreach box [spare_row_boxes $rows [expr {$reach * $dbu / 4}]] {
        foreach point [spare_lattice $box [expr {$reach * $dbu}]] {
            lappend targets [list lattice $point]
        }
    }
    set lattice [llength $targets]

    set centres {}
    foreach pattern $units {
        lassign [unit_centroid $pattern] x y count
        lappend centres [list $pattern [list $x $y]]
        puts [format "spares: unit %-44s %5d cells about %.1f %.1f" $pattern $count \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set index 0
    while {[llength $targets] < max($needed, $lattice + [llength $centres])} {
        lappend targets [lindex $centres [expr {$index % [llength $centres]}]]
        incr index
    }

    set taken [fixed_cell_boxes]
    set margin [expr {round($clearance * $dbu)}]
    set clear 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $keep_clear {
            if {![regexp $pattern $name]} continue
            set box [$inst getBBox]
            lappend taken [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
            incr clear
            break
        }
    }
    if {[llength $keep_clear]} {
        puts [format "spares: groups keep %.1f um from %d cells" $clearance $clear]
    }

    set index 0
    foreach target $targets {
        lassign $target source point
        set spot ""
        foreach radius {8 16 32} {
            set spot [spare_spot $point [expr {$radius * $dbu}] $rows $density $bin $width 2 $taken]
            if {$spot ne ""} break
        }
        if {$spot eq ""} {
            error [format "insert_spare_groups: no room for a group near %.1f %.1f" \
                [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}]]
        }
        lassign $spot left bottom
        insert_spare_group $index $left $bottom $rows
        # Groups keep a bin apart.
        lappend taken [list [expr {$left - $bin}] [expr {$bottom - $bin}] \
                            [expr {$left + $width + $bin}] [expr {$bottom + 2 * [row_height] + $bin}]]
        puts [format "spares: group %02d at %.2f %.2f, %s" $index \
            [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] $source]
        incr index
    }
    puts [format "spares: %d groups, %d of them on the lattice, %d spare logic cells for %d cells, %.2f%%" \
        $index $lattice [expr {$index * $logic}] $cells [expr {100.0 * $index * $logic / $cells}]]
    return $index
}

# Counts, share and the largest distance from a placed cell to the middle
# of the nearest group, written to a file and returned as a dict.
proc report_spare_groups {file} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

    set boxes [dict create]
    set logic 0
    set ties  0
    set centres {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {![is_spare $inst]} {
            if {[is_placed_cell $inst]} {
                lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
            }
            continue
        }
        regexp {^spare_(\d+)_(.*)$} [$inst getName] -> group kind
        if {[string match tie_* $kind]} { incr ties } else { incr logic }
        if {[dict exists $boxes $group]} {
            lassign [dict get $boxes $group] left bottom right top
            dict set boxes $group [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
                                        [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
        } else {
            dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set places {}
    set out [open $file w]
    puts $out [format "%-6s %10s %10s" group x_um y_um]
    foreach group [lsort [dict keys $boxes]] {
        lassign [dict get $boxes $group] left bottom right top
        set x [expr {($left + $right) / 2.0}]
        set y [expr {($bottom + $top) / 2.0}]
        lappend places [list $x $y]
        puts $out [format "%-6s %10.2f %10.2f" $group [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }

    set farthest 0.0
    foreach centre $centres {
        lassign $centre x y
        set nearest 1e18
        foreach place $places {
            set gap [expr {hypot($x - [lindex $place 0], $y - [lindex $place 1])}]
            if {$gap < $nearest} { set nearest $gap }
        }
        if {$nearest > $farthest} { set farthest $nearest }
    }

    set cells [llength $centres]
    set figures [dict create groups [dict size $boxes] logic $logic ties $ties cells $cells \
        share [expr {$cells ? 100.0 * $logic / $cells : 0.0}] farthest [expr {$farthest / $dbu}]]
    set line [format "spares: %d groups, %d spare logic and %d tie cells, %d placed cells, %.2f%%, farthest cell %.1f um" \
        [dict get $figures groups] $logic $ties $cells [dict get $figures share] [dict get $figures farthest]]
    puts $out $line
    close $out
    puts $line
    return $figures
}

# --------------------------------------------------------------------------
# Pins of an earlier release
# --------------------------------------------------------------------------
# Places every signal pin as a pin table of scripts/lef_pins.py gives it
# (layer and rectangle in um), so that a new layout keeps the pins of the
# release whose abstract wrote the table. Supply pins are left to the grid.
# Stops on a port that the table lacks, or a table pin that is no port.
proc place_pins_from_table {path} {
    set channel [open $path]
    set placed 0
    set named {}
    while {[gets $channel line] >= 0} {
        if {![string match "PIN *" $line]} continue
        set name [lindex $line 1]
        if {![regexp {USE SIGNAL ; PORT LAYER (\S+) ; RECT ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ; END$} \
                  $line -> layer x1 y1 x2 y2]} {
            if {[string match "*USE SIGNAL*" $line]} { error "pins: cannot read the shape of $name in $path" }
            continue
        }
        if {[get_ports -quiet $name] eq ""} { error "pins: $name of $path is no port of the design" }
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
            -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        lappend named $name
        incr placed
    }
    close $channel
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getName] ni $named} { error "pins: port [$bterm getName] is not in $path" }
    }
    puts "pins: $placed pins placed as in $path"
}
