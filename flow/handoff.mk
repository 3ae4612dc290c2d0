# HAND-OFF VIEWS
HANDOFF_OUT ?= build/handoff
HANDOFF_THREADS ?= 3
HANDOFF_OPENROAD ?= openroad
HANDOFF_PYTHON ?= python3
HANDOFF_KLAYOUT_PYTHON ?= $(PYTHON_EXE)
HANDOFF_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_LEVELS ?= vtx_tile vtx_top
HANDOFF_MODES ?= func shift
HANDOFF_CORNERS ?= slow typical fast

# ROUTED LEVELS
HANDOFF_ODB_vtx_tile ?= build/flow/tile/results/ihp-sg13g2/vtx_tile/base/6_final.odb
HANDOFF_GDS_vtx_tile ?= build/flow/tile/results/ihp-sg13g2/vtx_tile/base/6_final.gds
HANDOFF_SPEF_vtx_tile ?= build/signoff/vtx_tile/parasitics
# The top after its ECO round (variant eco), with its sign-off's extraction
HANDOFF_TOP_VARIANT ?= eco
HANDOFF_TOP_SIGNOFF ?= vtx_top
HANDOFF_ODB_vtx_top ?= build/flow/top/results/ihp-sg13g2/vtx_top/$(HANDOFF_TOP_VARIANT)/6_final.odb
HANDOFF_GDS_vtx_top ?= build/flow/top/results/ihp-sg13g2/vtx_top/$(HANDOFF_TOP_VARIANT)/6_final.gds
HANDOFF_SPEF_vtx_top ?= build/signoff/$(HANDOFF_TOP_SIGNOFF)/parasitics
# The top times its tiles by the views that its sign-off reads.
HANDOFF_TILE_MODELS ?= build/flow/tile/abstract

# CORNERS
HANDOFF_EXTRACTION_slow = slow_1p08V_125C
HANDOFF_EXTRACTION_typical = typ_1p20V_25C
HANDOFF_EXTRACTION_fast = fast_1p32V_m40C
# The kit characterizes its SRAMs at -55 C for the fast corner, and sign-off pairs those views with the cells at -40 C.
HANDOFF_SRAM_CORNER_slow = slow_1p08V_125C
HANDOFF_SRAM_CORNER_typical = typ_1p20V_25C
HANDOFF_SRAM_CORNER_fast = fast_1p32V_m55C
HANDOFF_SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
HANDOFF_CELLS = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$(HANDOFF_EXTRACTION_$(1)).lib
HANDOFF_LIBS_vtx_tile = $(call HANDOFF_CELLS,$(1))
HANDOFF_LIBS_vtx_top = $(call HANDOFF_CELLS,$(1)) \
  $(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_PLATFORM)/lib/$(sram)_$(HANDOFF_SRAM_CORNER_$(1)).lib) \
  $(HANDOFF_TILE_MODELS)/vtx_tile_$(1).lib

HANDOFF_VIEWS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
  $(foreach corner,$(HANDOFF_CORNERS),$(level)-$(mode)-$(corner))))
# The tile's views that the block's flow and sign-off read (make tile-abstract, both modes' paths in one view) are
# handed off as they are, as vtx_tile_all_CORNER.lib, and read back with the tile's flow SDC.
HANDOFF_TILE_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),vtx_tile-all-$(corner))
HANDOFF_SDC_OF = $(if $(filter all,$(2)),flow/tile/flow.sdc,constraints/$(1)_$(2).sdc)

.PHONY: handoff handoff-views handoff-check handoff-pins $(addprefix handoff-,$(HANDOFF_LEVELS)) \
        $(addprefix handoff-timing-,$(HANDOFF_VIEWS) $(HANDOFF_TILE_VIEWS)) \
        $(addprefix handoff-check-,$(HANDOFF_VIEWS) $(HANDOFF_TILE_VIEWS))

handoff: handoff-views
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-check

handoff-views: $(addprefix handoff-,$(HANDOFF_LEVELS))

