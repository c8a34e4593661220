# ==========================================================================
# scan.tcl  Scorer top scan chains stitched by location
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage place $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Unstitched inputs
# --------------------------------------------------------------------------
set tie_net [$block findNet scan_si_tie]
$tie_net setDoNotTouch 0
foreach iterm [$tie_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
    } else {
        set tie_cell [$iterm getInst]
    }
}
odb::dbInst_destroy $tie_cell
odb::dbNet_destroy $tie_net

# --------------------------------------------------------------------------
# Synchronizer flops
# --------------------------------------------------------------------------
# The floorplan swaps every plain flop, the two-flop synchronizers of the
# APB handshake included. A scan mux in front of a synchronizer's first
# stage breaks the crossing, so those flops go back to plain flops of the
# same drive and stay off the chains. The reset synchronizers have an
# asynchronous clear and were never swapped.
set restored 0
foreach inst [$block getInsts] {
    if {![regexp {(^|\.)u_\w+_sync\.} [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^SDFHx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} continue
    set plain [$db findMaster DFFHQNx[expr {min($drive, 3)}]_ASAP7_75t_$flavour]
    if {$plain eq "NULL"} { error "scan: no plain flop for $master" }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $plain $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
    incr restored
}
puts "scan: $restored synchronizer flops restored to plain flops"

# --------------------------------------------------------------------------
# Flops of each clock
# --------------------------------------------------------------------------
# A flop's clock is the port that its CLK net leads back to, through any
# buffers that repair put on it and through a clock gate.
proc clock_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
        if {$net eq "NULL"} { return "" }
    }
}

# Spare flops, with their clock pins tied, stay off the chains.
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} { error "scan: [$inst getName] is clocked by '$clock'" }
    dict lappend flops $clock $inst
}

# --------------------------------------------------------------------------
# Chain order
# --------------------------------------------------------------------------
# Each chain starts at its input pin and takes the nearest flop not yet
# chained. Flops are binned on a coarse grid so that the search stays local.
set bin_size [expr {10.0 * $dbu}]

proc chain_order {insts start_x start_y} {
    global bin_size
    set bins [dict create]
    set where [dict create]
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict set where $inst [list $x $y]
        dict lappend bins [list [expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}]] $inst
    }

    set order {}
    set x $start_x
    set y $start_y
    set left [llength $insts]
    while {$left > 0} {
        set column [expr {int($x / $bin_size)}]
        set row    [expr {int($y / $bin_size)}]
        set best ""
        set best_gap 1e18
        for {set reach 0} {$best eq "" || $reach * $bin_size <= $best_gap + $bin_size} {incr reach} {
            for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
                for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
                    if {max(abs($i - $column), abs($j - $row)) != $reach} continue
                    if {![dict exists $bins [list $i $j]]} continue
                    foreach inst [dict get $bins [list $i $j]] {
                        lassign [dict get $where $inst] fx fy
                        set gap [expr {abs($fx - $x) + abs($fy - $y)}]
                        if {$gap < $best_gap} {
                            set best_gap $gap
                            set best $inst
                            set best_bin [list $i $j]
                        }
                    }
                }
            }
            if {$reach > 1000} break
        }
        lappend order $best
        set members [dict get $bins $best_bin]
        set members [lreplace $members [lsearch -exact $members $best] [lsearch -exact $members $best]]
        if {[llength $members]} { dict set bins $best_bin $members } else { dict unset bins $best_bin }
        lassign [dict get $where $best] x y
        incr left -1
    }
    return $order
}

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------
# Each input port gets its own buffer at the pin. The output buffer that
# synthesis tied low takes the last flop instead.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

foreach {clock chain} {clk 8 pclk 9} {
    set input_port  "scan_in\[$chain\]"
    set output_port "scan_out\[$chain\]"

    set pin_box [[$block findBTerm $input_port] getBBox]
    set order [chain_order [dict get $flops $clock] [$pin_box xCenter] [$pin_box yCenter]]

    set head_net   [odb::dbNet_create $block scan_chain_${chain}_head]
    set input_cell [odb::dbInst_create $block $buffer_master scan_in_${chain}_buffer]
    [$input_cell findITerm A] connect [$block findNet $input_port]
    [$input_cell findITerm Y] connect $head_net
    $input_cell setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
    $input_cell setPlacementStatus PLACED

    set previous $head_net
    set position 0
    set length 0.0
    set last_x [$pin_box xCenter]
    set last_y [$pin_box yCenter]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_chain_${chain}_$position]
            [$inst findITerm QN] connect $previous
        }
        lassign [$inst getLocation] x y
        set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
        incr position
    }

    set output_cell [[lindex [[$block findNet $output_port] getITerms] 0] getInst]
    [$output_cell findITerm A] disconnect
    [$output_cell findITerm A] connect $previous
    set out_box [[$block findBTerm $output_port] getBBox]
    set length [expr {$length + abs([$out_box xCenter] - $last_x) + abs([$out_box yCenter] - $last_y)}]
    puts [format "scan: chain %d on %s, %d flops, %.0f um from pin to pin" $chain $clock $position [expr {$length / $dbu}]]
}

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------
# Every switching port must meet a buffer of its own. Repair has taken out
# some that synthesis put in, and the reset inputs never had one, so each
# signal port whose net still reaches logic gets a buffer at the pin, which
# repair is told to keep. The buffers are LVT, which leave more of the
# fabric window at SS than RVT for each ps of hold at FF.
set port_master [$db findMaster BUFx4_ASAP7_75t_L]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set net  [$bterm getNet]
    if {$port in {clk pclk} || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue

    set logic 0
    foreach iterm $iterms {
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && ![regexp {^(BUF|HB)} [$master getName]]} { incr logic }
    }
    if {[$bterm getIoType] eq "OUTPUT" && [llength $iterms] > 1} { incr logic }
    if {$logic == 0} continue

    # The port keeps its own net, whose name the netlist gives the port, and
    # the cells move to a new one behind the buffer.
    set buffer [odb::dbInst_create $block $port_master port_buffer_$port_buffers]
    set inner  [odb::dbNet_create $block port_net_$port_buffers]
    foreach iterm $iterms { $iterm disconnect; $iterm connect $inner }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set pin_box [$bterm getBBox]
    set core    [$block getCoreArea]
    $buffer setLocation [expr {max([$core xMin], min([$pin_box xMin], [$core xMax]))}] \
                        [expr {max([$core yMin], min([$pin_box yMin], [$core yMax]))}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts "scan: buffer [$buffer getName] at port $port"
    incr port_buffers
}
set_opt_config -keep_port_buffers 1

# --------------------------------------------------------------------------
# Repair and legalize
# --------------------------------------------------------------------------
global_connect
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose

save_stage scan

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
# The scan enable must reach its loads through a buffer tree.
set enable_loads [llength [[$block findNet scan_en] getITerms]]
puts "scan: scan_en port drives $enable_loads pins"

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
