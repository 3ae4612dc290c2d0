TILE_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(TILE_DIR)/../common/settings.mk

# DESIGN
export DESIGN_NAME = vtx_tile
export DESIGN_NICKNAME = vtx_tile
export VERILOG_FILES = rtl/vtx_pkg.sv \
                       $(sort $(wildcard rtl/vtx_tile*.sv)) \
                       rtl/vtx_pair_geometry.sv \
                       rtl/vtx_vertex_product.sv \
                       rtl/vtx_normalize.sv \
                       rtl/vtx_isqrt.sv \
                       rtl/vtx_vertex_scale.sv \
                       rtl/vtx_clock_gate.sv \
                       rtl/vtx_reset_sync.sv
export SDC_FILE = $(TILE_DIR)/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# SYNTHESIS
export SYNTH_HIERARCHICAL = 1

# FLOORPLAN
# The die, core and pin plan come from flow/tile/floorplan.py, run on the synthesized netlist.
TILE_PLAN_DIR ?= build/flow/tile/plan
-include $(TILE_PLAN_DIR)/vtx_tile_floorplan.mk
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(TILE_PLAN_DIR)/vtx_tile_pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_replace.tcl
export PDN_TCL = $(TILE_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.65
export SCAN_CHAINS = 4
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_DIR)/pin_band.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_chains.tcl
export POST_RESIZE_TCL = $(COMMON_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_DIR)/post_detail_place.tcl

# CLOCK TREE
# The tree is built without its default non-default rule. Double spacing on the upper levels of the 38 trees left
# a third of the last routing markers on those nets, in the cluster file where 16 gated trees cross the read
# multiplexers. CTS_ARGS replaces the common flags, so they are repeated here.
# Without a buffer list the builder made every level of sg13g2_buf_16, 8.9 of the tile's 26.9 mW (run r08). With
# buf_8 as its largest buffer it builds a buf_8 tree at 5.4 mW (run w01). Trees of buf_4 cost 0.27 ns of setup slack
# and doubled the skew (run w02).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) -apply_ndr none \
                  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8
export POST_CTS_TCL = $(TILE_DIR)/post_cts.tcl

# ROUTING
export MAX_ROUTING_LAYER = Metal4
export PRE_GLOBAL_ROUTE_TCL = $(TILE_DIR)/pre_global_route.tcl
