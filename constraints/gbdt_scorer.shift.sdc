# ==========================================================================
# gbdt_scorer.shift.sdc  Scorer top, scan shift mode
# ==========================================================================
# Units are ps and fF.

# --------------------------------------------------------------------------
# Speed grade
# --------------------------------------------------------------------------
# The crossings keep the bound of one core clock period of the grade that
# the environment gives, 1060 or 1200 MHz.
set speed_grade $::env(SPEED_GRADE)
if {$speed_grade ni {1060 1200}} { error "speed grade $speed_grade is neither 1060 nor 1200" }
set core_period [dict get {1060 943 1200 833} $speed_grade]

# --------------------------------------------------------------------------
# Shift clocks
# --------------------------------------------------------------------------
# The tester shifts both domains at 10 ns. Chains never cross between them.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# --------------------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The tiles' timing views rest on SRAM models that exist at the typical
# corner only, so the tiles carry twice the derate. The SRAMs themselves
# take it where the tiles are read flat.
set typical_only [get_cells u_tile_*]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only
set sram_cells [get_lib_cells -quiet {*/fakeram7_256x32 */fakeram_256x64 */fakeregfile_64x64}]
if {[llength $sram_cells] > 0} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late  1.10 -cell_delay $sram_cells
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------
# Chains 0 to 8 shift on clk and chain 9 on pclk. The tester drives both
# clocks in phase and takes 40% of the shift period on either side. The scan
# enable is left free and timed against clk, into every tile and into every
# SE pin of the top, those of chain 9 included.
set clk_scan_inputs   [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set clk_scan_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set pclk_scan_inputs  [get_ports {scan_in[9]}]
set pclk_scan_outputs [get_ports {scan_out[9]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk rst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat [get_ports {pclk presetn}] $clk_scan_inputs $pclk_scan_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival clk]
set_input_delay  {*}$shift_clock -max 4000 $clk_scan_inputs
set_input_delay  {*}$shift_clock -min 0    $clk_scan_inputs
set_output_delay {*}$shift_clock -max 4000 $clk_scan_outputs
set_output_delay {*}$shift_clock -min 0    $clk_scan_outputs

set apb_clock [at_mean_arrival pclk]
set_input_delay  {*}$apb_clock -max 4000 $pclk_scan_inputs
set_input_delay  {*}$apb_clock -min 0    $pclk_scan_inputs
set_output_delay {*}$apb_clock -max 4000 $pclk_scan_outputs
set_output_delay {*}$apb_clock -min 0    $pclk_scan_outputs

# --------------------------------------------------------------------------
# Functional ports
# --------------------------------------------------------------------------
# The stream and APB registers still drive their ports while the chains
# shift. Those ports keep their functional budgets and drivers.
set fabric_inputs  [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast m_axis_tready}]
set fabric_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tlast}]
set apb_inputs     [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs    [get_ports {apb_prdata* apb_pready apb_pslverr}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $fabric_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $apb_inputs

set_input_delay  {*}$shift_clock -max 613  $fabric_inputs
set_input_delay  {*}$shift_clock -min 0    $fabric_inputs
set_output_delay {*}$shift_clock -max 613  $fabric_outputs
set_output_delay {*}$shift_clock -min 0    $fabric_outputs
set_input_delay  {*}$apb_clock   -max 4500 $apb_inputs
set_input_delay  {*}$apb_clock   -min 0    $apb_inputs
set_output_delay {*}$apb_clock   -max 4500 $apb_outputs
set_output_delay {*}$apb_clock   -min 0    $apb_outputs

# --------------------------------------------------------------------------
# Resets and crossings
# --------------------------------------------------------------------------
set_input_delay -clock clk  0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# Both resets assert asynchronously and release through two-flop
# synchronizers, so each is bounded by one clk period and has no hold check.
set_max_delay $core_period -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# The synchronizers between clk and pclk still sample in shift mode. Their
# crossings keep the functional bound of one clk period and no hold check.
# The bound starts at the registers, so that scan_en into chain 9 is timed
# as a shift path against pclk.
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock clk]  -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock pclk] -to [get_clocks clk]
set_false_path -hold -from [all_registers -clock clk]  -to [get_clocks pclk]
set_false_path -hold -from [all_registers -clock pclk] -to [get_clocks clk]
