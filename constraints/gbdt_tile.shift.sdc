# ==========================================================================
# gbdt_tile.shift.sdc  Scoring tile, scan shift mode
# ==========================================================================
# Units are ps and fF.

# --------------------------------------------------------------------------
# Shift clock
# --------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# --------------------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# --------------------------------------------------------------------------
# Port environment
# --------------------------------------------------------------------------
set port_inputs  [get_ports {rst_n feat_* load_valid load_write load_space* load_addr* load_wdata*}]
set port_outputs [get_ports {load_rvalid load_rdata* score_*}]
set scan_inputs  [get_ports {scan_en scan_in}]
set scan_outputs [get_ports scan_out]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $port_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $scan_inputs
set_load 15 $port_outputs
set_load 15 $scan_outputs

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# Every port gets 40% of the shift period outside. The scan enable is left
# free, so that its tree is timed into every SE pin and clock gate from the
# same budget. Capture cycles are timed in functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 4000 $port_inputs
set_input_delay  {*}$outside -min 0    $port_inputs
set_input_delay  {*}$outside -max 4000 $scan_inputs
set_input_delay  {*}$outside -min 0    $scan_inputs
set_output_delay {*}$outside -max 4000 $port_outputs
set_output_delay {*}$outside -min 0    $port_outputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min 0    $scan_outputs