# LAYOUT VIEWS AND NETLISTS
define HANDOFF_LEVEL_RULES
handoff-$(1): $(addprefix handoff-timing-,$(filter $(1)-%,$(HANDOFF_VIEWS) $(HANDOFF_TILE_VIEWS)))
	mkdir -p $(HANDOFF_OUT)/$(1)/work
	HANDOFF_LEVEL=$(1) HANDOFF_ODB=$(HANDOFF_ODB_$(1)) HANDOFF_VIEWS=$(HANDOFF_OUT)/$(1)/work \
	  $(HANDOFF_OPENROAD) -exit -no_splash -no_init -threads $(HANDOFF_THREADS) flow/handoff/abstract.tcl \
	  > $(HANDOFF_OUT)/$(1)/work/abstract.log 2>&1 || { tail -20 $(HANDOFF_OUT)/$(1)/work/abstract.log; exit 1; }
	mv $(HANDOFF_OUT)/$(1)/work/$(1).v $(HANDOFF_OUT)/$(1)/work/$(1).pg.v $(HANDOFF_OUT)/$(1)/
	$(HANDOFF_OPENROAD) -python -exit -no_splash -no_init flow/handoff/antenna_lef.py $(HANDOFF_ODB_$(1)) \
	  $(HANDOFF_OUT)/$(1)/work/$(1).abstract.lef $(HANDOFF_OUT)/$(1)/$(1).lef
	$(if $(filter vtx_tile,$(1)),cp $(HANDOFF_GDS_$(1)) $(HANDOFF_OUT)/$(1)/$(1).gds,$(HANDOFF_KLAYOUT_PYTHON) \
	  flow/handoff/gds.py $(HANDOFF_GDS_$(1)) $(HANDOFF_GDS_vtx_tile) $(HANDOFF_OUT)/$(1)/$(1).gds)
	for corner in $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_EXTRACTION_$(corner))); do \
	  cp $(HANDOFF_SPEF_$(1))/$$$$corner.spef $(HANDOFF_OUT)/$(1)/$(1)_$$$$corner.spef || exit 1; \
	done
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call HANDOFF_LEVEL_RULES,$(level))))

# TIMING VIEWS AND PORT CONSTRAINTS
# One session a view (view.sh, which reads it back), and one for its constraints. The constraints need the clock
# port's driver, which the timing view must not have, and a budget with a reference pin cannot be taken back in a
# session. The views and the constraints of the functional mode are at the build's period, the 150 MHz grade's. The
# functional constraints are written at the 137.5 MHz grade's period too, as LEVEL_func137_CORNER.sdc; the views
# serve both grades, since no arc depends on the period.
HANDOFF_SLOW_GRADE_NS = 7.27
define HANDOFF_TIMING_RULES
handoff-timing-$(1)-$(2)-$(3):
	mkdir -p $(HANDOFF_OUT)/$(1)/work
	HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_OPENROAD=$(HANDOFF_OPENROAD) HANDOFF_PYTHON=$(HANDOFF_PYTHON) \
	  flow/handoff/view.sh $(1) $(2) $(3) $(HANDOFF_ODB_$(1)) constraints/$(1)_$(2).sdc \
	  $(HANDOFF_SPEF_$(1))/$(HANDOFF_EXTRACTION_$(3)).spef $(HANDOFF_OUT)/$(1)/$(1)_$(2)_$(3).lib \
	  $(HANDOFF_OUT)/$(1)/work $(call HANDOFF_LIBS_$(1),$(3))
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_ODB=$(HANDOFF_ODB_$(1)) \
	  HANDOFF_LIBS="$(call HANDOFF_LIBS_$(1),$(3))" HANDOFF_SDC=constraints/$(1)_$(2).sdc \
	  HANDOFF_SPEF=$(HANDOFF_SPEF_$(1))/$(HANDOFF_EXTRACTION_$(3)).spef \
	  HANDOFF_PORT_SDC=$(HANDOFF_OUT)/$(1)/$(1)_$(2)_$(3).sdc \
	  $(HANDOFF_OPENROAD) -exit -no_splash -no_init -threads $(HANDOFF_THREADS) flow/handoff/port_constraints.tcl \
	  > $(HANDOFF_OUT)/$(1)/work/$(1)_$(2)_$(3).sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_OUT)/$(1)/work/$(1)_$(2)_$(3).sdc.log; exit 1; }
	$(if $(filter func,$(2)),CLK_CORE_PERIOD_NS=$(HANDOFF_SLOW_GRADE_NS) \
	  HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_ODB=$(HANDOFF_ODB_$(1)) \
	  HANDOFF_LIBS="$(call HANDOFF_LIBS_$(1),$(3))" HANDOFF_SDC=constraints/$(1)_$(2).sdc \
	  HANDOFF_SPEF=$(HANDOFF_SPEF_$(1))/$(HANDOFF_EXTRACTION_$(3)).spef \
	  HANDOFF_PORT_SDC=$(HANDOFF_OUT)/$(1)/$(1)_$(2)137_$(3).sdc \
	  $(HANDOFF_OPENROAD) -exit -no_splash -no_init -threads $(HANDOFF_THREADS) flow/handoff/port_constraints.tcl \
	  > $(HANDOFF_OUT)/$(1)/work/$(1)_$(2)137_$(3).sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_OUT)/$(1)/work/$(1)_$(2)137_$(3).sdc.log; exit 1; })
