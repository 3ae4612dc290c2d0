include = ["signoff/vtx_tile_150.limits.toml", "signoff/vtx_tile.build.toml"]
# The tile at the 150 MHz speed grade (6.666 ns). One build serves both grades: signoff/vtx_tile.toml signs off the
# same layout at the other one, and what the two share is in signoff/vtx_tile.build.toml. The functional SDC takes the
# grade's period from CLK_CORE_PERIOD_NS (specification, Speed grades).

[[mode]]
name = "func"
sdc = ["constraints/vtx_tile_func.sdc"]
vars = { CLK_CORE_PERIOD_NS = "6.666" }

[[mode]]
name = "shift"
sdc = ["constraints/vtx_tile_shift.sdc"]

# POWER
# The top counts this figure for each of its tiles, so it comes from the run with tile 0's traffic under the workload,
# at this grade's period, which the bench reads ahead of the one that sign-off adds.
[power]
workload = "test=tile_workload +period_ns=6.666"

# The 150 MHz grade's power goal: release 1.3's energy per cycle at 150 MHz (specification, Power)
[[goal]]
figure = "power_mw"
max = 26.4
