include = ["signoff/vtx_top.limits.toml", "signoff/vtx_top.build.toml"]
# The block at the 137.5 MHz speed grade (7.27 ns). One build serves both grades: signoff/vtx_top_150.toml signs off the
# same layout at the other one, and what the two share is in signoff/vtx_top.build.toml. The functional SDC takes the
# grade's period from CLK_CORE_PERIOD_NS (specification, Speed grades).

[[mode]]
name = "func"
sdc = ["constraints/vtx_top_func.sdc"]
vars = { CLK_CORE_PERIOD_NS = "7.27" }

[[mode]]
name = "shift"
sdc = ["constraints/vtx_top_shift.sdc"]

# The tiles, with the tile's run at the same grade
[[macro]]
name = "vtx_tile"
lef = "build/flow/tile/abstract/vtx_tile.lef"
gds = "build/flow/tile/results/ihp-sg13g2/vtx_tile/base/6_final.gds"
lib = { slow = "build/flow/tile/abstract/vtx_tile_slow.lib", typical = "build/flow/tile/abstract/vtx_tile_typical.lib", fast = "build/flow/tile/abstract/vtx_tile_fast.lib" }
report = "build/signoff/vtx_tile/report.json"

# POWER
# Release 1.3's power goal for the block, four tiles and the SRAMs included (specification, Power)
[[goal]]
figure = "power_mw"
max = 126.5
