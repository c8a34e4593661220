# ==========================================================================
# gbdt_tile.toml  Sign-off configuration of the scoring tile
# ==========================================================================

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
# Scan
# --------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
