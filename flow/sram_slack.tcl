# ==========================================================================
# sram_slack.tcl  Slack at the SRAM pins of the tile, tile alone
# ==========================================================================
# For each macro: the worst setup slack of paths from its read data pins,
# and the worst hold slack at its address, data and enable pins, in the
# mode of the SDC given, at one corner.

set_thread_count $::env(NUM_CORES)

set platform $::env(PLATFORM_DIR)
set corner   $::env(CORNERS)
set reports  $::env(REPORTS_DIR)
file mkdir $reports

# --------------------------------------------------------------------------
# Libraries of one corner
# --------------------------------------------------------------------------
set tag [string toupper $corner]
define_corners $corner
foreach flavour {L R} {
    foreach {group release suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
        read_liberty -corner $corner \
            $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_$release.lib$suffix
    }
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}

# --------------------------------------------------------------------------
# Tile netlist, parasitics and constraints
# --------------------------------------------------------------------------
read_verilog $::env(NETLIST)
link_design gbdt_tile
read_spef $::env(TILE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Slack at each macro
# --------------------------------------------------------------------------
proc worst {pins property} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack eq "INF" || $slack eq ""} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    expr {$worst eq "" ? "none" : [format %.1f $worst]}
}

set channel [open $reports/sram_slack_[file rootname [file tail $::env(SDC_FILE)]]_$corner.rpt w]
puts $channel [format "%-32s %12s %12s %12s" macro "read setup" "input hold" "clock (ps)"]
foreach inst [get_cells -hierarchical *] {
    set master [get_property $inst ref_name]
    if {$master ni {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64}} continue
    set name [get_full_name $inst]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    set inputs {}
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin is_clock]} continue
        lappend inputs $pin
    }
    set clocks {}
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {![get_property $pin is_clock]} continue
        lappend clocks [format %.1f [get_property $pin arrival_max_rise]]
    }
    puts $channel [format "%-32s %12s %12s %12s" $name [worst $outputs slack_max] [worst $inputs slack_min] [join $clocks /]]
}
close $channel
