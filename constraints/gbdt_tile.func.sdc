# ==========================================================================
# gbdt_tile.func.sdc  Scoring tile, functional mode
# ==========================================================================
# Units are ps and fF.

# --------------------------------------------------------------------------
# Core clock
# --------------------------------------------------------------------------
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan shift is off in functional mode, and capture cycles are timed here.
set_case_analysis 0 [get_ports scan_en]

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
# The top's spine stations drive every tile input through a BUFx4, and each
# tile output sees up to 70 um of M4/M5 (0.17 fF/um) and one register pin.
set port_inputs  [get_ports {rst_n feat_* load_valid load_write load_space* load_addr* load_wdata* scan_en scan_in}]
set port_outputs [get_ports {load_rvalid load_rdata* score_* scan_out}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $port_inputs
set_load 15 $port_outputs

# Scan pins are driven like the top's own scan pins.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in}]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# Every tile port faces the spine in both rows, so one set of budgets holds
# for all eight placements. The column station sits in the spine at the
# middle of its column and reaches the far end of a tile's pin edge through
# about 56 um along the edge and up to 14 um across the spine, taken as
# 100 um of wire at most.
#
#   station clock to output, SDFHx1 RVT at SS      100 ps
#   BUFx4 and 100 um of M4/M5                        70 ps
#   station to tile register skew                    30 ps
#   total outside                                   200 ps
#
# Inputs and outputs get 40% of the period (377 ps) outside, almost twice
# that estimate, until the first flat run revises them. The tile keeps
# 538 ps less setup, so each port needs only a register near its pin. The
# minimum delays are 0, so the tile holds hold on its own against any
# station.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 377 $port_inputs
set_input_delay  {*}$outside -min 0   $port_inputs
set_output_delay {*}$outside -max 377 $port_outputs
set_output_delay {*}$outside -min 0   $port_outputs