endef

define HANDOFF_CHECK_RULES
handoff-check-$(1)-$(2)-$(3):
	mkdir -p $(HANDOFF_OUT)/readback
	HANDOFF_THREADS=$(HANDOFF_THREADS) $(HANDOFF_PYTHON) flow/handoff/readback.py \
	  $(HANDOFF_OUT)/$(1)/$(1)_$(2)_$(3).lib --cell $(1) --library $(1)_$(2)_$(3) --odb $(HANDOFF_ODB_$(1)) \
	  --spef $(HANDOFF_SPEF_$(1))/$(HANDOFF_EXTRACTION_$(3)).spef --sdc $(call HANDOFF_SDC_OF,$(1),$(2)) \
	  --libs "$(call HANDOFF_LIBS_$(1),$(3))" --work $(HANDOFF_OUT)/readback \
	  > $(HANDOFF_OUT)/readback/$(1)_$(2)_$(3).txt; \
	status=$$$$?; grep -v '^PASS' $(HANDOFF_OUT)/readback/$(1)_$(2)_$(3).txt; exit $$$$status
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call HANDOFF_TIMING_RULES,$(level),$(mode),$(corner))) \
  $(eval $(call HANDOFF_CHECK_RULES,$(level),$(mode),$(corner))))))

define HANDOFF_TILE_VIEW_RULES
handoff-timing-vtx_tile-all-$(1):
	@test -f $(HANDOFF_TILE_MODELS)/vtx_tile_$(1).lib || { echo "handoff: no tile view $(1), run make tile-abstract"; exit 1; }
	mkdir -p $(HANDOFF_OUT)/vtx_tile
	cp $(HANDOFF_TILE_MODELS)/vtx_tile_$(1).lib $(HANDOFF_OUT)/vtx_tile/vtx_tile_all_$(1).lib
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call HANDOFF_TILE_VIEW_RULES,$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call HANDOFF_CHECK_RULES,vtx_tile,all,$(corner))))

# READ-BACK
# Each timing view against flat timing of its own routed database at its corner, as many side by side as make's -j
# allows. Every view is checked even after one fails (-k), so that one run lists them all, and a view passes only
# on its own PASS line.
HANDOFF_CHECKS = $(HANDOFF_VIEWS) $(HANDOFF_TILE_VIEWS)

handoff-check:
	@mkdir -p $(HANDOFF_OUT)/readback; \
	rm -f $(foreach view,$(HANDOFF_CHECKS),$(HANDOFF_OUT)/readback/$(subst -,_,$(view)).txt); \
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $(addprefix handoff-check-,$(HANDOFF_CHECKS)); \
	failed=""; \
	for view in $(subst -,_,$(HANDOFF_CHECKS)); do \
	  grep -q "^readback $$view: PASS" $(HANDOFF_OUT)/readback/$$view.txt 2>/dev/null || failed="$$failed $$view"; \
	done; \
	grep -h '^readback ' $(HANDOFF_OUT)/readback/*.txt > $(HANDOFF_OUT)/readback.txt || true; \
	if [ -n "$$failed" ]; then echo "HANDOFF READBACK FAIL:$$failed"; exit 1; fi; \
	echo "HANDOFF READBACK PASS"

# PIN TABLES
# Rewrites the tables that doc/integration.rst includes.
HANDOFF_PIN_DOC ?= doc/integration_pins.rst
HANDOFF_TOP_RUN ?= r03
HANDOFF_TILE_RUN ?= r03

handoff-pins:
	$(HANDOFF_OPENROAD) -python -exit -no_splash -no_init flow/handoff/pin_table.py \
	  --level "Block pins" $(HANDOFF_ODB_vtx_top) $(HANDOFF_TOP_RUN) \
	  --level "Tile pins" $(HANDOFF_ODB_vtx_tile) $(HANDOFF_TILE_RUN) $(HANDOFF_PIN_DOC)
