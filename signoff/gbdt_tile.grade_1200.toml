# ==========================================================================
# gbdt_tile.grade_1200.toml  Tile modes and port budgets at 1200 MHz
# ==========================================================================

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/gbdt_tile.func.sdc"]
vars = { SPEED_GRADE = "1200" }

[[mode]]
name = "shift"
sdc  = ["constraints/gbdt_tile.shift.sdc"]
vars = { SPEED_GRADE = "1200" }

# --------------------------------------------------------------------------
# Tile port budgets
# --------------------------------------------------------------------------
# Revised once from the first flat run at this grade (run F6), with the
# load ports budgeted apart as control and data (specification, section on
# tile ports). Scan pins keep 40% of the shift period in shift.
[[timing.port]]
name   = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.350]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 15

[[timing.port]]
name      = "feat_*"
input_ns  = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 15

[[timing.port]]
name      = "load_valid"
input_ns  = [0.0, 0.350]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 15

[[timing.port]]
name      = "load_write"
input_ns  = [0.0, 0.350]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 15

[[timing.port]]
name      = "load_space*"
input_ns  = [0.0, 0.440]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 15

[[timing.port]]
name      = "load_addr*"
input_ns  = [0.0, 0.440]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 15

[[timing.port]]
name      = "load_wdata*"
input_ns  = [0.0, 0.440]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 15

[[timing.port]]
name      = "load_rvalid"
output_ns = [0.0, 0.510]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 15

[[timing.port]]
name      = "load_rdata*"
output_ns = [0.0, 0.240]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 15

[[timing.port]]
name      = "score_*"
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 15

# Scan pins are driven like the top's own scan pins.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.510]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 15

[[timing.port]]
name       = "scan_*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 15
