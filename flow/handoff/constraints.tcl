# ==========================================================================
# constraints.tcl  Delivered constraints of one level, mode and corner
# ==========================================================================

set_thread_count $::env(NUM_CORES)

set platform $::env(PLATFORM_DIR)
set corner   $::env(CORNERS)
set tag      [string toupper $corner]

# --------------------------------------------------------------------------
# Routed level at one corner
# --------------------------------------------------------------------------
# The committed constraints pick, at each corner, the register nearest the
# mean clock arrival as the reference pin of the budgets, and a different
# register at each. Each corner therefore gets a set of its own.
read_db $::env(ODB_FILE)

define_corners $corner
foreach flavour {L R} {
    foreach {group release suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
        read_liberty -corner $corner \
            $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_$release.lib$suffix
    }
}

# The tiles' views under the top hold their SRAMs.
if {$::env(BLOCK_LIBS) eq ""} {
    foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}
foreach view $::env(BLOCK_LIBS) {
    read_liberty -corner $corner $view
}
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Constraints in plain commands
# --------------------------------------------------------------------------
# The written set is given a banner in place of the timer's own header. A
# driving cell named with its library would tie the set to this corner's
# Liberty, so the library is dropped.
set scratch $::env(OUT_FILE).body
write_sdc -digits 4 $scratch
set channel [open $scratch]
set body [read $channel]
close $channel
file delete $scratch

set body [string range $body [string first "current_design" $body] end]
regsub -all { -library \S+} $body {} body

# The reason given for each exception and case analysis in the committed
# set goes with it, since the written set keeps no comments.
set channel [open $::env(SDC_FILE)]
set reasons {}
set comment {}
foreach line [split [read $channel] \n] {
    if {[string match "#*" $line]} {
        lappend comment $line
    } elseif {[regexp {^(set_case_analysis|set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_disable_timing|set_clock_groups)} $line]} {
        if {[llength $comment] && $comment ni $reasons} { lappend reasons $comment }
    } else {
        set comment {}
    }
}
close $channel

set name [file tail $::env(OUT_FILE)]
set rule [string repeat = 74]
set channel [open $::env(OUT_FILE) w]
puts $channel "# $rule"
puts $channel "# $name  $::env(TITLE)"
puts $channel "# $rule"
puts $channel "# Written by flow/handoff/constraints.tcl from the routed database and"
puts $channel "# [file tail $::env(SDC_FILE)]. Every port budget counts from the clock arrival at"
puts $channel "# its -reference_pin, the register nearest the mean arrival at this corner."
puts $channel "# Units are ps and fF."
puts $channel "#"
puts $channel "# Reasons for the exceptions and case analysis below:"
foreach comment $reasons {
    puts $channel "#"
    foreach line $comment { puts $channel $line }
}
puts $channel ""
puts -nonewline $channel $body
close $channel
