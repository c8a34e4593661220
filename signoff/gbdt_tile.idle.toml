# ==========================================================================
# gbdt_tile.idle.toml  Tile power over the model load of the workload run
# ==========================================================================
# A figure, not a sign-off: power of the same layout over the part of the
# workload run where the clock runs and no document is in flight. The model
# is loaded from 288 ns on, and the first document's beats reach the feature
# stores at 69,096 ns.

include = ["signoff/gbdt_tile.limits.toml", "signoff/gbdt_tile.common.toml",
           "signoff/gbdt_tile.grade_1060.toml"]

[power]
from_ns = 1000
to_ns   = 69000
