# ==========================================================================
# gbdt_tile_1200.toml  Sign-off of the scoring tile at 1200 MHz
# ==========================================================================
# The same build as gbdt_tile.toml, held to the 1200 MHz grade's limits.

include = ["signoff/gbdt_tile_1200.limits.toml", "signoff/gbdt_tile.common.toml",
           "signoff/gbdt_tile.grade_1200.toml"]

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------
# Over the sustained stream alone, with the core clock at this grade's
# period.
[power]
workload = "test=workload +period_ns=0.833"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
