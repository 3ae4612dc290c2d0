THREADS ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff
OPENROAD ?= openroad

TILE_WORK = build/flow/tile
TILE_RESULTS = $(TILE_WORK)/results/ihp-sg13g2/vtx_tile/base
TILE_LOGS = $(TILE_WORK)/logs/ihp-sg13g2/vtx_tile/base
TILE_PLAN = $(TILE_WORK)/plan
TILE_ABSTRACT = $(TILE_WORK)/abstract
TILE_CI = $(TILE_WORK)/ci
TILE_SIGNOFF ?= signoff/vtx_tile.toml
TILE_SYNTH_ODB = $(TILE_RESULTS)/1_synth.odb
TILE_PLACED_ODB = $(TILE_RESULTS)/3_place.odb
TILE_FINAL_ODB = $(TILE_RESULTS)/6_final.odb
# The views follow the routed tile, or the placed one before it is routed (CI).
TILE_ABSTRACT_ODB = $(lastword $(wildcard $(TILE_PLACED_ODB) $(TILE_FINAL_ODB)))
TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/tile/config.mk \
            WORK_HOME=$(TILE_WORK) FLOW_VARIANT=base NUM_CORES=$(THREADS)

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-abstract tile-images ci-tile

# SYNTHESIS AND PLAN
tile-synth:
	$(TILE_ORFS) synth
	$(OPENROAD) -python -exit -no_splash -no_init flow/tile/floorplan.py $(TILE_SYNTH_ODB) $(TILE_PLAN) \
	  > $(TILE_PLAN).log 2>&1 || { cat $(TILE_PLAN).log; exit 1; }
	tail -3 $(TILE_PLAN).log

# LAYOUT
tile-floorplan: tile-synth
	$(TILE_ORFS) floorplan

tile-place: tile-synth
	$(TILE_ORFS) place

tile-cts: tile-synth
	$(TILE_ORFS) cts

tile-route: tile-synth
	$(TILE_ORFS) route

tile-final: tile-synth
	$(TILE_ORFS) finish

# ABSTRACT
# The tile's LEF and its Liberty view at each corner, which the top's flow and sign-off read and the hand-off gives.
# Each view comes from the one writer of flow/handoff (view.sh): one corner a session, from sign-off's extraction
# of the routed tile (make tile-abstract runs it), clock-to-output tables and clock tree arcs measured, and read back
# against flat timing of the tile before the top reads it. A placed tile gets its placement estimate and ideal
# clocks. The views hold the paths of both modes: the flow's SDC leaves scan_en free, because the top's sign-off
# times its shift mode with the same views. The LEF carries the pins' antenna areas, so the top's antenna repair
# sees the tile's gates and diodes.
TILE_VIEW_SDC = flow/tile/flow.sdc
TILE_VIEW_CORNERS = slow typical fast
TILE_VIEW_SPEF = build/signoff/vtx_tile.views/parasitics
# Three sessions side by side, two threads each
TILE_VIEW_THREADS = 2
TILE_VIEW_EXTRACTION_slow = slow_1p08V_125C
TILE_VIEW_EXTRACTION_typical = typ_1p20V_25C
TILE_VIEW_EXTRACTION_fast = fast_1p32V_m40C

