# What the two speed grades' configurations of the block share, signoff/vtx_top.toml (137.5 MHz) and
# signoff/vtx_top_150.toml (150 MHz): one build, its files and the entries that follow the implementation. Each
# grade's file adds its locked limits, its modes with the period, and its power goal.

design = "design.json"
patience = 4

# The flow variant under build/flow/top: eco, which make signoff builds from the routed base by the ECO round, or
# another variant for a trial. An ECO round keeps the netlist of the variant it starts from, so the synthesised
# netlist has a variant of its own.
[vars]
variant = "eco"
synth_variant = "base"

[files]
synth = "build/flow/top/results/ihp-sg13g2/vtx_top/$synth_variant/1_2_yosys.v"
odb = "build/flow/top/results/ihp-sg13g2/vtx_top/$variant/6_final.odb"
gds = "build/flow/top/results/ihp-sg13g2/vtx_top/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis: the west segment between scan_in and the lock-up latches' scan_en gates, the east segment between tile 3's scan_out and scan_out"

# PORTS WITHOUT A LOCKED BUDGET IN A MODE
# The clock and the static controls have drivers only. In func the scan ports
# reach flops through the chains and take the budgets of their edge's
# neighbors; in shift the functional ports take their func budgets.
[[timing.port]]
name = "clk_core"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.1, 2.9]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.3]
load_ff = 20

[[timing.port]]
name = "cl_valid"
modes = ["shift"]
input_ns = [0.1, 2.9]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "cl_data*"
modes = ["shift"]
input_ns = [0.1, 2.9]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "cl_almost_full"
modes = ["shift"]
output_ns = [0.0, 2.9]
load_ff = 10

[[timing.port]]
name = "dec_*"
modes = ["shift"]
output_ns = [0.0, 3.3]
load_ff = 25

# LOCK-UP LATCHES
[[allow]]
what = "latch"
names = ["g_west_lockup*"]
reason = "the west end's segment of each scan chain ends in a lock-up latch, because tile 0 is clocked from another branch"

# FORMAT BITS
[[allow]]
what = "unread_input"
names = ["cl_data[46]", "cl_data[47]", "cl_data[51]", "cl_data[52]", "cl_data[53]", "cl_data[54]", "cl_data[55]", "cl_data[56]", "cl_data[57]", "cl_data[58]", "cl_data[59]", "cl_data[60]", "cl_data[61]"]
reason = "no input word kind uses bits 61:51 or 47:46 (specification, Input stream), so they are ignored"

[[allow]]
what = "constant_output"
names = ["dec_data[0]", "dec_data[1]", "dec_data[2]", "dec_data[3]", "dec_data[4]"]
reason = "bits 4:0 of the decision word are zero (specification, Decision word)"

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.chain"]
modes = ["func"]
reason = "the block's reset is asserted asynchronously and released through the two-stage synchronizer"

