# ==========================================================================
# wiring_check.tcl  Router's own check of wiring by metal alone
# ==========================================================================

# check_wiring finds opens, dead ends, rings and overlapping wire, which
# the rule check does not mark.
set wiring_faults [check_wiring -verbose]
if {$wiring_faults} { error "wiring_check: check_wiring finds $wiring_faults faults" }
puts "wiring_check: no open, dead end, ring or overlap"
