# ==========================================================================
# synth.tcl  Synthesis of a hardened block to ASAP7 cells
# ==========================================================================
# Settings come from the environment, set by tools.mk.

set top      $env(SYNTH_TOP)
set out_dir  $env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $env(SYNTH_THREADS)

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
# Standard cells first, since the first file sets the units (ps, fF); the
# macros' views, in ns and pF, come last.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# DFFHQx4 and the asynchronous flops have no scan twin, latches and negative
# edge flops have no place in the core, and scan flops and clock gates are
# added or instantiated by the flow, never inferred.
set_dont_use $env(SYNTH_DONT_USE)

# --------------------------------------------------------------------------
# Design rules
# --------------------------------------------------------------------------
# Registers stay as written so that every register of the RTL has a flop of
# its own name, and no flop holds the complement of its register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# --------------------------------------------------------------------------
# Read and link
# --------------------------------------------------------------------------
set defines {}
foreach name $env(SYNTH_DEFINES) {
    lappend defines -define $name=1
}
read_rtl -top $top {*}$defines {*}$env(SYNTH_RTL)
link_design $top
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# --------------------------------------------------------------------------
# Synthesize
# --------------------------------------------------------------------------
synthesize -stages $out_dir/stages

write_netlist $out_dir/synth.v

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
report_cell_usage          > $out_dir/synth_cells.rpt
report_design_area        >> $out_dir/synth_cells.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt
report_wns                >> $out_dir/synth_timing.rpt
report_tns                >> $out_dir/synth_timing.rpt
