# ==========================================================================
# floorplan.tcl  Scorer top floorplan, tiles, pins and power grid
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# The layout is built with scan_en free, so that its buffer tree is sized
# and the shift paths get hold repair; the sign-off modes fix it by case.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

# --------------------------------------------------------------------------
# Tile grid
# --------------------------------------------------------------------------
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "gbdt_tile"} {
        lappend tiles [$inst getName]
    }
}
set tiles [lsort -dictionary $tiles]
if {$tiles ne {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}} {
    error "floorplan: expected tiles u_tile_0 to u_tile_7, found $tiles"
}
set tile_master [[$block findInst u_tile_0] getMaster]
set tile_width  [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]

# Pair p holds station columns p * tile_columns and on. Column c holds
# u_tile_c in the pair's upper row (R0, pins down) and u_tile_c+4 in its
# lower row (MX, pins up), so both tiles of a column share one column
# station on the pair's spine.
set column_pitch [snap [expr {$tile_width + $tile_channel}] $tile_grid_x]
set first_column [snap [expr {$edge_margin + $west_width}] $tile_grid_x]
set lower_bottom {}
set upper_bottom {}
set spine_bottom {}
set spine_top    {}
set next_bottom  [snap $edge_margin $row_height]
for {set pair 0} {$pair < $tile_pairs} {incr pair} {
    set lower_top [expr {$next_bottom + $tile_height}]
    set upper     [snap [expr {$lower_top + $spine_height}] $row_height]
    lappend lower_bottom $next_bottom
    lappend upper_bottom $upper
    lappend spine_bottom [expr {$lower_top + $tile_halo}]
    lappend spine_top    [expr {$upper - $tile_halo}]
    set upper_top   [expr {$upper + $tile_height}]
    set next_bottom [snap [expr {$upper_top + $band_height}] $row_height]
}

# The core ends on whole sites and rows past the last tile, and the die on
# the tile grid past the edge margin.
set core_left   [snap $edge_margin $tile_grid_x]
set core_bottom [lindex $lower_bottom 0]
if {$south_strip} {
    set core_bottom $row_height
}
set core_right  [expr {$core_left + [snap_up [expr {$first_column + ($tile_columns - 1) * $column_pitch + $tile_width - $core_left}] $site_width]}]
set core_top    [expr {$core_bottom + [snap_up [expr {$upper_top - $core_bottom}] $row_height]}]
set die_width   [snap_up [expr {$core_right + $edge_margin}] $tile_grid_x]
set die_height  [snap_up [expr {$core_top + $edge_margin}] $row_height]

# --------------------------------------------------------------------------
# Die and rows
# --------------------------------------------------------------------------

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# Cells live only in the west column, on the spines, in the bands between
# pairs and in the south strip where the outline has one. Rows beside the tile rows are cut back to the west column,
# or removed where there is none, and those under or over the tiles are
# removed, so the channels and edges stay free for routing.
set west_right [expr {$first_column - $tile_halo}]
set strips {}
if {$south_strip} {
    lappend strips [list $core_bottom [expr {[lindex $lower_bottom 0] - $tile_halo}]]
}
for {set pair 0} {$pair < $tile_pairs} {incr pair} {
    lappend strips [list [lindex $spine_bottom $pair] [lindex $spine_top $pair]]
    if {$pair > 0} {
        set band_bottom [expr {[lindex $upper_bottom [expr {$pair - 1}]] + $tile_height + $tile_halo}]
        set band_top    [expr {[lindex $lower_bottom $pair] - $tile_halo}]
        lappend strips [list $band_bottom $band_top]
    }
}

foreach row [$block getRows] {
    set box    [$row getBBox]
    set bottom [microns [$box yMin]]
    set top    [microns [$box yMax]]
    set kept   0
    foreach strip $strips {
        if {$bottom >= [lindex $strip 0] && $top <= [lindex $strip 1]} { set kept 1 }
    }
    if {$kept} continue

    set name   [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites  [expr {int(floor(($west_right - [microns [lindex $origin 0]]) / $site_width))}]
    set row_site [$row getSite]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites [$row_site getWidth]
    }
}

# --------------------------------------------------------------------------
# Tiles
# --------------------------------------------------------------------------
for {set pair 0} {$pair < $tile_pairs} {incr pair} {
    for {set x 0} {$x < $tile_columns} {incr x} {
        set column [expr {$pair * $tile_columns + $x}]
        set left [expr {$first_column + $x * $column_pitch}]
        place_macro -macro_name u_tile_$column \
            -location [list $left [lindex $upper_bottom $pair]] -orientation R0
        place_macro -macro_name u_tile_[expr {$column + 4}] \
            -location [list $left [lindex $lower_bottom $pair]] -orientation MX
    }
}
foreach name $tiles {
    [$block findInst $name] setPlacementStatus FIRM
}

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and straps on M5 and M6 feed the cells. M7 runs over
# the whole die and lands on the tiles' M6 supply pins. M8 and M9 carry
# power only, and the bumps land on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# M7 straps of each rail every 5.4 um, spread evenly, so that no point of a
# tile's M6 pins is more than 2.7 um from a strap of its rail.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0 -extend_to_boundary

