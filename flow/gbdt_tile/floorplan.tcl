# ==========================================================================
# floorplan.tcl  Scoring tile floorplan, power grid, pins and scan flops
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# The layout is built with scan_en free, so that its buffer tree is sized
# and the shift paths get hold repair; the sign-off modes fix it by case.
unset_case_analysis [get_ports scan_en]

# --------------------------------------------------------------------------
# Die and rows
# --------------------------------------------------------------------------
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
# Found by master and ordered by name, so node bank k and lane A's feature
# store come first in each list.
set by_master [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $macros} {
        dict lappend by_master $master [$inst getName]
    }
}
set node_banks     [lsort -dictionary [dict get $by_master fakeram7_256x32]]
set leaf_bank      [dict get $by_master fakeram_256x64]
set feature_stores [lsort -dictionary [dict get $by_master fakeregfile_64x64]]
if {[llength $node_banks] != 4 || [llength $leaf_bank] != 1 || [llength $feature_stores] != 2} {
    error "floorplan: expected 4 node banks, 1 leaf bank and 2 feature stores"
}

proc master_microns {inst_name} {
    set master [[[ord::get_db_block] findInst $inst_name] getMaster]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [master_microns [lindex $node_banks 0]] bank_width bank_height
lassign [master_microns $leaf_bank] leaf_width
lassign [master_microns [lindex $feature_stores 0]] store_width store_height

# The banks' north edges must stay inside the last row, with the origin on
# the grid that puts their M4 pins on track.
set bank_bottom [expr {floor(($core_top - $bank_height) / $macro_grid_y) * $macro_grid_y}]

# Node banks in mirrored pairs along the north edge. The MY bank of each pair
# has its pins on its east side, facing the R0 bank across the pair channel.
set west_pair_left [expr {$core_left}]
set east_pair_left [expr {$core_right - 2 * $bank_width - $pair_channel}]
foreach {index left orient} [list \
        0 $west_pair_left MY \
        1 [expr {$west_pair_left + $bank_width + $pair_channel}] R0 \
        2 $east_pair_left MY \
        3 [expr {$east_pair_left + $bank_width + $pair_channel}] R0] {
    place_macro -macro_name [lindex $node_banks $index] \
        -location [list $left $bank_bottom] -orientation $orient
}

# Leaf bank midway between the pairs, pins to the west.
place_macro -macro_name $leaf_bank \
    -location [list [expr {($core_left + $core_right - $leaf_width) / 2}] $bank_bottom] \
    -orientation R0

# Feature stores on the west and east edges, pins facing the centre, midway
# up the logic area under the banks.
set store_bottom [expr {($core_bottom + $bank_bottom - $store_height) / 2}]
place_macro -macro_name [lindex $feature_stores 0] \
    -location [list $core_left $store_bottom] -orientation MY
place_macro -macro_name [lindex $feature_stores 1] \
    -location [list [expr {$core_right - $store_width}] $store_bottom] -orientation R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# --------------------------------------------------------------------------
# Channel blockages
# --------------------------------------------------------------------------
# The pair channels carry about 150 SRAM pins each. A soft blockage keeps
# the global placer's logic out of them, while repair may still put the
# hold buffers for those pins there.
foreach left [list $west_pair_left $east_pair_left] {
    create_blockage -soft -region [list \
        [expr {$left + $bank_width}] $bank_bottom \
        [expr {$left + $bank_width + $pair_channel}] $core_top]
}

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6; the M6 straps are the tile's
# supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAMs' supply rails are on M4, joined by M5 straps over each macro.
# Its halo is half the row cut, so the core straps still reach the last rail
# beside each macro.
set grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name sram -macro -cells [join $macros |] -voltage_domains CORE \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# Every signal pin is on the south edge, which faces the spine in both rows.
# clk is at the middle of the edge, where the top's tree arrives, with the
# feature bus west of it and the scores and model load east of it, so each
# bus reaches its column station straight across the spine.
set_routing_layers -signal $signal_layers -clock $clock_layers

set middle [expr {$die_width / 2}]
proc edge_span {from to} {
    format "bottom:%.2f-%.2f" $from $to
}
# A release that keeps an earlier release's pins takes them from its pin
# table (PIN_TABLE); the rules below placed them first.
if {[info exists ::env(PIN_TABLE)]} {
    place_pins_from_table $::env(PIN_TABLE)
} else {
    set_io_pin_constraint -region [edge_span 4 9] -pin_names [get_ports scan_*]
    set_io_pin_constraint -region [edge_span [expr {$middle - 22}] [expr {$middle - 2}]] -pin_names [get_ports feat_*] -group
    set_io_pin_constraint -region [edge_span [expr {$middle - 2}] [expr {$middle - 0.5}]] -pin_names [get_ports rst_n]
    set_io_pin_constraint -region [edge_span [expr {$middle - 0.5}] [expr {$middle + 0.5}]] -pin_names [get_ports clk]
    set_io_pin_constraint -region [edge_span [expr {$middle + 1}] [expr {$middle + 9}]] -pin_names [get_ports score_*] -group
    set_io_pin_constraint -region [edge_span [expr {$middle + 10}] [expr {$die_width - 6}]] -pin_names [get_ports load_*] -group
    place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -min_distance 4 -min_distance_in_tracks
}

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------
set swapped [swap_scan_flops scan_en TIELOx1_ASAP7_75t_R L]
puts "floorplan: $swapped flops swapped to their scan twins"
global_connect

# --------------------------------------------------------------------------
# Report and save
# --------------------------------------------------------------------------
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set cell_area [std_cell_area]
set sram_area [macro_area]
puts [format "floorplan: core %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $core_area $cell_area $sram_area [expr {100.0 * ($cell_area + $sram_area) / $core_area}]]

save_stage floorplan
