COMMON_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# PLATFORM
export PLATFORM = ihp-sg13g2

# RUN
# The router's seed is the flow's only one. Threads are pinned so that runs repeat.
export OR_SEED = 1
export NUM_CORES ?= 8
# ABC hangs when TMPDIR is long.
export TMPDIR = /tmp

# CORNERS
# Synthesis maps at the slow corner, and every later stage repairs both.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SPEED GRADE
# The layout is built for the faster grade's period, which the Makefile exports; the SDCs read it too.
ifeq ($(CLK_CORE_PERIOD_NS),)
$(error CLK_CORE_PERIOD_NS is not set: run the flow from the project's Makefile)
endif

# SYNTHESIS
# ABC's area script, which maps for delay, aimed at the period.
export ABC_CLOCK_PERIOD_IN_PS := $(shell awk 'BEGIN { printf "%d", $(CLK_CORE_PERIOD_NS) * 1000 + 0.5 }')
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
export MAKE_TRACKS = $(COMMON_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl

# PLACEMENT
# Scan insertion on this kit is known to work with timing-driven placement off.
export GPL_TIMING_DRIVEN = 0
export BUFFER_PORTS_ARGS = -buffer_cell sg13g2_buf_2

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.08

# ROUTING
export MIN_ROUTING_LAYER = Metal2
# Decap cells break rule M1.b, so fill is plain filler.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
