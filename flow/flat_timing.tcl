# ==========================================================================
# flat_timing.tcl  Flat timing of the top and its eight tiles
# ==========================================================================

set_thread_count $::env(NUM_CORES)

set platform $::env(PLATFORM_DIR)
set corner   $::env(CORNERS)
set reports  $::env(REPORTS_DIR)
file mkdir $reports

# --------------------------------------------------------------------------
# Libraries of one corner
# --------------------------------------------------------------------------
# The SRAMs have a typical view only, which serves both corners.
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
# Netlists and parasitics
# --------------------------------------------------------------------------
# No timing view of the tile is read, so each tile links as hierarchy from
# the tile's own netlist.
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(NETLIST)
link_design -hier gbdt_scorer

set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == gbdt_tile" *] { get_full_name $cell }]]
if {[llength $tiles] != 8} { error "flat_timing: [llength $tiles] tile instances, not 8" }

read_spef $::env(TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
}

# Drivers without parasitics are allowed only on nets that have no load,
# such as unused SRAM outputs and spare tie cells.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated 0
set loaded {}
foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    incr unannotated
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { error "flat_timing: unannotated driver $name is not one pin" }
    if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]} {
        lappend loaded $name
    }
}
set channel [open $reports/annotation.rpt w]
puts $channel "# annotation"
puts $channel "unannotated_drivers $unannotated"
puts $channel "unannotated_loaded [llength $loaded]"
foreach name [lrange $loaded 0 19] {
    puts $channel "loaded_driver $name"
}
puts $channel "# end"
close $channel

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# The top's SDC counts port budgets from the mean clock arrival at the
# registers, which read flat would take in every tile register. The tiles'
# clock pins are held while it is read, so the reference pins come from the
# top's own registers, as where the tiles are macros.
set tile_clock_pins [get_pins [lmap tile $tiles { string cat $tile /clk }]]
set_case_analysis 0 $tile_clock_pins
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis $tile_clock_pins
set_propagated_clock [all_clocks]

# The SDC's doubled derate on the tile instances reaches every cell inside
# them here. Inside a tile only the SRAMs keep it, as in the tile's own SDC.
set tile_logic [get_cells -filter "is_memory == 0" [lmap tile $tiles { string cat $tile /* }]]
set_timing_derate -early 0.95 -cell_delay $tile_logic
set_timing_derate -late  1.05 -cell_delay $tile_logic

# --------------------------------------------------------------------------
# Slack by endpoint group
# --------------------------------------------------------------------------
# Endpoints inside a tile belong to that tile, all others (the top's
# registers, clock gates and output ports) to the top.
proc endpoint_group {name} {
    if {[regexp {^(u_tile_\d+)/} $name -> tile]} { return $tile }
    return top
}

proc report_figure {command pattern} {
    with_output_to_variable text { {*}$command -digits 3 }
    if {![regexp $pattern $text -> value]} { error "flat_timing: no figure in '$text'" }
    return $value
}

set channel [open $reports/timing.rpt w]
puts $channel "# timing"
puts $channel [format "total setup %s %s" \
    [report_figure {report_worst_slack -max} {worst slack max (\S+)}] \
    [report_figure {report_tns -max} {tns max (\S+)}]]
puts $channel [format "total hold %s %s" \
    [report_figure {report_worst_slack -min} {worst slack min (\S+)}] \
    [report_figure {report_tns -min} {tns min (\S+)}]]

set groups [concat top $tiles]
foreach group $groups {
    foreach check {setup hold} {
        set worst($group,$check)   INF
        set total($group,$check)   0.0
        set count($group,$check)   0
        set failing($group,$check) 0
    }
}
foreach pin [sta::endpoints] {
    set group [endpoint_group [get_full_name $pin]]
    foreach {check property} {setup slack_max hold slack_min} {
        set slack [get_property $pin $property]
        if {$slack eq "INF"} continue
        incr count($group,$check)
        if {$worst($group,$check) eq "INF" || $slack < $worst($group,$check)} {
            set worst($group,$check) $slack
        }
        if {$slack < 0} {
            set total($group,$check) [expr {$total($group,$check) + $slack}]
            incr failing($group,$check)
        }
    }
}
foreach group $groups {
    foreach check {setup hold} {
        set slack $worst($group,$check)
        if {$slack ne "INF"} { set slack [format %.3f $slack] }
        puts $channel [format "group %-9s %-5s %10s %10.3f %7d %6d" $group $check $slack \
            $total($group,$check) $count($group,$check) $failing($group,$check)]
    }
}
puts $channel "# end"
close $channel

report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $reports/paths_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/paths_hold.rpt

# The worst paths again with input pins, for the path table
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {input_pins fanout} -digits 4 > $reports/paths_table.rpt

# --------------------------------------------------------------------------
# Tile port slack
# --------------------------------------------------------------------------
# The slack at a tile's module pin is that of the worst path through it.
# A pin without a path is reported with its logic value, so that a port
# held by case analysis can be told from one that is not timed.
proc constant_value {pin} {
    with_output_to_variable text { report_constant $pin }
    if {[regexp {^\S+ ([01X])} $text -> value]} { return $value }
    error "flat_timing: no logic value for [get_full_name $pin] in '$text'"
}

set channel [open $reports/ports.rpt w]
puts $channel "# ports"
foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
        set port [string range [get_full_name $pin] [string length $tile/] end]
        if {$port eq "clk"} continue
        set setup [get_property $pin slack_max]
        set hold  [get_property $pin slack_min]
        set value [expr {$setup eq "INF" || $hold eq "INF" ? [constant_value $pin] : "-"}]
        if {$setup ne "INF"} { set setup [format %.3f $setup] }
        if {$hold  ne "INF"} { set hold  [format %.3f $hold] }
        puts $channel [format "port %-16s %-6s %-9s %10s %10s %s" $port [get_property $pin direction] $tile $setup $hold $value]
    }
}
puts $channel "# end"
close $channel

# --------------------------------------------------------------------------
# Clock arrival at the registers
# --------------------------------------------------------------------------
# Arrival of the rising edge at each edge-triggered register, early and
# late. SRAMs and clock gates are no registers of the tree.
set channel [open $reports/clock.rpt w]
puts $channel "# clock"
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_memory] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            puts $channel "unclocked $clock [get_full_name $pin]"
            continue
        }
        set name [get_full_name $pin]
        puts $channel [format "register %-5s %-9s %9.3f %9.3f %s" $clock [endpoint_group $name] $early $late $name]
    }
}
foreach pin $tile_clock_pins {
    puts $channel [format "tile_pin clk   %-9s %9.3f %9.3f" [endpoint_group [get_full_name $pin]] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
puts $channel "# end"
close $channel
