# ==========================================================================
# gbdt_tile.toml  Sign-off configuration of the scoring tile
# ==========================================================================

include = ["signoff/gbdt_tile.limits.toml", "signoff/gbdt_tile.common.toml",
           "signoff/gbdt_tile.grade_1060.toml"]

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------
# Over the sustained stream alone, as at the top: the workload run spends
# most of its time loading the model, with no document in flight.
[power]
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"

# Release 1.3 target at TT on the sustained workload (specification,
# section 7.1)
[[goal]]
figure = "power_mw"
max    = 40.0