# M8 and M9 are as dense as their 2 um width limit and the wide-metal
# spacing allow. Both have the sheet resistance of M7, and the IR check
# takes each tile's current at the middle of the tile.
set upper_width   2.0
set upper_spacing 1.2
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing $upper_spacing \
    -pitch [expr {2 * ($upper_width + $upper_spacing)}] -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing $upper_spacing \
    -pitch [expr {2 * ($upper_width + $upper_spacing)}] -offset 2.0 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 and V8 arrays at the default pitch break the cut spacing rules, so both
# get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The tiles take only vias from the M7 straps onto their M6 pins.
define_pdn_grid -name tile -macro -cells gbdt_tile -voltage_domains CORE \
    -halo [list $tile_halo $tile_halo $tile_halo $tile_halo]
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

pdngen

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# The fabric stream meets the west edge, inputs above the clock and outputs
# below. APB, scan_en and the top's own chains leave by the south edge. The
# chains of each tile column leave by the south edge west of that column,
# the side of the tiles' scan pins.
set_routing_layers -signal $signal_layers -clock $clock_layers

# The fabric pins face the strip that holds the fabric interface: the
# first spine, or the band above the first pair.
set lower_top [expr {[lindex $lower_bottom 0] + $tile_height}]
set upper_top [expr {[lindex $upper_bottom 0] + $tile_height}]
if {$fabric_pin_strip eq "spine"} {
    set fabric_middle [expr {($lower_top + [lindex $upper_bottom 0]) / 2}]
} else {
    set fabric_middle [expr {($upper_top + [lindex $lower_bottom 1]) / 2}]
}
proc edge_span {middle low high} {
    format %.2f-%.2f [expr {$middle + $low}] [expr {$middle + $high}]
}
# A release that keeps an earlier release's pins takes them from its pin
# table (PIN_TABLE); the rules below placed them first.
if {[info exists ::env(PIN_TABLE)]} {
    place_pins_from_table $::env(PIN_TABLE)
} else {
    set_io_pin_constraint -region left:[edge_span $fabric_middle -0.5 0.5] -pin_names [get_ports {clk rst_n}]
    set_io_pin_constraint -region left:[edge_span $fabric_middle 1 $fabric_pin_reach] -pin_names [get_ports s_axis_*]
    set_io_pin_constraint -region left:[edge_span $fabric_middle -$fabric_pin_reach -1] -pin_names [get_ports m_axis_*]

    set_io_pin_constraint -region bottom:[edge_span $core_left {*}$apb_pin_span] -pin_names [get_ports {pclk presetn apb_*}]
    set_io_pin_constraint -region bottom:[edge_span $core_left {*}$scan_pin_span] \
        -pin_names [get_ports {scan_en scan_in[8] scan_in[9] scan_out[8] scan_out[9]}]

    # The chains of a tile column leave by the south edge at the channel
    # west of it, the side of the tiles' scan pins, or at the middle of the
    # edge margin for the first column where it has no channel.
    for {set x 0} {$x < $tile_columns} {incr x} {
        set channel_middle [expr {$first_column + $x * $column_pitch - $tile_channel / 2}]
        if {$channel_middle < 2.5} {
            set channel_middle [expr {$first_column / 2}]
        }
        set ports {}
        for {set pair 0} {$pair < $tile_pairs} {incr pair} {
            set upper [expr {$pair * $tile_columns + $x}]
            set lower [expr {$upper + 4}]
            lappend ports "scan_in\[$upper\]" "scan_out\[$upper\]" "scan_in\[$lower\]" "scan_out\[$lower\]"
        }
        set_io_pin_constraint -region bottom:[edge_span $channel_middle -2 2] -pin_names [get_ports $ports]
    }
    place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -min_distance 2 -min_distance_in_tracks
}

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------
# Flops take their scan twins before the regions are filled, because a
# swapped master leaves its group.
set swapped [swap_scan_flops scan_en TIELOx1_ASAP7_75t_R L]
puts "floorplan: $swapped flops swapped to their scan twins"

# The scan twins and the tie cell take their supplies like every other cell.
global_connect

# --------------------------------------------------------------------------
# Stations
# --------------------------------------------------------------------------
# The stations are found by the data flow, from the tiles back to the root
# and from the tiles out to the return stations, and each stage is held to
# its own part of the spine by a region.
source [file join [file dirname [info script]] stations.tcl]

