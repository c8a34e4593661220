# ==========================================================================
# gbdt_tile.func.sdc  Scoring tile, functional mode
# ==========================================================================
# Units are ps and fF.

# --------------------------------------------------------------------------
# Speed grade
# --------------------------------------------------------------------------
# One layout is signed off at two speed grades, 1060 and 1200 MHz. The
# grade comes from the environment and sets the period and port budgets.
set speed_grade $::env(SPEED_GRADE)
if {$speed_grade ni {1060 1200}} { error "speed grade $speed_grade is neither 1060 nor 1200" }

# --------------------------------------------------------------------------
# Core clock
# --------------------------------------------------------------------------
set clock_period [dict get {1060 943 1200 833} $speed_grade]
create_clock -name clk -period $clock_period [get_ports clk]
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
# for all eight placements. At each grade the budgets were revised once,
# from the first flat run across both levels at that grade (runs F1 and F6),
# and are not revised again. The outside delay that a port sees is its old
# budget (40% of the period) plus its slack with the tile alone less its
# flat slack. Each interface takes the worst outside delay of its ports in
# any placement, plus 40 ps for the change of the tiles' clock offset
# between top layouts, rounded up to 10 ps. At 1200 MHz the load ports are
# budgeted apart as control and data, whose paths inside the tile differ.
#
#   interface            1060 MHz   1200 MHz
#   feature inputs         540 ps     470 ps
#   load control inputs    500 ps     350 ps
#   load data inputs       500 ps     440 ps
#   reset                  520 ps     350 ps
#   scan inputs            590 ps     550 ps
#   load valid output      520 ps     510 ps
#   load data outputs      520 ps     240 ps
#   score outputs          230 ps     400 ps
#   scan output            510 ps     510 ps
#
# The minimum delays stay 0, so the tile holds hold on its own against any
# station.
set port_budgets [dict get {
    1060 {feature_in 540 load_control_in 500 load_data_in 500 reset_in 520 scan_in 590
          load_valid_out 520 load_data_out 520 score_out 230 scan_out 510}
    1200 {feature_in 470 load_control_in 350 load_data_in 440 reset_in 350 scan_in 550
          load_valid_out 510 load_data_out 240 score_out 400 scan_out 510}
} $speed_grade]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set feature_inputs      [get_ports feat_*]
set load_control_inputs [get_ports {load_valid load_write}]
set load_data_inputs    [get_ports {load_space* load_addr* load_wdata*}]
set load_valid_output   [get_ports load_rvalid]
set load_data_outputs   [get_ports load_rdata*]
set score_outputs       [get_ports score_*]

set_input_delay  {*}$outside -max [dict get $port_budgets feature_in]      $feature_inputs
set_input_delay  {*}$outside -max [dict get $port_budgets load_control_in] $load_control_inputs
set_input_delay  {*}$outside -max [dict get $port_budgets load_data_in]    $load_data_inputs
set_input_delay  {*}$outside -max [dict get $port_budgets reset_in]        [get_ports rst_n]
set_input_delay  {*}$outside -max [dict get $port_budgets scan_in]         [get_ports {scan_en scan_in}]
set_input_delay  {*}$outside -min 0                                        $port_inputs

set_output_delay {*}$outside -max [dict get $port_budgets load_valid_out]  $load_valid_output
set_output_delay {*}$outside -max [dict get $port_budgets load_data_out]   $load_data_outputs
set_output_delay {*}$outside -max [dict get $port_budgets score_out]       $score_outputs
set_output_delay {*}$outside -max [dict get $port_budgets scan_out]        [get_ports scan_out]
set_output_delay {*}$outside -min 0                                        $port_outputs
