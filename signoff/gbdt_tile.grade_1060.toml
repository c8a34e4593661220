# ==========================================================================
# gbdt_tile.grade_1060.toml  Tile modes and port budgets at 1060 MHz
# ==========================================================================

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/gbdt_tile.func.sdc"]
vars = { SPEED_GRADE = "1060" }

[[mode]]
name = "shift"
sdc  = ["constraints/gbdt_tile.shift.sdc"]
vars = { SPEED_GRADE = "1060" }

# --------------------------------------------------------------------------
# Tile port budgets
# --------------------------------------------------------------------------
# Revised once from the first flat run across both levels (specification,
# section on tile ports). Scan pins keep 40% of the shift period in shift.
[[timing.port]]
name   = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.520]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 15

[[timing.port]]
name      = "feat_*"
input_ns  = [0.0, 0.540]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 15

[[timing.port]]
name      = "load_*"
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.520]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 15

[[timing.port]]
name      = "score_*"
output_ns = [0.0, 0.230]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 15

# Scan pins are driven like the top's own scan pins.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.590]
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
