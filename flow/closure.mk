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
