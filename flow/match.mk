# RELEASE 1.2 SOURCES
# The match count of the decision word enters as patches on the release 1.1 sources, applied to a copy under
# build/eco. Files whose content is unchanged keep their dates, so later stages are not redone.
PYTHON ?= python3
SIGNOFF ?= signoff
ECO_COPY := build/eco
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch

.PHONY: eco-sources eco-model match-test match-coverage match-mutants

eco-sources:
	rm -rf $(ECO_COPY).stage
	mkdir -p $(ECO_COPY).stage $(ECO_COPY)
	cp -a rtl tb model $(ECO_COPY).stage/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_COPY).stage < $$patch || exit 1; \
	done
	rsync -rc --delete --exclude __pycache__ $(ECO_COPY).stage/ $(ECO_COPY)/
	rm -rf $(ECO_COPY).stage

# Cases of the patched model beside release 1.1's, under names of their own (match_*)
eco-model: eco-sources
	$(PYTHON) $(ECO_COPY)/model/gen_cases.py tests/cases
	$(PYTHON) -m unittest discover -s $(ECO_COPY)/model

# FUNCTION
match-test: eco-sources
	$(SIGNOFF) run signoff/vtx_top_match.toml --only lock,design,bench --out build/signoff/vtx_top_match.test

match-coverage: eco-sources
	$(SIGNOFF) run signoff/vtx_top_match.toml --only coverage --out build/signoff/vtx_top_match.coverage

match-mutants: eco-sources
	$(SIGNOFF) run signoff/vtx_top_match.toml --only mutants --out build/signoff/vtx_top_match.mutants

# SYNTHESIS
# The patched RTL in the top's flow, in its own variant. Its netlist is the reference of the ECO's equivalence check
# and the source of the cells that the ECO adds.
# The units are those of flow/top/config.mk, with the patched combiner.
MATCH_UNITS = vtx_pkg vtx_clock_gate vtx_scan_lockup vtx_reset_sync vtx_sram_256x48 vtx_sram_256x64 vtx_intake \
              vtx_cluster_store vtx_scheduler vtx_record_fifo vtx_result_packer vtx_result_store vtx_combiner vtx_top
MATCH_VARIANT ?= match
MATCH_ORFS = $(TOP_ORFS) FLOW_VARIANT=$(MATCH_VARIANT) \
  VERILOG_FILES="$(foreach unit,$(MATCH_UNITS),$(if $(filter vtx_combiner,$(unit)),$(CURDIR)/$(ECO_COPY)/rtl,$(CURDIR)/rtl)/$(unit).sv)"

.PHONY: match-synth

match-synth: eco-sources $(TOP_SRAM_LIBS)
	$(MATCH_ORFS) synth

# ECO
# Release 1.1's routed top (variant eco) with the patch, in the variant match. Sign-off reads it with
# signoff/vtx_top_match.toml.
MATCH_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/vtx_top/$(MATCH_VARIANT)
MATCH_START = $(TOP_WORK)/results/ihp-sg13g2/vtx_top/eco
MATCH_SETUP_MARGIN ?= 0.3
MATCH_ROUTE_SETUP_MARGIN ?= 0.2
MATCH_HOLD_MARGIN ?= 0.05

.PHONY: match-eco

match-eco: match-synth
	rm -f $(MATCH_RESULTS)/0_start.odb $(MATCH_RESULTS)/5_* $(MATCH_RESULTS)/6_* $(MATCH_RESULTS)/match_patch.tcl
	cp $(MATCH_START)/6_final.odb $(MATCH_RESULTS)/0_start.odb
	cp $(MATCH_START)/6_final.sdc $(MATCH_RESULTS)/5_route.sdc
	$(OPENROAD) -python -exit -no_splash flow/match/cone.py $(MATCH_RESULTS)/1_synth.odb \
	  $(TOP_WORK)/results/ihp-sg13g2/vtx_top/base/1_synth.odb $(MATCH_RESULTS)/0_start.odb \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(MATCH_RESULTS)/match_patch.tcl
	$(MATCH_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/match/eco.tcl MATCH_SETUP_MARGIN=$(MATCH_SETUP_MARGIN) \
	  MATCH_ROUTE_SETUP_MARGIN=$(MATCH_ROUTE_SETUP_MARGIN) MATCH_HOLD_MARGIN=$(MATCH_HOLD_MARGIN)
	$(MATCH_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# East end of the ECO'd top with the ECO's cells highlighted
.PHONY: match-picture

match-picture:
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(MATCH_RESULTS)/6_final.odb IMAGE_CELLS=$(MATCH_RESULTS)/match_added.txt \
	  IMAGE_PREFIX=$(TOP_WORK)/reports/ihp-sg13g2/vtx_top/$(MATCH_VARIANT)/6_final \
	  openroad -gui -no_splash -exit flow/match/picture.tcl
