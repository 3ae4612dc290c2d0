include = ["signoff/vtx_top_150.limits.toml", "signoff/vtx_top.build.toml"]
# The block at the 150 MHz speed grade (6.666 ns). One build serves both grades: signoff/vtx_top.toml signs off the
# same layout at the other one, and what the two share is in signoff/vtx_top.build.toml. The functional SDC takes the
# grade's period from CLK_CORE_PERIOD_NS (specification, Speed grades).

[[mode]]
name = "func"
sdc = ["constraints/vtx_top_func.sdc"]
vars = { CLK_CORE_PERIOD_NS = "6.666" }

[[mode]]
name = "shift"
sdc = ["constraints/vtx_top_shift.sdc"]

# The tiles, with the tile's run at the same grade
[[macro]]
name = "vtx_tile"
lef = "build/flow/tile/abstract/vtx_tile.lef"
gds = "build/flow/tile/results/ihp-sg13g2/vtx_tile/base/6_final.gds"
lib = { slow = "build/flow/tile/abstract/vtx_tile_slow.lib", typical = "build/flow/tile/abstract/vtx_tile_typical.lib", fast = "build/flow/tile/abstract/vtx_tile_fast.lib" }
report = "build/signoff/vtx_tile_150/report.json"

# POWER
# The workload at this grade's period, which the bench reads ahead of the one that sign-off adds
[power]
workload = "test=workload +period_ns=6.666"

# The 150 MHz grade's power goal for the block, four tiles and the SRAMs included: release 1.3's energy per
# cycle at 150 MHz (specification, Power)
[[goal]]
figure = "power_mw"
max = 138.0