# A region takes its registers and the logic in front of their D pins, as
# far as other registers and ports, unless another region has claimed it.
# Buffers and inverters stay free to follow their loads.
proc confine {name box registers} {
    if {[llength $registers] == 0} { error "floorplan: no registers for region $name" }
    set region [odb::dbRegion_create $::block $name]
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $::dbu)} }]
    set group [odb::dbGroup_create $region $name]

    set insts [lmap cell $registers { $::block findInst [get_full_name $cell] }]
    foreach cell [get_fanin -to [get_pins -of_objects $registers -filter "name == D"] -only_cells] {
        set cell_name [get_full_name $cell]
        if {$cell_name eq "" || [is_register $cell]} continue
        set inst [$::block findInst $cell_name]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(BUF|INV|HB)} [$master getName]]} continue
        lappend insts $inst
    }

    set count 0
    foreach inst [lsort -unique $insts] {
        if {[$inst getGroup] ne "NULL"} continue
        $group addInst $inst
        incr count
    }
    puts [format "floorplan: region %-9s %5d cells in %.1f %.1f %.1f %.1f" $name $count {*}$box]
}

# Signal pins of the tile, as offsets along its spine edge.
set pin_offsets {}
foreach term [$tile_master getMTerms] {
    if {[$term getSigType] ne "SIGNAL"} continue
    foreach pin [$term getMPins] {
        foreach shape [$pin getGeometry] {
            lappend pin_offsets [microns [$shape xMin]] [microns [$shape xMax]]
        }
    }
}
set pin_first [tcl::mathfunc::min {*}$pin_offsets]
set pin_last  [tcl::mathfunc::max {*}$pin_offsets]

# Spine station s feeds columns 2s and 2s+1 from its pair's spine across
# the channel between them. Column and return stations of column c lie
# under the pins of its tiles, clear of the spine stations.
proc pair_of {column} {
    expr {$column / $::tile_columns}
}
proc column_left {column} {
    expr {$::first_column + $column % $::tile_columns * $::column_pitch}
}

set spine_boxes {}
for {set spine 0} {$spine < 2} {incr spine} {
    set pair   [pair_of [expr {2 * $spine}]]
    set middle [expr {[column_left [expr {2 * $spine + 1}]] - $tile_channel / 2}]
    lappend spine_boxes [list [expr {$middle - $spine_station_width / 2}] [lindex $spine_bottom $pair] \
                              [expr {$middle + $spine_station_width / 2}] [lindex $spine_top $pair]]
}

set stages [station_stages]
for {set column 0} {$column < 4} {incr column} {
    set spine [expr {$column / 2}]
    set pair  [pair_of $column]
    set left  [expr {[column_left $column] + $pin_first - 2}]
    set right [expr {[column_left $column] + $pin_last + 2}]
    if {$column % 2 == 0} {
        set right [expr {min($right, [lindex $spine_boxes $spine 0])}]
    } else {
        set left [expr {max($left, [lindex $spine_boxes $spine 2])}]
    }
    confine column_$column [list $left [lindex $spine_bottom $pair] $right [lindex $spine_top $pair]] \
        [concat [dict get $stages column_$column] [dict get $stages return_$column]]
}
for {set spine 0} {$spine < 2} {incr spine} {
    confine spine_$spine [lindex $spine_boxes $spine] [dict get $stages spine_$spine]
}

proc unit_registers {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getGroup] ne "NULL" || ![regexp $pattern [$inst getName]]} continue
        set cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
        if {[is_register $cell]} { lappend found $cell }
    }
    return $found
}

# The root station, score collection with reduction, and the APB slave
# take the outline's places for them.
set channel_middle [expr {[column_left 1] - $tile_channel / 2}]
set boxes [unit_boxes]
confine root    [dict get $boxes root] [dict get $stages root]
confine collect [dict get $boxes collect] [unit_registers {^u_score_collect\.|^u_reduction\.}]
confine apb     [dict get $boxes apb] [unit_registers {^u_apb_slave\.}]

# --------------------------------------------------------------------------
# Report and save
# --------------------------------------------------------------------------
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area [std_cell_area]
puts [format "floorplan: die %.3f x %.3f um, columns at %.3f pitch %.3f, rows %s" \
    $die_width $die_height $first_column $column_pitch [lmap bottom [lsort -real [concat $lower_bottom $upper_bottom]] { format %.3f $bottom }]]
puts [format "floorplan: row area %.1f um2, cells %.1f um2, utilization %.1f%%" \
    $row_area $cell_area [expr {100.0 * $cell_area / $row_area}]]
foreach name $tiles {
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    puts [format "floorplan: %s %s at %.3f %.3f" $name [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}

save_stage floorplan
