# ==========================================================================
# port_slack.tcl  Slack at each tile port, tile alone
# ==========================================================================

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
# Slack of the worst path through each port
# --------------------------------------------------------------------------
set channel [open $reports/port_slack.rpt w]
puts $channel "# port_slack"
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    set setup [get_property $port slack_max]
    set hold  [get_property $port slack_min]
    if {$setup ne "INF"} { set setup [format %.3f $setup] }
    if {$hold  ne "INF"} { set hold  [format %.3f $hold] }
    puts $channel [format "port %-16s %-6s %10s %10s" $name [get_property $port direction] $setup $hold]
}
puts $channel "# end"
close $channel
