TOP_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(TOP_DIR)/../common/settings.mk

# DESIGN
PROJECT_DIR := $(abspath $(TOP_DIR)/../..)
export TOP_FLOW_DIR = $(abspath $(TOP_DIR))
export DESIGN_NAME = vtx_top
export DESIGN_NICKNAME = vtx_top
# The tile enters as its abstract's Liberty view, so its own sources stay out.
TOP_UNITS = vtx_pkg vtx_clock_gate vtx_scan_lockup vtx_reset_sync vtx_sram_256x48 vtx_sram_256x64 vtx_intake vtx_cluster_store \
            vtx_scheduler vtx_record_fifo vtx_result_packer vtx_result_store vtx_combiner vtx_top
export VERILOG_FILES = $(foreach unit,$(TOP_UNITS),$(PROJECT_DIR)/rtl/$(unit).sv)
export SDC_FILE = $(TOP_FLOW_DIR)/flow.sdc
export FLOW_SDC = $(TOP_FLOW_DIR)/flow.sdc

# MACROS
# The SRAM views are run-time copies made by flow/top.mk, with the read-data capacitance limit mended.
SRAM_CELLS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_LIB_DIR = $(PROJECT_DIR)/build/flow/top/lib
TILE_ABSTRACT_DIR ?= $(PROJECT_DIR)/build/flow/tile/abstract
export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(PLATFORM_DIR)/lef/$(cell).lef) \
                         $(TILE_ABSTRACT_DIR)/vtx_tile.lef
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_LIB_DIR)/$(cell)_slow_1p08V_125C.lib) \
                              $(TILE_ABSTRACT_DIR)/vtx_tile_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_LIB_DIR)/$(cell)_fast_1p32V_m55C.lib) \
                              $(TILE_ABSTRACT_DIR)/vtx_tile_fast.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
TILE_GDS ?= $(PROJECT_DIR)/build/flow/tile/results/ihp-sg13g2/vtx_tile/base/6_final.gds
export ADDITIONAL_GDS = $(foreach cell,$(SRAM_CELLS),$(PLATFORM_DIR)/gds/$(cell).gds) $(TILE_GDS)

# SYNTHESIS
export SYNTH_HIERARCHICAL = 1

# FLOORPLAN
# The outline comes from make top-outline, which derives it from the measured tile, SRAM and logic areas.
export DIE_AREA = 0 0 3123.36 1088.64
export CORE_AREA = 17.76 18.90 3105.60 1069.74
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/ties.tcl
# Every macro is fixed by the floorplan script, which draws its own keep-outs. The automatic placer still runs
# and rejects a tile that does not fit the core with its default halo, so it is given none.
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(TOP_FLOW_DIR)/rows.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_check.tcl

# PLACEMENT
# Every stage that estimates parasitics reads the layer and wire RC fitted to sign-off's extraction (run c01), from
# the placement repair on.
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/../common/layer_rc.tcl
export PLACE_DENSITY = 0.75
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place.tcl

# CLOCK TREE
# The tree is built without its default non-default rule. With double spacing on the trunks of the gated trees,
# the detailed router kept Metal2 spacing markers beside the intake's and the record FIFO's entry clocks for many
# iterations. CTS_ARGS replaces the common flags, so they are repeated here.
# Without a buffer list the builder made every level of sg13g2_buf_16 (6.7 of the top's own 20.7 mW, run r08). The
# list makes it build the tile's tree of sg13g2_buf_8 here too.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) -apply_ndr none \
                  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_macros.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_balance.tcl

# REPAIR MARGINS
# Sign-off's extraction gave one SRAM data input an edge 18 ps over its 0.595 ns limit, which the flow's estimate had
# passed (run p10), so slew repair keeps 10% in hand. With the platform's RC the estimate read setup 0.22 ns kinder
# than sign-off at the median of the worst 200 endpoints, and up to 0.34 ns, so setup repair kept 0.4 ns. With the
# fitted RC it reads 0.03 ns harsher at the median and at most 0.15 ns kinder (run c01), which is the margin kept.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
export SETUP_SLACK_MARGIN = 0.15

# ROUTING
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/detail_route.tcl
