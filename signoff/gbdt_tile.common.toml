# ==========================================================================
# gbdt_tile.common.toml  Sign-off settings of the scoring tile
# ==========================================================================
# Shared by the tile's configuration and by its power run over the model
# load (gbdt_tile.idle.toml), which differ only in the power window.

include = "signoff/gbdt_tile.limits.toml"
design  = "designs/gbdt_tile.json"

[files]
synth = "build/gbdt_tile/synth.v"
def   = "build/gbdt_tile/final.def"
gds   = "build/gbdt_tile/final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/gbdt_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gbdt_tile.shift.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# --------------------------------------------------------------------------
# Clock gate models
# --------------------------------------------------------------------------
# The project's models of the two clock gate cells replace the latch that is
# built from their Liberty, with the same function. Simulated as a latch, the
# gates' enable logic is settled again at every clock change, and the bench
# takes a quarter longer (run B9).
[sim]
models = ["macros/ICGx1_ASAP7_75t_R.sv", "macros/ICGx4_ASAP7_75t_R.sv"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# --------------------------------------------------------------------------
# Tile port budgets
# --------------------------------------------------------------------------
# One set for all eight placements, revised once from the first flat run
# (specification, section on tile ports). Scan pins keep 40% of the shift
# period in shift.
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
