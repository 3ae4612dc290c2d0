# PROJECT CHECKS
# They run on the routed databases by default. CHECK_STAGE=3_place runs them on the placed ones, without the GDS.
PYTHON ?= python3
OPENROAD ?= openroad
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
CHECK_STAGE ?= 6_final
# The routed top is the ECO round's (variant eco); earlier stages are those of the base flow.
CHECK_TOP_VARIANT ?= eco
CHECK_DESIGN ?= design.json
CHECK_TOP_SIGNOFF ?= vtx_top
CHECK_TOP_RESULTS = build/flow/top/results/ihp-sg13g2/vtx_top/$(if $(filter 6_final,$(CHECK_STAGE)),$(CHECK_TOP_VARIANT),base)
CHECK_TILE_RESULTS = build/flow/tile/results/ihp-sg13g2/vtx_tile/base
CHECK_TOP_ODB ?= $(CHECK_TOP_RESULTS)/$(CHECK_STAGE).odb
CHECK_TILE_ODB ?= $(CHECK_TILE_RESULTS)/$(CHECK_STAGE).odb
CHECK_TILE_FLOORPLAN ?= $(CHECK_TILE_RESULTS)/2_floorplan.odb
CHECK_TOP_START ?= build/flow/top/results/ihp-sg13g2/vtx_top/base/3_3_place_gp.odb
CHECK_TOP_GDS ?= $(CHECK_TOP_RESULTS)/6_final.gds
CHECK_TOP_NETLIST ?= $(CHECK_TOP_RESULTS)/1_2_yosys.v
CHECK_BUILD ?= build/checks
CHECK_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CHECK_TOP_IR ?= build/signoff/$(CHECK_TOP_SIGNOFF)/ir
CHECK_TILE_IR ?= build/signoff/vtx_tile/ir

# The clock check needs a tree (from 4_cts on); the current density check reads sign-off's IR output of the
# routed layout.
OWN_CHECKS = check-reset check-reset-netlist check-scan check-scan-inputs check-layout check-input-diodes check-flat-timing \
             $(if $(filter-out 1_% 2_% 3_%,$(CHECK_STAGE)),check-flat-clock) \
             $(if $(filter 6_final,$(CHECK_STAGE)),check-topmetal2-gds check-current-density)

.PHONY: own-checks check-reset check-reset-netlist check-scan check-scan-inputs check-layout check-input-diodes check-topmetal2-gds check-flat-timing \
        check-flat-clock check-current-density check-antenna-strict power-report power-workload

# RESET
check-reset:
	$(PYTHON) checks/reset_sim.py --design $(CHECK_DESIGN)

check-reset-netlist:
	$(PYTHON) checks/reset_sim.py --design $(CHECK_DESIGN) --netlist $(CHECK_TOP_NETLIST)

# SCAN
check-scan:
	$(PYTHON) checks/scan_shift.py $(CHECK_TOP_ODB) $(CHECK_TILE_ODB)

# Each tile scan input reaches only scan data inputs of flip-flops whose scan enable is scan_en, the reason for the
# top's false setup path between tiles in the functional mode
check-scan-inputs:
	$(OPENROAD) -python -exit -no_splash -no_init checks/scan_input_loads.py $(CHECK_TILE_ODB)

# LAYOUT
check-layout:
	$(OPENROAD) -python -exit -no_splash checks/top_layout.py $(CHECK_TOP_ODB) $(CHECK_TILE_ODB) $(CHECK_TILE_FLOORPLAN) \
	  $(CHECK_TOP_START)

# Every diode on a tile input's net within 10 um of a gate on that net, and every such gate within 10 um of a
# diode, cell box to cell box. The tile places its diodes after detailed placement.
CHECK_DIODE_TIMEOUT ?= 300

check-input-diodes:
	timeout $(CHECK_DIODE_TIMEOUT) $(OPENROAD) -python -exit -no_splash -no_init flow/check_diodes.py $(CHECK_TILE_ODB)

check-topmetal2-gds:
	$(KLAYOUT_PYTHON) checks/topmetal2_gds.py $(CHECK_TOP_GDS)

# TIMING
# The routed levels are timed with sign-off's extraction of each corner, as the top's sign-off and the tile's views
# read them, and the top with the tiles' views is compared with the flat design at every tile edge.
CHECK_SPEF_ARGS = $(if $(filter 6_final,$(CHECK_STAGE)),--top-spef-dir build/signoff/$(CHECK_TOP_SIGNOFF)/parasitics \
                    --tile-spef-dir build/signoff/vtx_tile/parasitics)
