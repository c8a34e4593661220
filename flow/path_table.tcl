# ==========================================================================
# path_table.tcl  Worst setup paths of one routed level
# ==========================================================================

set_thread_count $::env(NUM_CORES)

set platform $::env(PLATFORM_DIR)
set corner   $::env(CORNERS)
set level    $::env(PATH_LEVEL)
set reports  $::env(REPORTS_DIR)
file mkdir $reports

# --------------------------------------------------------------------------
# Libraries of one corner
# --------------------------------------------------------------------------
# The SRAMs have a typical view only, which serves both corners. The top
# reads the tile by its timing view of the same corner.
set tag [string toupper $corner]
define_corners $corner
foreach flavour {L R SL} {
    foreach {group release suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
        set file $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_$release.lib$suffix
        if {[file exists $file]} { read_liberty -corner $corner $file }
    }
}
if {$level eq "tile"} {
    foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
} else {
    read_liberty -corner $corner $::env(TILE_LIB)
}

# --------------------------------------------------------------------------
# Netlist, parasitics and constraints
# --------------------------------------------------------------------------
read_verilog $::env(NETLIST)
link_design [expr {$level eq "tile" ? "gbdt_tile" : "gbdt_scorer"}]
read_spef $::env(LEVEL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Paths
# --------------------------------------------------------------------------
# One path for each endpoint, with input pins, so that wire and cell delay
# can be told apart.
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 20}]
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -fields {input_pins fanout} -digits 4 > $reports/paths_table.rpt
report_worst_slack -max -digits 4 >> $reports/paths_table.rpt
