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
