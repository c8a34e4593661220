# ==========================================================================
# global_place.tcl  Scorer top timing-driven global placement
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The tie net of the unstitched scan inputs is left alone until stitching.
set_dont_touch [get_nets scan_si_tie]

# The regions hold the stations, and any buffer added now would join no
# region and be pushed out of them, so global placement leaves the netlist
# as it is and repair follows in the next stage.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

save_stage global_place
