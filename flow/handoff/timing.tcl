# ==========================================================================
# timing.tcl  One mode and corner of a hand-off timing session
# ==========================================================================

set_thread_count $::env(NUM_CORES)

set platform $::env(PLATFORM_DIR)
set corner   $::env(CORNERS)
set reports  $::env(REPORTS_DIR)
file mkdir $reports

# --------------------------------------------------------------------------
# Libraries of one corner
# --------------------------------------------------------------------------
# The SRAMs have a typical view only, which serves every corner. A block
# read by its own view (the tile under the top, or the top under its
# harness) brings the view of this corner, and the SRAMs inside it.
set tag [string toupper $corner]
define_corners $corner
foreach flavour {L R} {
    foreach {group release suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
        read_liberty -corner $corner \
            $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_$release.lib$suffix
    }
}
if {$::env(BLOCK_LIBS) eq ""} {
    foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}
foreach view $::env(BLOCK_LIBS) {
    read_liberty -corner $corner $view
}

# --------------------------------------------------------------------------
# Netlist, parasitics and constraints
# --------------------------------------------------------------------------
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
if {$::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
}

# The committed constraints count the budgets from the built tree, and
# propagate the clocks themselves once it is marked built. Any other set
# must propagate them on its own.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# --------------------------------------------------------------------------
# Worst slack
# --------------------------------------------------------------------------
proc report_figure {command pattern} {
    with_output_to_variable text { {*}$command -digits 3 }
    if {![regexp $pattern $text -> value]} { error "timing: no figure in '$text'" }
    return $value
}

set channel [open $reports/slack.rpt w]
puts $channel "# slack $::env(DESIGN) $corner"
puts $channel "worst setup [report_figure {report_worst_slack -max} {worst slack max (\S+)}]"
puts $channel "worst hold  [report_figure {report_worst_slack -min} {worst slack min (\S+)}]"

# --------------------------------------------------------------------------
# Slack through each port
# --------------------------------------------------------------------------
# A port without a path is given with its logic value, so that one held by
# case analysis can be told from one that is not timed.
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk pclk}} continue
    set setup [get_property $port slack_max]
    set hold  [get_property $port slack_min]
    if {$setup ne "INF"} { set setup [format %.3f $setup] }
    if {$hold  ne "INF"} { set hold  [format %.3f $hold] }
    puts $channel [format "port %-20s %-6s %10s %10s" $name [get_property $port direction] $setup $hold]
}

# --------------------------------------------------------------------------
# Reference pins
# --------------------------------------------------------------------------
# Clock arrival at each pin that the port budgets count from, read back
# from the constraints as the session holds them. A harness around a timing
# view has no such pin and takes these figures instead.
write_sdc -digits 4 $reports/constraints.sdc
set sdc_channel [open $reports/constraints.sdc]
set references {}
foreach {match name} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} [read $sdc_channel]] {
    lappend references $name
}
close $sdc_channel
foreach name [lsort -unique $references] {
    set pin [get_pins $name]
    puts $channel [format "reference %s %s %s" $name \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
puts $channel "# end"
close $channel

report_checks -path_delay max -group_path_count 5 > $reports/paths_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/paths_hold.rpt
