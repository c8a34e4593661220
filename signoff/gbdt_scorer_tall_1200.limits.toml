# Scorer top, tall derivative, at the 1200 MHz grade: the derivative's
# limits with the core clock at 833 ps, the fabric budgets at 65% of it and
# the power goal scaled by 1200/1060

kind = "block"
kit = "asap7"
cells = 26000                      # twice the planned 13,000

[limits]
ir_drop_pct = 2.0                  # top share of the 2.5% rail budget

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.833               # crossings and asynchronous inputs

# Core clock at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

# APB clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Fabric stream ports on the router's crossbar stage, 65% of the period
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.542]
output_ns = [0.0, 0.542]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.542]
output_ns = [0.0, 0.542]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# APB bus
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan, 40% of the shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Sustained workload: one document per 40 cycles
[[goal]]
figure = "bench_cycles_per_doc"
max = 40

# Outline: no larger than the released top, eight tiles in four rows of two
[[goal]]
figure = "die_area_um2"
max = 138000

# Sustained workload at TT, 330 mW scaled by 1200/1060
[[goal]]
figure = "power_mw"
max = 373.6
