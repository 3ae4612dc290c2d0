# What the two speed grades' configurations of the tile share, signoff/vtx_tile.toml (137.5 MHz) and
# signoff/vtx_tile_150.toml (150 MHz): one build, its files and the entries that follow the implementation. Each
# grade's file adds its locked limits, its modes with the period, and its power goal.

# The tile is judged by its own bench, tb/vtx_tile_tb.sv, against the interface document (Tile ports) and the model's
# pair results. In the top bench the scheduler changes the broadcast lines only together with bc_valid, and the
# neighbors are in reset whenever this tile is, so idle broadcast lines and the tile's outputs in reset never show there.
design = "designs/vtx_tile.json"
patience = 2

# The flow variant under build/flow/tile, for a trial build beside the main one
[vars]
variant = "base"

[files]
synth = "build/flow/tile/results/ihp-sg13g2/vtx_tile/$variant/1_2_yosys.v"
odb = "build/flow/tile/results/ihp-sg13g2/vtx_tile/$variant/6_final.odb"
gds = "build/flow/tile/results/ihp-sg13g2/vtx_tile/$variant/6_final.gds"

# PORT BUDGETS
# One set for every tile port, counted from the mean clock arrival and derived from the neighbor tile's port
# registers across the channel (floorplan notes of the specification).
# The named entries stand ahead of "*", because the first entry that gives a key binds.
[[timing.port]]
name = "clk_core"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.0]    # the top's route from its synchronizer along the corridor

[[timing.port]]
name = "*"
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "sg13g2_buf_2"
load_ff = 10


[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis, and the RTL passes scan_in straight to scan_out"

# EDGE LANES
# Every tile passes its pair and result lanes on shifted by one lane, so one lane of each bus is empty by design.
[[allow]]
what = "constant_output"
names = ["pr_out_valid[3]", "pr_out_last[3]", "pr_out_i[12]", "pr_out_i[13]", "pr_out_i[14]", "pr_out_i[15]", "pr_out_j[12]", "pr_out_j[13]", "pr_out_j[14]", "pr_out_j[15]"]
reason = "the top pair lane leaves every tile empty, because no tile further east issues into it"

[[allow]]
what = "unread_input"
names = ["rs_in_valid[0]", "rs_in_last[0]", "rs_in_vertex[0]", "rs_in_vertex[1]", "rs_in_vertex[2]", "rs_in_vertex[3]", "rs_in_vertex[4]", "rs_in_vertex[5]", "rs_in_vertex[6]", "rs_in_vertex[7]", "rs_in_vertex[8]", "rs_in_vertex[9]", "rs_in_vertex[10]", "rs_in_vertex[11]", "rs_in_vertex[12]", "rs_in_vertex[13]", "rs_in_vertex[14]", "rs_in_vertex[15]"]
reason = "result lane 0 enters every tile empty and is dropped, since each tile puts its own result on the top lane"

# LOCK-UP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lock-up latch, because the next segment at the top is clocked from another branch"
