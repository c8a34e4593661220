# ==========================================================================
# global_place.tcl  Scoring tile timing-driven global placement
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The tie net of the unstitched scan inputs is left alone until stitching.
set_dont_touch [get_nets scan_si_tie]

global_placement -timing_driven -density $place_density

save_stage global_place
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(RESULTS_DIR)/global_place.v
