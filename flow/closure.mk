# SETUP PATHS BY CLASS
# Each level's setup endpoints by class, with the worst path's depth, buffers and skew, at the slow corner: the
# routed levels with sign-off's extraction (CLOSURE_GRADE names the sign-off run whose parasitics are read), or the
# synthesized netlists with ideal clocks (CLOSURE_STAGE=synth).
CLOSURE_STAGE ?= routed
CLOSURE_GRADE ?= _150
CLOSURE_OUT ?= build/closure
CLOSURE_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CLOSURE_CELLS = $(CLOSURE_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
CLOSURE_TOP_LIBS = $(CLOSURE_CELLS) build/flow/tile/abstract/vtx_tile_slow.lib \
  $(foreach cell,RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(TOP_WORK)/lib/$(cell)_slow_1p08V_125C.lib)
CLOSURE_ODB_vtx_tile = $(if $(filter synth,$(CLOSURE_STAGE)),$(TILE_RESULTS)/1_synth.odb,$(TILE_FINAL_ODB))
CLOSURE_ODB_vtx_top = $(if $(filter synth,$(CLOSURE_STAGE)),$(TOP_RESULTS)/1_synth.odb,$(TOP_ECO_RESULTS)/6_final.odb)

.PHONY: closure-classes

closure-classes: $(TOP_SRAM_LIBS)
	mkdir -p $(CLOSURE_OUT)
	for level in vtx_tile vtx_top; do \
	  odb=$$( [ $$level = vtx_tile ] && echo $(CLOSURE_ODB_vtx_tile) || echo $(CLOSURE_ODB_vtx_top) ); \
	  libs="$$( [ $$level = vtx_tile ] && echo $(CLOSURE_CELLS) || echo $(CLOSURE_TOP_LIBS) )"; \
	  spef=$(if $(filter synth,$(CLOSURE_STAGE)),,build/signoff/$$level$(CLOSURE_GRADE)/parasitics/slow_1p08V_125C.spef); \
	  PC_LEVEL=$$level PC_ODB=$$odb PC_LIBS="$$libs" PC_SPEF=$$spef PC_SDC=constraints/$${level}_func.sdc \
	    PC_WINDOW=$(if $(filter synth,$(CLOSURE_STAGE)),10,1.0) PC_OUT=$(CLOSURE_OUT)/$$level.$(CLOSURE_STAGE).tsv \
	    $(OPENROAD) -no_splash -exit -threads $(THREADS) flow/closure/path_classes.tcl \
	    > $(CLOSURE_OUT)/$$level.$(CLOSURE_STAGE).log 2>&1 || { tail -5 $(CLOSURE_OUT)/$$level.$(CLOSURE_STAGE).log; exit 1; }; \
	  tail -1 $(CLOSURE_OUT)/$$level.$(CLOSURE_STAGE).log; \
	  column -t -s "$$(printf '\t')" $(CLOSURE_OUT)/$$level.$(CLOSURE_STAGE).tsv; \
	done

# TILE EDGES, FLAT AND WITH THE VIEWS
# Each tile edge's worst path in the flat design and with the tiles' views, split into launch clock, clock-to-output,
# wire, constraint and capture clock, with the edge rates and loads at the tiles' pins. It reads the netlists that
# make check-flat-timing writes, sign-off's extraction of both levels and the views in EDGE_VIEWS.
EDGE_OUT ?= build/closure/edges
EDGE_TAG ?= run
EDGE_VIEWS ?= build/flow/tile/abstract
EDGE_NETLISTS = $(CHECK_BUILD)/timing
EDGE_LIBS_slow = $(CLOSURE_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach cell,RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(TOP_WORK)/lib/$(cell)_slow_1p08V_125C.lib)
EDGE_LIBS_fast = $(CLOSURE_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach cell,RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(TOP_WORK)/lib/$(cell)_fast_1p32V_m55C.lib)
EDGE_EXTRACTION_slow = slow_1p08V_125C
EDGE_EXTRACTION_fast = fast_1p32V_m40C

.PHONY: edge-table

edge-table: $(TOP_SRAM_LIBS)
	@test -f $(EDGE_NETLISTS)/vtx_top.v -a -f $(EDGE_NETLISTS)/vtx_tile.v \
	  || { echo "edge-table: no netlists in $(EDGE_NETLISTS), run make check-flat-timing"; exit 1; }
	mkdir -p $(EDGE_OUT)
	pids=""; \
	for mode in func shift; do for corner in slow fast; do for kind in flat view; do \
	  case $$corner in slow) check=max; libs="$(EDGE_LIBS_slow)"; extraction=$(EDGE_EXTRACTION_slow);; \
	    fast) check=min; libs="$(EDGE_LIBS_fast)"; extraction=$(EDGE_EXTRACTION_fast);; esac; \
	  [ $$kind = view ] && libs="$$libs $(EDGE_VIEWS)/vtx_tile_$$corner.lib"; \
	  CHECK_LIBS="$$libs" CHECK_CORNER=$$corner CHECK_PATH_DELAY=$$check CHECK_TOP_NETLIST=$(EDGE_NETLISTS)/vtx_top.v \
	    CHECK_TILE_NETLIST="$$( [ $$kind = flat ] && echo $(EDGE_NETLISTS)/vtx_tile.v )" \
	    CHECK_TOP_SPEF=build/signoff/$(CHECK_TOP_SIGNOFF)/parasitics/$$extraction.spef \
	    CHECK_TILE_SPEF=build/signoff/vtx_tile/parasitics/$$extraction.spef \
	    CHECK_SDC=constraints/vtx_top_$$mode.sdc CHECK_PROPAGATED=1 \
	    sta -no_splash -exit -threads 1 flow/closure/edge_paths.tcl > $(EDGE_OUT)/$(EDGE_TAG)_$${mode}_$${corner}_$$kind.txt 2>&1 & \
	  pids="$$pids $$!"; \
	done; done; done; \
	failed=""; for pid in $$pids; do wait $$pid || failed=1; done; [ -z "$$failed" ]
	$(PYTHON) flow/closure/edge_table.py $(EDGE_OUT) --tag $(EDGE_TAG) | tee $(EDGE_OUT)/$(EDGE_TAG).txt
