# ==========================================================================
# metal.tcl  Procedures of a fix in metal alone
# ==========================================================================

# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------
# Every edit is logged, so that the wire step knows which nets changed and
# at which pins their old wiring must be cut back.
set ::fix_changed_nets {}
set ::fix_cut_pins     {}
set ::fix_new_pins     {}

proc fix_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "fix: no instance $name" }
    return $inst
}

proc fix_find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "fix: no net $name" }
    return $net
}

proc fix_find_iterm {inst_name pin} {
    set iterm [[fix_find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "fix: no pin $pin on $inst_name" }
    return $iterm
}

proc fix_mark {net} {
    if {[$net getName] ni $::fix_changed_nets} {
        lappend ::fix_changed_nets [$net getName]
    }
}

# The pin leaves its net, whose wiring on the pin is cut back later.
proc fix_disconnect {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return }
    $net setDoNotTouch 0
    [$iterm getInst] setDoNotTouch 0
    fix_mark $net
    foreach shape [$iterm getGeometries] {
        lassign $shape layer box
        lappend ::fix_cut_pins [list [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
                                    [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    $iterm disconnect
}

proc fix_new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} { error "fix: net $name exists" }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    fix_mark $net
    return $net
}

# A spare input comes off its group's tie net onto a signal.
proc fix_free_input {inst_name pin net_name} {
    set iterm [fix_find_iterm $inst_name $pin]
    set tie [$iterm getNet]
    if {$tie eq "NULL" || ![string match spare_*_high [$tie getName]] && ![string match spare_*_low [$tie getName]]} {
        error "fix: $inst_name/$pin is not on a spare tie net"
    }
    fix_disconnect $iterm
    fix_connect $inst_name $pin $net_name
}

# A pin joins a net, which gains a branch.
proc fix_connect {inst_name pin net_name} {
    set iterm [fix_find_iterm $inst_name $pin]
    set net [fix_find_net $net_name]
    if {[$iterm getNet] ne "NULL"} { error "fix: $inst_name/$pin is still on [[$iterm getNet] getName]" }
    $net setDoNotTouch 0
    [$iterm getInst] setDoNotTouch 0
    $iterm connect $net
    fix_mark $net
    lappend ::fix_new_pins [list $net_name $inst_name/$pin]
}

# A pin moves from its net to another.
proc fix_move {inst_name pin net_name} {
    fix_disconnect [fix_find_iterm $inst_name $pin]
    fix_connect $inst_name $pin $net_name
}

# The log names each changed net, the pin shapes its wiring must leave,
# and the shapes of every pin it keeps or gains.
proc fix_write_log {path} {
    set block [ord::get_db_block]
    set out [open $path w]
    foreach name $::fix_changed_nets { puts $out "net $name" }
    foreach cut $::fix_cut_pins {
        lassign $cut net inst pin layer x1 y1 x2 y2
        puts $out "cut $net $layer $x1 $y1 $x2 $y2 $inst/$pin"
    }
    foreach pin $::fix_new_pins { puts $out "new [join $pin]" }
    foreach name $::fix_changed_nets {
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            foreach shape [$iterm getGeometries] {
                lassign $shape layer box
                puts $out "pin $name [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]\
                           [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    puts $out "pin $name [[$box getTechLayer] getName] [$box xMin] [$box yMin]\
                               [$box xMax] [$box yMax] [$bterm getName]"
                }
            }
        }
    }
    close $out
}

# --------------------------------------------------------------------------
# Held wiring
# --------------------------------------------------------------------------
# The router moves any regular wire that is in its way, so every net that
# the fix leaves alone becomes special, with each shape of its wiring as a
# fixed special box.
proc fix_freeze_wire {net {apart {}}} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[fix_touches $shape $apart]} continue
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { error "fix_freeze_wire: block via on [$net getName]" }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}

proc fix_hold_nets {changed} {
    set held 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getName] in $changed} continue
        fix_freeze_wire $net
        $net setSpecial
        incr held
    }
    return $held
}

# Wire on the pins that leave a net for the routing session stays out of
# it, or the router would see it short those pins.
proc fix_touches {shape pins} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
    } else {
        set layers [list [$shape getTechLayer]]
    }
    foreach pin $pins {
        lassign $pin layer box
        if {[lsearch -exact $layers $layer] < 0} continue
        if {[$shape xMin] <= [$box xMax] && [$box xMin] <= [$shape xMax] &&
            [$shape yMin] <= [$box yMax] && [$box yMin] <= [$shape yMax]} {
            return 1
        }
    }
    return 0
}

# A changed net that lost pins only keeps its cut wiring as it is.
proc fix_keep {name} {
    set net [fix_find_net $name]
    fix_freeze_wire $net
    $net setSpecial
}

# A changed net that gains pins keeps its wiring fixed, and the router joins
# each new pin to a tap pin on that wiring. Its other pins leave it for this
# session alone, because the fixed wiring already joins them.
proc fix_branch {name layer x1 y1 x2 y2 pins} {
    set net [fix_find_net $name]
    set apart {}
    foreach iterm [$net getITerms] {
        set label [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$label ni $pins} {
            foreach shape [$iterm getGeometries] { lappend apart $shape }
            $iterm disconnect
        }
    }
    fix_freeze_wire $net $apart
    foreach bterm [$net getBTerms] {
        odb::dbBTerm_destroy $bterm
    }
    set bterm [odb::dbBTerm_create $net fix_tap_$name]
    $bterm setSigType SIGNAL
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
}
