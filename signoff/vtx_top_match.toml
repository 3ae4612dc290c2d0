include = "signoff/vtx_top.limits.toml"
design = "designs/vtx_top_match.json"
patience = 4

# Release 1.2: the match count of the decision word, added by a functional ECO (flow variant match) on release 1.1's
# routed top (variant eco). The equivalence check compares the layout with the patched RTL synthesized in the same
# variant.
[vars]
variant = "match"
synth_variant = "match"

[files]
synth = "build/flow/top/results/ihp-sg13g2/vtx_top/$synth_variant/1_2_yosys.v"
odb = "build/flow/top/results/ihp-sg13g2/vtx_top/$variant/6_final.odb"
gds = "build/flow/top/results/ihp-sg13g2/vtx_top/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vtx_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtx_top_shift.sdc"]

[[macro]]
name = "vtx_tile"
lef = "build/flow/tile/abstract/vtx_tile.lef"
gds = "build/flow/tile/results/ihp-sg13g2/vtx_tile/base/6_final.gds"
lib = { slow = "build/flow/tile/abstract/vtx_tile_slow.lib", typical = "build/flow/tile/abstract/vtx_tile_typical.lib", fast = "build/flow/tile/abstract/vtx_tile_fast.lib" }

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

# RELEASE 1.2 ECO
# Release 1.1's final database is the start (specification, Release 1.2 ECO).
[frozen]
start = "build/flow/top/results/ihp-sg13g2/vtx_top/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_combiner/_7887__296", "u_combiner/_7888__297", "u_combiner/check_match*", "u_combiner/decision_match_count*"]
reason = "the tie cells that held dec_data bits 6 and 5 low are dead and removed, and the new flip-flops of the match count join existing leaves of the clock tree"

[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300
