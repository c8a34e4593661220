# ==========================================================================
# gbdt_scorer_tall.toml  Tall derivative top at 1060 MHz
# ==========================================================================

include = ["signoff/gbdt_scorer_tall.limits.toml", "signoff/gbdt_scorer_tall.bumps.toml",
           "signoff/gbdt_scorer.common.toml"]

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------
[files]
synth = "build/gbdt_scorer_tall/synth.v"
def   = "build/gbdt_scorer_tall/final.def"
gds   = "build/gbdt_scorer_tall/final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/gbdt_scorer.func.sdc"]
vars = { SPEED_GRADE = "1060" }

[[mode]]
name = "shift"
sdc  = ["constraints/gbdt_scorer.shift.sdc"]
vars = { SPEED_GRADE = "1060" }

# --------------------------------------------------------------------------
# Hardened tile
# --------------------------------------------------------------------------
# The tile's sign-off run at the same grade
[[macro]]
name = "gbdt_tile"
lef  = "build/gbdt_tile/views/gbdt_tile.lef"
gds  = "build/gbdt_tile/final.gds"
lib  = { slow = "build/gbdt_tile/views/gbdt_tile_ss.lib", typical = "build/gbdt_tile/views/gbdt_tile_tt.lib", fast = "build/gbdt_tile/views/gbdt_tile_ff.lib" }
report = "build/signoff/gbdt_tile/report.json"

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------
# The workload run loads its model on a fast pclk, so power is taken from a
# run at the signed-off 10 ns, over the sustained stream alone.
[power]
workload = "test=workload +pclk_ns=10.0"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# Release 1.3 target at TT on the sustained workload (specification,
# section 7.1). Each tile counts as its own run's figure.
[[goal]]
figure = "power_mw"
max    = 330.0
