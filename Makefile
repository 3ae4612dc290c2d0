# Wallaby-VTX build and check targets. Every tool comes from the machine's
# installation; results go to build/.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 8
# SPEED GRADES
# One layout is built for 150 MHz and signed off at 150 and at 137.5 MHz. The flow, the views and the project's
# checks read the SDCs at this period; each sign-off configuration sets its own grade's period.
export CLK_CORE_PERIOD_NS ?= 6.666

.PHONY: all model test test-150 coverage mutants ci top-early-synth top-early signoff check-record test-record record-from clean

all: test

# MODEL AND CASES
model:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) -m unittest discover -s model

# FUNCTION
test:
	$(SIGNOFF) run signoff/vtx_top.toml --only lock,design,bench

# The 150 MHz configurations read the same design and benches with their own limits.
test-150:
	$(SIGNOFF) run signoff/vtx_tile_150.toml --only lock,design,bench --out build/signoff/vtx_tile_150.test
	$(SIGNOFF) run signoff/vtx_top_150.toml --only lock,design,bench --out build/signoff/vtx_top_150.test

coverage:
	$(SIGNOFF) run signoff/vtx_top.toml --only coverage --out build/signoff/vtx_top.coverage

mutants:
	$(SIGNOFF) run signoff/vtx_top.toml --only mutants --out build/signoff/vtx_top.mutants

# PHYSICAL
include flow/tile.mk
include flow/top.mk
include checks/checks.mk
include flow/handoff.mk
include flow/closure.mk

# EARLY SIGN-OFF
# CI places only the tile. The top is judged on its synthesized netlist there,
# and on its placed database after make top-place.
TOP_SYNTH_NETLIST = build/flow/top/results/ihp-sg13g2/vtx_top/base/1_2_yosys.v

top-early-synth: tile-abstract top-synth
	$(SIGNOFF) run signoff/vtx_top.toml --early $(TOP_SYNTH_NETLIST) --out build/signoff/vtx_top.early.synth

top-early: top-place
	$(SIGNOFF) run signoff/vtx_top.toml --early $(TOP_EARLY_INPUT)

ci: test test-150 coverage mutants ci-tile top-early-synth test-record

# FULL SIGN-OFF
# Every level from RTL to GDS, the sign-off of each and the project's own
# checks. It takes hours and runs outside CI; each failure is listed in
# signoff/pending until it is fixed.
# One build is signed off at both speed grades: the two grades' runs go side by
# side, each level's tile before its top, whose levels check reads it.
# All four sign-offs and the own checks run even after one fails, so that one run gives every miss.
# SIGNOFF_ARGS=--record writes the figures of the run into runs/signoff.csv, and check-record (below) then holds
# the file to this run's reports.
SIGNOFF_ARGS ?=
SIGNOFF_GRADES ?= vtx_tile,vtx_top vtx_tile_150,vtx_top_150
comma := ,

# The top is signed off after the ECO round (flow variant eco), which repairs the routed base with sign-off's own
# extraction.
signoff: tile-final tile-abstract top-final top-eco-round
	@mkdir -p build/signoff; \
	pids=""; \
	for grade in $(SIGNOFF_GRADES); do \
	  ( failed=""; \
	    for config in $${grade/,/ }; do \
	      $(SIGNOFF) run signoff/$$config.toml $(SIGNOFF_ARGS) > build/signoff/$$config.log 2>&1 || failed="$$failed $$config"; \
	      tail -1 build/signoff/$$config.log; \
	    done; test -z "$$failed" ) & pids="$$pids $$!"; \
	done; \
	failed=""; for pid in $$pids; do wait $$pid || failed="$$failed sign-off"; done; \
	if [[ " $(SIGNOFF_ARGS) " == *" --record "* ]]; then \
	  $(MAKE) --no-print-directory check-record || failed="$$failed record"; \
	fi; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "SIGNOFF TARGET FAIL:$$failed"; exit 1; fi; \
	echo "SIGNOFF TARGET PASS"

# RUN RECORD
# check-record: runs/signoff.csv against the figures that each configuration's report.json recorded in the same
# run: every row equal, none missing, none of another configuration. The signoff target runs it after --record.
# record-from: a release run in a clean clone leaves its record in the clone; this copies the clone's
# runs/signoff.csv into this checkout and checks it against the clone's reports, before it is committed.
# test-record: the script on hand-written reports (tests/record/README), one record that must pass and four inputs
# that must fail.
RECORD_REPORTS ?= build/signoff
RECORD_FILE ?= runs/signoff.csv

check-record:
	$(PYTHON) flow/check_record.py --record $(RECORD_FILE) --reports $(RECORD_REPORTS) \
	  $(subst $(comma), ,$(SIGNOFF_GRADES))

record-from:
	@test -n "$(CLONE)" -a -f "$(CLONE)/runs/signoff.csv" || { echo "record-from: set CLONE to the release clone"; exit 1; }
	cp $(CLONE)/runs/signoff.csv $(RECORD_FILE)
	$(MAKE) --no-print-directory check-record RECORD_REPORTS=$(CLONE)/build/signoff

test-record:
	$(PYTHON) flow/check_record.py --record tests/record/good.csv --reports tests/record/reports vtx_tile
	@for bad in "stale.csv vtx_tile" "missing.csv vtx_tile" "other.csv vtx_tile" "good.csv vtx_tile vtx_top"; do \
	  set -- $$bad; file=$$1; shift; \
	  if $(PYTHON) flow/check_record.py --record tests/record/$$file --reports tests/record/reports $$* > /dev/null; then \
	    echo "test-record: check_record.py passed $$file with $$*"; exit 1; fi; \
	  echo "test-record: $$file with $$* fails, as it must"; \
	done

clean:
	rm -rf build/flow build/signoff
