# ==========================================================================
# gbdt_tile.common.toml  Sign-off settings of the scoring tile
# ==========================================================================
# Shared by the tile's configurations at both speed grades and by its power
# run over the model load (gbdt_tile.idle.toml). Modes and port budgets
# follow the grade, in gbdt_tile.grade_1060.toml and gbdt_tile.grade_1200.toml.

design = "designs/gbdt_tile.json"

[files]
synth = "build/gbdt_tile/synth.v"
def   = "build/gbdt_tile/final.def"
gds   = "build/gbdt_tile/final.gds"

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
