# Scoring tile at the 1200 MHz grade: the tile's limits with the core
# clock at 833 ps and the power goal scaled by 1200/1060

kind = "block"
kit = "asap7"
cells = 46000                      # twice the planned 23,000

[limits]
ir_drop_pct = 0.5                  # tile share of the 2.5% rail budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# 3 mW for each active SRAM
[power.macro_mw]
fakeram7_256x32 = 3.0
fakeram_256x64 = 3.0
fakeregfile_64x64 = 3.0

# Core clock at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at RTL freeze: 115 x 109 um, cells and macros at 53%
[[goal]]
figure = "die_area_um2"
max = 12600

# Sustained workload at TT, 40.0 mW scaled by 1200/1060
[[goal]]
figure = "power_mw"
max = 45.3
