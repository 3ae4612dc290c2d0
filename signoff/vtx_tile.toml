include = ["signoff/vtx_tile.limits.toml", "signoff/vtx_tile.build.toml"]
# The tile at the 137.5 MHz speed grade (7.27 ns). One build serves both grades: signoff/vtx_tile_150.toml signs off the
# same layout at the other one, and what the two share is in signoff/vtx_tile.build.toml. The functional SDC takes the
# grade's period from CLK_CORE_PERIOD_NS (specification, Speed grades).

[[mode]]
name = "func"
sdc = ["constraints/vtx_tile_func.sdc"]
vars = { CLK_CORE_PERIOD_NS = "7.27" }

[[mode]]
name = "shift"
sdc = ["constraints/vtx_tile_shift.sdc"]

# POWER
# The top counts this figure for each of its tiles, so it comes from the run with tile 0's traffic under the workload.
[power]
workload = "test=tile_workload"

# Release 1.3's power goal (specification, Power)
[[goal]]
figure = "power_mw"
max = 24.2
