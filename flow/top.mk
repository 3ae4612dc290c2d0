# TOP LEVEL FLOW
TOP_WORK := $(CURDIR)/build/flow/top
TOP_THREADS ?= 5
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/vtx_top/base
TOP_REPORTS := $(TOP_WORK)/reports/ihp-sg13g2/vtx_top/base
TOP_EARLY_INPUT := $(TOP_RESULTS)/3_place.odb

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS)

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-outline top-timing top-clock top-images \
  top-unit-picture

# The kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, a unit slip for 64 fF, which stops
# repair_design. The flow reads copies with 0.064 pF.
TOP_SRAM_LIBS := $(foreach cell,RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist, \
  $(foreach corner,slow_1p08V_125C fast_1p32V_m55C,$(TOP_WORK)/lib/$(cell)_$(corner).lib))

$(TOP_WORK)/lib/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

top-synth: $(TOP_SRAM_LIBS)
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

top-cts: top-place
	$(TOP_ORFS) cts

top-grt: top-cts
	$(TOP_ORFS) grt

top-route: top-grt
	$(TOP_ORFS) route

top-final: top-route
	$(TOP_ORFS) finish

# Outline from the measured tile, SRAM and logic areas, for the die figures in config.mk
top-outline: top-synth
	openroad -python -exit -no_splash flow/top/floorplan.py $(TOP_RESULTS)/1_synth.odb

# Critical groups at the slow and fast corners with the sign-off SDC, from the placed design or a later stage
TOP_TIMING_STAGE ?= 3_place
top-timing:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/timing.tcl TIMING_STAGE=$(TOP_TIMING_STAGE)

# Clock arrivals at every flip-flop, SRAM and tile of a stage after the tree
TOP_CLOCK_STAGE ?= 5_1_grt
top-clock:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/clock.tcl CLOCK_STAGE=$(TOP_CLOCK_STAGE)

top-images:
	for stage in 2_floorplan 3_place 4_cts; do \
	  test -f $(TOP_RESULTS)/$$stage.odb || continue; \
	  QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(TOP_RESULTS)/$$stage.odb IMAGE_PREFIX=$(TOP_REPORTS)/$$stage \
	    openroad -gui -no_splash -exit flow/top/images.tcl || exit 1; \
	done
	test ! -f $(TOP_RESULTS)/5_1_grt.odb || QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(TOP_RESULTS)/5_1_grt.odb \
	  IMAGE_PREFIX=$(TOP_REPORTS)/5_1_grt MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  IMAGE_ROUTE_TCL="flow/common/fastroute.tcl flow/top/global_route.tcl" \
	  openroad -gui -no_splash -exit flow/top/images.tcl

# Standard cells and macros of the routed ECO top, coloured by design unit
top-unit-picture:
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(TOP_WORK)/results/ihp-sg13g2/vtx_top/eco/6_final.odb \
	  IMAGE_PREFIX=$(TOP_WORK)/reports/ihp-sg13g2/vtx_top/eco/6_final \
	  openroad -gui -no_splash -exit flow/top/unit_picture.tcl

# ECO ROUND
# Repairs the routed top with sign-off's parasitics (make top-eco-parasitics) in the flow variant eco, then runs
# the flow's finishing steps there. Sign-off reads it with -D variant=eco.
TOP_ECO_SOURCE ?= base
TOP_ECO_VARIANT ?= eco
TOP_ECO_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/vtx_top/$(TOP_ECO_VARIANT)
TOP_ECO_SPEF ?= $(CURDIR)/build/signoff/vtx_top.eco/parasitics
TOP_ECO_MAX_SLEW ?= 0.8
TOP_ECO_BUFFER ?= sg13g2_buf_8
TOP_ECO_CLOCK_SPREAD ?= 0.35
TOP_ECO_SETUP_KEEP ?= 0.1
TOP_ECO_HOLD_KEEP ?= 0.05
TOP_ECO_SETUP_MARGIN ?= 0.08

.PHONY: top-eco-parasitics top-eco top-eco-round

top-eco-parasitics:
	$(SIGNOFF) run signoff/vtx_top.toml -D variant=$(TOP_ECO_SOURCE) --only parasitics --out build/signoff/vtx_top.eco

top-eco:
	test -f $(TOP_ECO_SPEF)/slow_1p08V_125C.spef || { echo "top-eco: run make top-eco-parasitics first"; exit 1; }
	rm -rf $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO_RESULTS)
	cp -a $(TOP_WORK)/results/ihp-sg13g2/vtx_top/$(TOP_ECO_SOURCE)/. $(TOP_ECO_RESULTS)/
	rm -f $(TOP_ECO_RESULTS)/6_*
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl ECO_SPEF_DIR=$(TOP_ECO_SPEF) \
	  ECO_MAX_SLEW=$(TOP_ECO_MAX_SLEW) ECO_BUFFER=$(TOP_ECO_BUFFER) ECO_CLOCK_SPREAD=$(TOP_ECO_CLOCK_SPREAD) \
	  ECO_SETUP_KEEP=$(TOP_ECO_SETUP_KEEP) ECO_HOLD_KEEP=$(TOP_ECO_HOLD_KEEP) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN)
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# The scripted round of make signoff: sign-off's extraction of the routed base, then the round on it
top-eco-round: top-final
	$(MAKE) --no-print-directory top-eco-parasitics TOP_ECO_SOURCE=base
	$(MAKE) --no-print-directory top-eco TOP_ECO_SOURCE=base TOP_ECO_VARIANT=eco