tile-abstract:
	@test -n "$(TILE_ABSTRACT_ODB)" || { echo "tile-abstract: no placed tile yet, run make tile-place"; exit 1; }
	rm -rf $(TILE_ABSTRACT)
	mkdir -p $(TILE_ABSTRACT)/work
	$(if $(filter %6_final.odb,$(TILE_ABSTRACT_ODB)),$(SIGNOFF) run $(TILE_SIGNOFF) --only parasitics \
	  --out $(dir $(TILE_VIEW_SPEF)) > $(TILE_ABSTRACT)/work/parasitics.log 2>&1 \
	  || { tail -20 $(TILE_ABSTRACT)/work/parasitics.log; exit 1; })
	pids=""; \
	for corner in $(TILE_VIEW_CORNERS); do \
	  case $$corner in slow) extraction=$(TILE_VIEW_EXTRACTION_slow);; typical) extraction=$(TILE_VIEW_EXTRACTION_typical);; \
	    fast) extraction=$(TILE_VIEW_EXTRACTION_fast);; esac; \
	  spef=$(if $(filter %6_final.odb,$(TILE_ABSTRACT_ODB)),$(TILE_VIEW_SPEF)/$$extraction.spef,estimate); \
	  HANDOFF_THREADS=$(TILE_VIEW_THREADS) flow/handoff/view.sh vtx_tile all $$corner $(TILE_ABSTRACT_ODB) \
	    $(TILE_VIEW_SDC) $$spef $(TILE_ABSTRACT)/vtx_tile_$$corner.lib $(TILE_ABSTRACT)/work \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$$extraction.lib > $(TILE_ABSTRACT)/work/$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=""; for pid in $$pids; do wait $$pid || failed=1; done; \
	cat $(TILE_ABSTRACT)/work/*.log | grep -h "^readback \|view.sh\|^FAIL" ; \
	test -z "$$failed" || { echo "tile-abstract: a view failed"; exit 1; }
	HANDOFF_LEVEL=vtx_tile HANDOFF_ODB=$(TILE_ABSTRACT_ODB) HANDOFF_VIEWS=$(TILE_ABSTRACT)/work \
	  $(OPENROAD) -exit -no_splash -no_init -threads $(THREADS) flow/handoff/abstract.tcl \
	  > $(TILE_ABSTRACT)/work/abstract.log 2>&1 || { tail -20 $(TILE_ABSTRACT)/work/abstract.log; exit 1; }
	$(OPENROAD) -python -exit -no_splash -no_init flow/handoff/antenna_lef.py $(TILE_ABSTRACT_ODB) \
	  $(TILE_ABSTRACT)/work/vtx_tile.abstract.lef $(TILE_ABSTRACT)/vtx_tile.lef

# PICTURES
tile-images:
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(TILE_FINAL_ODB) IMAGE_PREFIX=$(TILE_WORK)/reports/ihp-sg13g2/vtx_tile/base/6_final \
	  $(OPENROAD) -gui -no_splash -exit flow/tile/images.tcl

# CI
# Each mode's SDC is read in a session of its own on the placed tile: a name that matches nothing or an
# unconstrained endpoint fails, and so do an illegal macro and an unconnected supply pin.
ci-tile: tile-place
	mkdir -p $(TILE_CI)
	for sdc in constraints/vtx_tile_func.sdc constraints/vtx_tile_shift.sdc; do \
	  TILE_ODB=$(TILE_PLACED_ODB) CHECK_SDC=$$sdc \
	  $(OPENROAD) -exit -no_splash -no_init -threads $(THREADS) flow/tile/ci_constraints.tcl \
	    > $(TILE_CI)/$$(basename $$sdc .sdc).log 2>&1 || { tail -20 $(TILE_CI)/$$(basename $$sdc .sdc).log; exit 1; }; \
	  tail -1 $(TILE_CI)/$$(basename $$sdc .sdc).log; \
	done
	TILE_ODB=$(TILE_PLACED_ODB) TILE_DEF=$(TILE_CI)/3_place.def \
	  $(OPENROAD) -exit -no_splash -no_init -threads $(THREADS) flow/tile/ci_layout.tcl \
	  > $(TILE_CI)/layout.log 2>&1 || { grep FAIL $(TILE_CI)/layout.log; exit 1; }
	tail -1 $(TILE_CI)/layout.log
	$(SIGNOFF) run $(TILE_SIGNOFF) --early $(TILE_PLACED_ODB)
	$(PYTHON) flow/check_floorplan.py --def $(TILE_CI)/3_place.def --config flow/tile/config.mk \
	  --limits signoff/vtx_tile.limits.toml
	$(OPENROAD) -python -exit -no_splash -no_init flow/check_diodes.py $(TILE_PLACED_ODB)