check-flat-timing:
	$(PYTHON) checks/flat_timing.py $(CHECK_TOP_ODB) $(CHECK_TILE_ODB) --build $(CHECK_BUILD)/timing $(CHECK_SPEF_ARGS)

# Skew and insertion over every register of the top and the tiles, one OpenSTA session a corner
check-flat-clock:
	$(PYTHON) checks/flat_clock.py $(CHECK_TOP_ODB) $(CHECK_TILE_ODB) --build $(CHECK_BUILD)/clock

# STRICT ANTENNA DECK
# The kit's antenna deck, changed to count a diode only where the gate's own metal reaches it, on the top's GDS with
# the tiles in it. It takes over half an hour, so own-checks leaves it out.
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

check-antenna-strict:
	mkdir -p $(CHECK_BUILD)/antenna
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(CHECK_BUILD)/antenna/strict.drc
	klayout -b -r $(CHECK_BUILD)/antenna/strict.drc -rd input=$(CHECK_TOP_GDS) -rd topcell=vtx_top \
	  -rd report=$(abspath $(CHECK_BUILD))/antenna/strict.lyrdb > $(CHECK_BUILD)/antenna/klayout.log 2>&1 \
	  || { tail -20 $(CHECK_BUILD)/antenna/klayout.log; exit 1; }
	$(PYTHON) checks/antenna_strict.py $(CHECK_BUILD)/antenna/strict.lyrdb

# POWER GRID
# DC current of every grid segment and via in sign-off's static IR output against the LEF's DCCURRENTDENSITY,
# both levels
check-current-density:
	$(PYTHON) checks/current_density.py --lef $(CHECK_TECH_LEF) --build $(CHECK_BUILD)/current_density \
	  --level vtx_tile $(CHECK_TILE_IR) $(CHECK_TILE_ODB) --level vtx_top $(CHECK_TOP_IR) $(CHECK_TOP_ODB)

# POWER
# Sign-off's power figure of each level by group, unit and clock gate at both speed grades, and the block's power
# with the clock running and no input words after reset, at the same corner. Neither has a limit; each fails where it cannot account for
# what it reads.
power-report:
	for grade in "" _150; do \
	  $(PYTHON) checks/power_breakdown.py --level vtx_tile build/signoff/vtx_tile$$grade \
	    --out $(CHECK_BUILD)/power/vtx_tile$$grade || exit 1; \
	  $(PYTHON) checks/power_breakdown.py --level vtx_top build/signoff/$(CHECK_TOP_SIGNOFF)$$grade \
	    --tile-report build/signoff/vtx_tile$$grade/report.json --out $(CHECK_BUILD)/power/vtx_top$$grade || exit 1; \
	done
	$(PYTHON) checks/idle_power.py --top-odb $(CHECK_TOP_ODB) --tile-odb $(CHECK_TILE_ODB) \
	  --top-spef build/signoff/$(CHECK_TOP_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
	  --tile-spef build/signoff/vtx_tile/parasitics/typ_1p20V_25C.spef --build $(CHECK_BUILD)/power/idle --threads 4

# The block in the top bench's workload, both levels' routed netlists simulated together, beside sign-off's figure,
# which counts every tile at the tile bench's own. It runs at CLK_CORE_PERIOD_NS against the sign-off runs of that
# grade (POWER_GRADE: _150 at 6.666 ns, empty at 7.27 ns), and takes about 25 minutes.
POWER_GRADE ?= $(if $(filter 7.27,$(CLK_CORE_PERIOD_NS)),,_150)
POWER_WINDOW_ARGS ?=

power-workload:
	$(PYTHON) checks/workload_power.py \
	  --top-netlist build/signoff/vtx_top$(POWER_GRADE)/layout/final.v \
	  --tile-netlist build/signoff/vtx_tile$(POWER_GRADE)/layout/final.v \
	  --top-spef build/signoff/vtx_top$(POWER_GRADE)/parasitics/typ_1p20V_25C.spef \
	  --tile-spef build/signoff/vtx_tile$(POWER_GRADE)/parasitics/typ_1p20V_25C.spef \
	  --top-report build/signoff/vtx_top$(POWER_GRADE)/report.json \
	  --tile-report build/signoff/vtx_tile$(POWER_GRADE)/report.json \
	  --build $(CHECK_BUILD)/power/workload$(POWER_GRADE) --threads 4 $(POWER_WINDOW_ARGS)

# ALL
# Every check runs even after one fails, so that one run gives the whole list.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"
