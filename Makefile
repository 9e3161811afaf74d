# Datteln-MXU: test vectors, synthesis, floorplan, placement and sign-off runs

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
COLUMNS ?= 4

# Speed grade: 983 (983.04 MHz, the default) or 1106 (1,105.92 MHz). Each has
# its own sign-off configuration, default variant and views.
GRADE ?= 983
ifeq ($(GRADE),983)
FLOW_VARIANT ?= base
SIGNOFF_CONFIG = signoff/mxu.toml
VIEW_DIR ?= build/views
else ifeq ($(GRADE),1106)
FLOW_VARIANT ?= base_1106
SIGNOFF_CONFIG = signoff/mxu_1106.toml
VIEW_DIR ?= build/views_1106
else
$(error GRADE is 983 or 1106, not $(GRADE))
endif
# Flow settings
FLOW_CONFIG ?= config.mk
WORK ?= build/flow
RTL ?= rtl

# Keep ABC's scratch files on a short path.
export TMPDIR = /tmp

# Yosys 0.69 can miss the prompt of its resident ABC and wait for ever. A hard
# link of yosys.bin under build/ takes scripts/abc_relay.py for its yosys-abc,
# which runs each ABC script in a fresh ABC and answers with plain prompts.
YOSYS_BIN := $(shell command -v yosys.bin || command -v yosys)
TOOLS = $(abspath build/tools)
export MXU_YOSYS_ABC = $(dir $(YOSYS_BIN))yosys-abc

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command
# line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(FLOW_CONFIG) \
	WORK_HOME=$(abspath $(WORK)) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	COLUMNS=$(COLUMNS) \
	MXU_GRADE=$(GRADE) \
	MXU_RTL=$(abspath $(RTL)) \
	YOSYS_EXE=$(TOOLS)/yosys \
	DONT_USE_CELLS='$(DONT_USE)'

RESULTS = $(WORK)/results/asap7/mxu/$(FLOW_VARIANT)
REPORTS = $(WORK)/reports/asap7/mxu/$(FLOW_VARIANT)
PLACED = $(RESULTS)/3_place.odb
CHECK_ODB ?= $(PLACED)
TRIALS = 3 4 5

.PHONY: vectors synth floorplan place gpl check-floorplan trial bench early xprop scan negative ci \
	$(addprefix trial-,$(TRIALS))

vectors:
	python3 model/make_cases.py
	python3 scripts/grade_design.py

$(TOOLS)/yosys: scripts/abc_relay.py
	mkdir -p $(TOOLS)/bin $(TOOLS)/share
	ln -f $(YOSYS_BIN) $(TOOLS)/bin/yosys.bin 2>/dev/null || cp $(YOSYS_BIN) $(TOOLS)/bin/yosys.bin
	ln -sfn $(CURDIR)/scripts/abc_relay.py $(TOOLS)/bin/yosys-abc
	ln -sfn $(abspath $(dir $(YOSYS_BIN))../share/yosys) $(TOOLS)/share/yosys
	sed 's|$(YOSYS_BIN)|$(TOOLS)/bin/yosys.bin|' $$(command -v yosys) > $@
	chmod +x $@

synth: $(TOOLS)/yosys
	$(ORFS) synth
	python3 scripts/cell_count.py $(REPORTS)/synth_stat.txt

floorplan: $(TOOLS)/yosys
	$(ORFS) floorplan

place: $(TOOLS)/yosys
	$(ORFS) place

gpl: $(TOOLS)/yosys
	$(ORFS) 3_3_place_gp

CHECK_LOG ?= check_floorplan

check-floorplan:
	$(ORFS) run \
		RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=$(CHECK_LOG) \
		CHECK_ODB=$(abspath $(CHECK_ODB))

# Synthesize each legal column count in a variant of its own.
trial:
	$(MAKE) -j3 $(addprefix trial-,$(TRIALS))
	@for columns in $(TRIALS); do \
		echo "COLUMNS = $$columns"; \
		python3 scripts/cell_count.py $(WORK)/reports/asap7/mxu/trial$$columns/synth_stat.txt; \
	done

$(addprefix trial-,$(TRIALS)): trial-%: $(TOOLS)/yosys
	@mkdir -p $(WORK)
	@echo "trial: synthesis at COLUMNS = $*, log in $(WORK)/trial$*.log"
	$(MAKE) synth COLUMNS=$* FLOW_VARIANT=trial$* > $(WORK)/trial$*.log 2>&1

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED)

xprop:
	COLUMNS=$(COLUMNS) scripts/xprop.sh $(wildcard $(RESULTS)/1_2_yosys.v)

# Reset the RTL from random power-up states and check every output from the
# first cycle after rst_n low, and fail two spoiled copies
.PHONY: reset-outputs
reset-outputs:
	scripts/reset_outputs.sh

SCAN_ODB ?= $(PLACED)

# Flush every scan chain of a stitched database in simulation
scan:
	scripts/scan_flush.sh $(SCAN_ODB) $(RESULTS)/scan_chains.txt

# Show that each own check fails on a spoiled copy of its input. The groups
# run side by side, and each prints its lines when it ends.
NEGATIVE_GROUPS = floorplan scan slvt clock xprop views

.PHONY: $(addprefix negative-,$(NEGATIVE_GROUPS))

negative:
	$(MAKE) -k -j5 --output-sync=target $(addprefix negative-,$(NEGATIVE_GROUPS))

$(addprefix negative-,$(NEGATIVE_GROUPS)): negative-%:
	scripts/negative_checks.sh $(FLOW_VARIANT) $*

# Continuous integration: generated cases and grade description up to date,
# model checks, the formal proof and the reciprocal sweep behind two rotation
# mutants, bench, mutants and coverage, the reset from random power-up states,
# the flow of each grade through placement with its early sign-off, the pins
# of the two grades, the floorplan and scan checks, the four-state reset run,
# and the own checks on spoiled inputs. A step waits only for the steps whose files it reads, so
# a failed step stops those alone. Each step writes a log of its own under
# build/ci, which is printed when the step ends.
CI_LOGS = build/ci
CI_STEPS = $(addprefix ci-,vectors vectors-diff model formal rsqrt function gating reset \
	synth xprop place early synth-1106 place-1106 early-1106 pins floorplan scan negative)

.PHONY: ci-summary $(CI_STEPS)

# Run the steps side by side. Their order bounds how many run at once, and a
# -j without a number sets up no job server for the steps' own makes.
ci:
	rm -rf $(CI_LOGS)
	mkdir -p $(CI_LOGS)
	date +%s > $(CI_LOGS)/started
	$(MAKE) --no-print-directory -k -j $(CI_STEPS); \
	status=$$?; \
	$(MAKE) --no-print-directory -s ci-summary; \
	exit $$status

# Thread counts are pinned so that at most 15 threads are busy at once, apart
# from the few minutes in which the model checks, the formal proof, the
# reciprocal sweep and the reset run overlap the rest. The two grades' flows
# take 5 each, beside the function sign-off's 5. The gating bench's spoiled
# copies take 2 of those 5 once the function sign-off ends, and the reset from
# random power-up states 2 more. Once the blocks are placed, the
# early sign-offs' 4 and 2, the pin check's 1, the floorplan check's 1, the
# scan flush's 2 and the checks on spoiled inputs share the machine. The early
# sign-off audits its two modes side by side only from 4 threads on. The
# flow's rule for 1_2_yosys.v and 1_2_yosys.sdc runs twice when make has a job
# slot to spare, so every make that a step starts runs with -j1. The reset run
# names its netlist, since make xprop leaves out a missing one.
ci-vectors: CI_COMMAND = python3 model/make_cases.py && python3 scripts/grade_design.py
ci-vectors-diff: CI_COMMAND = git diff --exit-code -- tests/cases design_1106.json
ci-model: CI_COMMAND = python3 model/test_model.py
ci-formal: CI_COMMAND = $(MAKE) -j1 formal
ci-rsqrt: CI_COMMAND = scripts/rsqrt_sweep.sh
ci-function: CI_COMMAND = signoff run signoff/mxu.toml --only lock,design,bench,mutants,coverage -j 5 --out build/signoff/ci-function
ci-gating: CI_COMMAND = scripts/gating_negative.sh
ci-reset: CI_COMMAND = scripts/reset_outputs.sh
ci-synth: CI_COMMAND = $(MAKE) -j1 synth NUM_CORES=5
ci-xprop: CI_COMMAND = COLUMNS=$(COLUMNS) scripts/xprop.sh $(RESULTS)/1_2_yosys.v
ci-place: CI_COMMAND = $(MAKE) -j1 place NUM_CORES=5
ci-early: CI_COMMAND = signoff run signoff/mxu.toml --early $(PLACED) -j 4 --out build/signoff/ci-early
ci-synth-1106: CI_COMMAND = $(MAKE) -j1 synth GRADE=1106 FLOW_VARIANT=base_1106 NUM_CORES=5
ci-place-1106: CI_COMMAND = $(MAKE) -j1 place GRADE=1106 FLOW_VARIANT=base_1106 NUM_CORES=5
ci-early-1106: CI_COMMAND = signoff run signoff/mxu_1106.toml --early $(WORK)/results/asap7/mxu/base_1106/3_place.odb \
	-j 2 --out build/signoff/ci-early-1106
ci-pins: CI_COMMAND = $(MAKE) -j1 check-pins NUM_CORES=1 \
	PINS_ODB_983=$(PLACED) PINS_ODB_1106=$(WORK)/results/asap7/mxu/base_1106/3_place.odb && \
	scripts/check_pins_negative.sh $(PINS_WORK)/mxu_983.lef
ci-floorplan: CI_COMMAND = $(MAKE) -j1 check-floorplan NUM_CORES=1
ci-scan: CI_COMMAND = $(MAKE) -j1 scan
ci-negative: CI_COMMAND = $(MAKE) -j1 negative NUM_CORES=1

# Order the steps by the files they read
ci-vectors-diff ci-function: ci-vectors
ci-gating ci-reset: ci-function
ci-xprop ci-place: ci-synth
ci-early ci-floorplan ci-scan ci-negative: ci-place
ci-place-1106: ci-synth-1106
ci-early-1106: ci-place-1106
ci-pins: ci-place ci-place-1106

# Run one step with its output in its log. A line each minute gives the
# step's time and the last line of its log. The lock keeps these lines and the
# logs of steps that end together apart.
$(CI_STEPS): ci-%:
	@mkdir -p $(CI_LOGS)
	@flock $(CI_LOGS)/print.lock echo "ci: $* started: $(CI_COMMAND)"
	@start=$$(date +%s); \
	while sleep 60 > /dev/null 2>&1 && kill -0 $$$$ 2> /dev/null; do \
		flock $(CI_LOGS)/print.lock echo "ci: $* running for $$(( ($$(date +%s) - start) / 60 )) min: $$(tail -n 1 $(CI_LOGS)/$*.log | cut -c 1-100)"; \
	done & \
	ticker=$$!; \
	( $(CI_COMMAND) ) > $(CI_LOGS)/$*.log 2>&1; \
	status=$$?; \
	kill $$ticker; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict="passed"; \
	[ $$status -eq 0 ] || verdict="FAILED with exit $$status"; \
	echo "ci: $* $$verdict after $$(( seconds / 60 )) min $$(( seconds % 60 )) s" > $(CI_LOGS)/$*.result; \
	flock $(CI_LOGS)/print.lock sh -c 'echo "ci: $* ended, its log follows"; cat $(CI_LOGS)/$*.log $(CI_LOGS)/$*.result'; \
	exit $$status

# Print each step's verdict and time, or that it did not run
ci-summary:
	@for step in $(patsubst ci-%,%,$(CI_STEPS)); do \
		cat $(CI_LOGS)/$$step.result 2> /dev/null || echo "ci: $$step did not run"; \
	done
	@seconds=$$(( $$(date +%s) - $$(cat $(CI_LOGS)/started) )); \
	passed=$$(cat $(CI_LOGS)/*.result | grep -c ' passed after '); \
	echo "ci: $$passed of $(words $(CI_STEPS)) steps passed in $$(( seconds / 60 )) min $$(( seconds % 60 )) s"

# Clock tree, routing and layout
# A variant may start from another's placed database: PLACE_FROM names that
# variant, whose 3_place.odb and 3_place.sdc are copied in first. Each target
# runs its own stage only, without rebuilding earlier ones.
PLACE_FROM ?=
CLOCK_ODB ?= $(RESULTS)/4_cts.odb
VT_ODB ?= $(RESULTS)/6_final.odb
ROUTED_ODB ?= $(RESULTS)/6_final.odb
ECO_FROM ?= $(FLOW_VARIANT)
ECO_VARIANT ?= $(FLOW_VARIANT)_eco

.PHONY: adopt-place cts grt route route-detail final gds clock-report power-estimate vt-report fill-report eco

adopt-place:
	@test -n "$(PLACE_FROM)" || { echo "adopt-place: set PLACE_FROM"; exit 1; }
	mkdir -p $(RESULTS)
	cp $(WORK)/results/asap7/mxu/$(PLACE_FROM)/3_place.odb $(WORK)/results/asap7/mxu/$(PLACE_FROM)/3_place.sdc $(RESULTS)/

cts: $(if $(PLACE_FROM),adopt-place)
	$(ORFS) do-cts

# Global route alone, to judge congestion and timing before detailed routing
grt:
	$(ORFS) do-5_1_grt

route:
	$(ORFS) do-route

# Detailed routing alone, from the saved global route
route-detail:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final:
	$(ORFS) do-finish
	$(ORFS) do-gds

gds:
	$(ORFS) do-gds

clock-report:
	$(ORFS) run \
		RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
		RUN_LOG_NAME_STEM=clock_report \
		CLOCK_ODB=$(abspath $(CLOCK_ODB))

# Estimate the workload's power on a clock-tree database. POWER_ACTIVITY is
# the activity file of a sign-off power check run on that database.
POWER_ODB ?= $(RESULTS)/4_cts.odb
POWER_SDC ?= $(RESULTS)/4_cts.sdc
POWER_OUT ?= $(REPORTS)/power_estimate

power-estimate:
	@test -n "$(POWER_ACTIVITY)" || { echo "power-estimate: set POWER_ACTIVITY"; exit 1; }
	mkdir -p $(dir $(POWER_OUT))
	$(ORFS) run \
		RUN_SCRIPT=$(CURDIR)/scripts/power_estimate.tcl \
		RUN_LOG_NAME_STEM=power_estimate \
		POWER_ODB=$(abspath $(POWER_ODB)) \
		POWER_SDC=$(abspath $(POWER_SDC)) \
		POWER_ACTIVITY=$(abspath $(POWER_ACTIVITY)) \
		POWER_OUT=$(abspath $(POWER_OUT))

vt-report:
	$(ORFS) run \
		RUN_SCRIPT=$(CURDIR)/scripts/vt_report.tcl \
		RUN_LOG_NAME_STEM=vt_report \
		VT_ODB=$(abspath $(VT_ODB))

# Setup slack at the slow corner of every endpoint by path class
CLASSES_ODB ?= $(RESULTS)/4_cts.odb
CLASSES_OUT ?= $(REPORTS)/speed_classes.txt

.PHONY: speed-classes
speed-classes:
	mkdir -p $(dir $(CLASSES_OUT))
	$(ORFS) run \
		RUN_SCRIPT=$(CURDIR)/scripts/speed_classes.tcl \
		RUN_LOG_NAME_STEM=speed_classes \
		CLASSES_ODB=$(abspath $(CLASSES_ODB)) \
		CLASSES_OUT=$(abspath $(CLASSES_OUT)) \
		CLASSES_SPEF=$(if $(CLASSES_SPEF),$(abspath $(CLASSES_SPEF)))

# Fill of each channel and band quarter by cell class, and the hold buffers' loads
FILL_ODB ?= $(RESULTS)/4_cts.odb

fill-report:
	$(ORFS) run \
		RUN_SCRIPT=$(CURDIR)/scripts/fill_report.tcl \
		RUN_LOG_NAME_STEM=fill_report \
		FILL_ODB=$(abspath $(FILL_ODB))

# Repair what slew and timing the routed database still misses, in a variant
# of its own. The synthesized netlist and the scan chains come along, since
# sign-off and the scan flush read them from the variant. The first round
# begins by giving each SRAM's clock pins a buffer of their own, which the
# tree stage's estimate cannot judge (flow/eco.tcl). Each round runs in a
# session of its own from the last round's database and extracted
# parasitics. A round whose input meets the slack goals, or which the round
# before kept as its own input, passes it on unchanged. The last round's
# database goes to the flow's final report and GDS steps. A second round
# can leave hold under the goal at the fast corner, so a third round
# repairs on that round's extraction. A round that stops on RSZ-0074
# runs again without rebuffering (flow/eco.tcl). Every round splits the
# loads of nets whose slew its repair cannot mend.
ECO_INPUTS = 1_2_yosys.v 1_synth.odb 1_synth.sdc scan_chains.txt
ECO_ROUNDS = 3

eco:
	mkdir -p $(WORK)/results/asap7/mxu/$(ECO_VARIANT)
	cp $(addprefix $(WORK)/results/asap7/mxu/$(ECO_FROM)/,$(ECO_INPUTS)) $(WORK)/results/asap7/mxu/$(ECO_VARIANT)/
	$(MAKE) eco-run FLOW_VARIANT=$(ECO_VARIANT) \
		ROUTED_ODB=$(abspath $(WORK)/results/asap7/mxu/$(ECO_FROM)/6_final.odb)

.PHONY: eco-run
eco-run:
	input=$(ROUTED_ODB); \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
		rm -f $(RESULTS)/eco_round$$round.retry $(RESULTS)/eco_round$$round.kept; \
		$(ORFS) run \
			RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
			RUN_LOG_NAME_STEM=eco_round$$round \
			ROUTED_ODB=$$input ECO_ROUND=$$round || \
		{ test -f $(RESULTS)/eco_round$$round.retry && \
		$(ORFS) run \
			RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
			RUN_LOG_NAME_STEM=eco_round$${round}_retry \
			ROUTED_ODB=$$input ECO_ROUND=$$round MXU_ECO_SKIP_BUFFERING=1; } || exit 1; \
		input=$(abspath $(RESULTS))/eco_round$$round.odb; \
	done
	$(MAKE) eco-final

# Route the nets that the last round left without wires (flow/eco_open.tcl),
# then write the final report and the GDS.
.PHONY: eco-final
eco-final:
	cp $(RESULTS)/eco_round$(ECO_ROUNDS).sdc $(RESULTS)/6_1_fill.sdc
	$(ORFS) run \
		RUN_SCRIPT=$(CURDIR)/flow/eco_open.tcl \
		RUN_LOG_NAME_STEM=eco_open \
		OPEN_ODB=$(abspath $(RESULTS))/eco_round$(ECO_ROUNDS).odb \
		OPEN_OUT=$(abspath $(RESULTS))/6_1_fill.odb
	$(ORFS) do-6_report do-gds
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc

# Hand-off views of the routed block: one session a corner and one for the
# scan shift constraints, then the check of every view and a load test as an
# integrator would run it. Views of an earlier run are removed first, so that
# none of them can pass the check in place of a missing one.
.PHONY: views signoff
views:
	mkdir -p $(VIEW_DIR)
	rm -f $(VIEW_DIR)/mxu.* $(VIEW_DIR)/mxu_*
	$(ORFS) run \
		RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
		RUN_LOG_NAME_STEM=views_slow \
		VIEW_CORNER=slow VIEW_MODE=func VIEW_DIR=$(abspath $(VIEW_DIR))
	$(ORFS) run \
		RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
		RUN_LOG_NAME_STEM=views_fast \
		VIEW_CORNER=fast VIEW_MODE=func VIEW_DIR=$(abspath $(VIEW_DIR))
	$(ORFS) run \
		RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
		RUN_LOG_NAME_STEM=views_shift \
		VIEW_CORNER=slow VIEW_MODE=shift VIEW_DIR=$(abspath $(VIEW_DIR))
	cp $(RESULTS)/6_final.gds $(VIEW_DIR)/mxu.gds
	cp $(RESULTS)/scan_chains.txt $(VIEW_DIR)/mxu_scan_chains.txt
	scripts/check_views.sh $(VIEW_DIR)
	$(ORFS) run \
		RUN_SCRIPT=$(CURDIR)/scripts/views_load.tcl \
		RUN_LOG_NAME_STEM=views_load \
		VIEW_DIR=$(abspath $(VIEW_DIR))

# Build from a clean checkout to GDS, repair what the routed database still
# misses by the timing ECO's rounds, check the routing afresh, then run the
# sign-off and the project's own checks on the result. The flow's placement,
# tree and routes depend on its thread count, so every stage runs at
# SIGNOFF_CORES whatever NUM_CORES says.
SIGNOFF_CORES = 7
BASE_VARIANT = $(FLOW_VARIANT)_eco

.PHONY: signoff-base
signoff-base:
	$(MAKE) place NUM_CORES=$(SIGNOFF_CORES)
	$(MAKE) cts NUM_CORES=$(SIGNOFF_CORES)
	$(MAKE) route NUM_CORES=$(SIGNOFF_CORES)
	$(MAKE) final NUM_CORES=$(SIGNOFF_CORES)
	$(MAKE) eco ECO_FROM=$(FLOW_VARIANT) ECO_VARIANT=$(BASE_VARIANT) NUM_CORES=$(SIGNOFF_CORES)
	$(MAKE) route-check FLOW_VARIANT=$(BASE_VARIANT) NUM_CORES=$(SIGNOFF_CORES)
	scripts/signoff_all.sh $(BASE_VARIANT) $(SIGNOFF_CORES) $(GRADE)

signoff: signoff-base

# Make the FAULT register change in metal on a signed-off base and sign it off
# with the change's own configuration. Neither make signoff nor CI runs it.
.PHONY: signoff-metal eco-report
signoff-metal:
	$(MAKE) eco-metal NUM_CORES=$(SIGNOFF_CORES)
	scripts/signoff_all.sh $(METAL_VARIANT) $(SIGNOFF_CORES) $(GRADE) $(METAL_CONFIG); \
	status=$$?; \
	$(MAKE) eco-report && exit $$status

# Write the patch report: spares used and left, patch cells, changed nets and
# their 10 um windows, and which of those the sign-off's DRC checked
eco-report:
	$(PYTHON_EXE) scripts/eco_report.py $(METAL_RESULTS)/6_final.def $(METAL_WORK)/patch_nets.txt \
		$(METAL_WORK)/patch_map.txt $(METAL_VARIANT) runs/eco_patch_$(METAL_VARIANT).rst \
		--drc-windows build/signoff/$(notdir $(basename $(METAL_CONFIG)))/drc

# Compare the pins of the two grades, name for name and shape for shape. By
# default the hand-off views are compared. PINS_ODB_983 and PINS_ODB_1106
# compare two databases instead, whose abstracts are written first.
PINS_LEF_983 ?= build/views/mxu.lef
PINS_LEF_1106 ?= build/views_1106/mxu.lef
PINS_WORK = build/pins

.PHONY: check-pins
check-pins:
	@mkdir -p $(PINS_WORK)
	@if [ -n "$(PINS_ODB_983)" ]; then \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/pin_abstract.tcl RUN_LOG_NAME_STEM=pin_abstract_983 \
			PIN_ODB=$(abspath $(PINS_ODB_983)) PIN_LEF=$(abspath $(PINS_WORK))/mxu_983.lef && \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/pin_abstract.tcl RUN_LOG_NAME_STEM=pin_abstract_1106 \
			PIN_ODB=$(abspath $(PINS_ODB_1106)) PIN_LEF=$(abspath $(PINS_WORK))/mxu_1106.lef && \
		python3 scripts/check_pins.py $(PINS_WORK)/mxu_983.lef $(PINS_WORK)/mxu_1106.lef; \
	else \
		python3 scripts/check_pins.py $(PINS_LEF_983) $(PINS_LEF_1106); \
	fi

# Prove that no accepted ROT copies coefficients scaled from differing pair
# stages, and show that the proof fails with rule I5 shortened
.PHONY: formal
formal:
	formal/mutant_proof.sh

# Sweep mxu_rsqrt over every norm that the rotation unit can form, and show
# the sweep failing on a copy with a lowered seed
.PHONY: rsqrt-proof
rsqrt-proof:
	scripts/rsqrt_sweep.sh

# Count the detailed router's violations on a routed database in a fresh
# session, routing on the flow's layers M2 to M7. The ECO's router can report
# violations after a DRT-1231 retry that the written database does not hold.
RECHECK_ODB ?= $(WORK)/results/asap7/mxu/$(FLOW_VARIANT)/6_final.odb
RECHECK_WORK = build/recheck/$(FLOW_VARIANT)

.PHONY: route-recheck
route-recheck:
	@mkdir -p $(RECHECK_WORK)
	@echo "route-recheck: log in $(RECHECK_WORK)/route_recheck.log"
	@RECHECK_ODB=$(RECHECK_ODB) RECHECK_REPORT=$(RECHECK_WORK)/route_drc.rpt RECHECK_THREADS=$(NUM_CORES) \
		MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
		openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/route_recheck.tcl \
		> $(RECHECK_WORK)/route_recheck.log 2>&1; \
	status=$$?; \
	grep -E "route-recheck|Number of violations|Total wire length =|Total number of vias" $(RECHECK_WORK)/route_recheck.log; \
	exit $$status

# Stop on any violation that the recount finds, or on a recount without its
# count line
.PHONY: route-check
route-check: route-recheck
	@count=$$(grep -E "Number of violations" $(RECHECK_WORK)/route_recheck.log | tail -n 1 | grep -o -E "[0-9]+" | tail -n 1); \
	if [ -z "$$count" ]; then \
		echo "route-check: no violation count in $(RECHECK_WORK)/route_recheck.log: FAIL"; \
		exit 1; \
	fi; \
	if [ "$$count" -ne 0 ]; then \
		echo "route-check: $$count violations in $(RECHECK_ODB): FAIL"; \
		exit 1; \
	fi; \
	echo "route-check: no violation in $(RECHECK_ODB)"

# Route only the listed nets of a rewired database and hold every other wire
# (flow/eco_route.tcl). ECO_ODB is the rewired database and ECO_NETS lists
# the nets whose connections changed, one a line. ECO_ROUTE_WORK keeps the
# stage's DEFs and logs.
ECO_ROUTED_ODB ?= $(RESULTS)/eco_routed.odb
ECO_ROUTE_WORK ?= $(basename $(ECO_ROUTED_ODB))_work

.PHONY: eco-route
eco-route:
	@test -n "$(ECO_ODB)" -a -n "$(ECO_NETS)" || { echo "eco-route: set ECO_ODB and ECO_NETS"; exit 1; }
	$(ORFS) run \
		RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
		RUN_LOG_NAME_STEM=eco_route \
		ECO_ODB=$(abspath $(ECO_ODB)) \
		ECO_NETS=$(abspath $(ECO_NETS)) \
		ECO_ROUTED_ODB=$(abspath $(ECO_ROUTED_ODB)) \
		ECO_ROUTE_WORK=$(abspath $(ECO_ROUTE_WORK))

# FAULT register and metal revision 1, a change that is later made in metal
# alone. The frozen sources stay as they are, and eco/fault.patch applies to
# a copy of them under build/eco/src.
ECO_PATCH = eco/fault.patch
ECO_WORK = build/eco
ECO_SOURCE = $(ECO_WORK)/src
ECO_VECTORS = $(ECO_WORK)/vectors

.PHONY: eco-source eco-vectors

# Copy the sources, apply the patch, and write design files for signoff. The
# signoff command reads paths from the project root, so every path into the
# copy gets the build/eco/src prefix. Each bench run keeps its name, which
# the power workload names, and reads its case from the copy through +case.
# The specification, flow settings and constraints stay those of the root.
eco-source:
	@echo "eco-source: copying the frozen sources to $(ECO_SOURCE)"
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/scripts $(ECO_WORK)
	cp -r rtl tb tests model design.json design_1106.json $(ECO_SOURCE)/
	cp scripts/grade_design.py $(ECO_SOURCE)/scripts/
	rm -rf $(ECO_SOURCE)/model/__pycache__
	@echo "eco-source: applying $(ECO_PATCH)"
	cd $(ECO_SOURCE) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(abspath $(ECO_PATCH))
	python3 scripts/eco_design.py design.json $(ECO_WORK)/design.json $(ECO_SOURCE)
	python3 scripts/eco_design.py design_1106.json $(ECO_WORK)/design_1106.json $(ECO_SOURCE)
	@echo "eco-source: done"

# Run the patched model's checks, regenerate the cases and the 1,105.92 MHz
# description beside the copy, and fail on any difference from the patch's.
eco-vectors:
	@test -f $(ECO_SOURCE)/rtl/mxu_fault.sv || { echo "eco-vectors: no patched copy, run make eco-source"; exit 1; }
	rm -rf $(ECO_VECTORS)
	mkdir -p $(ECO_VECTORS)/scripts
	cp -r $(ECO_SOURCE)/model $(ECO_SOURCE)/design.json $(ECO_VECTORS)/
	cp $(ECO_SOURCE)/scripts/grade_design.py $(ECO_VECTORS)/scripts/
	@echo "eco-vectors: patched model checks"
	cd $(ECO_VECTORS) && python3 model/test_model.py > model_checks.log 2>&1 || { cat model_checks.log; exit 1; }
	@tail -n 1 $(ECO_VECTORS)/model_checks.log
	@echo "eco-vectors: regenerating the cases in $(ECO_VECTORS)"
	cd $(ECO_VECTORS) && python3 model/make_cases.py && python3 scripts/grade_design.py
	@echo "eco-vectors: comparing with the cases of $(ECO_PATCH)"
	diff -r $(ECO_SOURCE)/tests/cases $(ECO_VECTORS)/tests/cases
	diff $(ECO_SOURCE)/design_1106.json $(ECO_VECTORS)/design_1106.json
	@echo "eco-vectors: PASS, the patched cases match the patched model"


# Metal-only change
# The patched RTL is synthesized as the flow synthesizes the base, for the
# equivalence check. The change's own logic, eco/fault_delta.sv with the
# patched modules that it uses, is synthesized onto the spare cell types
# alone, and flow/eco_metal.tcl puts each patch cell on the nearest free
# spare of its type in a copy of the base's signed-off database. Only the
# changed nets are then routed, every other wire held, and the router's own
# recount must find no violation. The flow's final report and GDS steps
# finish the variant.
METAL_VARIANT = $(FLOW_VARIANT)_metal
METAL_RESULTS = $(WORK)/results/asap7/mxu/$(METAL_VARIANT)
METAL_WORK = build/eco/$(METAL_VARIANT)
METAL_CONFIG = $(patsubst signoff/%.toml,signoff/%_eco.toml,$(SIGNOFF_CONFIG))
BASE_RESULTS = $(WORK)/results/asap7/mxu/$(BASE_VARIANT)
SPARE_TYPES = NAND2xp5_ASAP7_75t_R NOR2xp33_ASAP7_75t_R INVx1_ASAP7_75t_R AO21x1_ASAP7_75t_R \
	OA21x2_ASAP7_75t_R AO22x1_ASAP7_75t_R XOR2xp5_ASAP7_75t_R BUFx2_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L
ECO_DELTA = $(ECO_SOURCE)/rtl/mxu_fault.sv eco/fault_delta.sv

# Run the frozen RTL and the patched copy in lock step on random stimulus,
# and fail on any port difference but the FAULT and ID reads
# (tests/lockstep/run.sh). LOCKSTEP_CYCLES and LOCKSTEP_SEEDS set the length.
LOCKSTEP_CYCLES ?= 1000000
LOCKSTEP_SEEDS ?= 1

.PHONY: eco-lockstep
eco-lockstep:
	tests/lockstep/run.sh $(ECO_WORK)/lockstep $(LOCKSTEP_CYCLES) $(LOCKSTEP_SEEDS)

.PHONY: eco-metal eco-patch
eco-patch: eco-source
	mkdir -p $(METAL_WORK)
	python3 scripts/spare_liberty.py $(METAL_WORK)/spares.lib $(SPARE_TYPES)
	ECO_DELTA="$(ECO_DELTA)" ECO_DELTA_TOP=mxu_fault_delta ECO_SPARE_LIB=$(METAL_WORK)/spares.lib \
		ECO_PATCH_NETLIST=$(METAL_WORK)/patch.v yosys -q -c flow/eco_delta_synth.tcl
	python3 scripts/eco_netlist.py $(METAL_WORK)/patch.v $(METAL_WORK)/patch.tcl
	ECO_BASE_ODB=$(BASE_RESULTS)/6_final.odb ECO_PATCH_TCL=$(METAL_WORK)/patch.tcl \
		ECO_BOUNDARY=eco/fault_boundary.txt ECO_OUT_ODB=$(METAL_WORK)/rewired.odb \
		ECO_NETS=$(METAL_WORK)/patch_nets.txt ECO_MAP=$(METAL_WORK)/patch_map.txt ECO_HOLD_DELAYS='$(ECO_HOLD_DELAYS)' \
		openroad -exit -no_init -no_splash -threads 1 flow/eco_metal.tcl > $(METAL_WORK)/eco_metal.log 2>&1 || \
		{ tail -n 20 $(METAL_WORK)/eco_metal.log; exit 1; }
	grep -a "^ECO:" $(METAL_WORK)/eco_metal.log

eco-metal: eco-patch
	$(MAKE) synth FLOW_VARIANT=$(METAL_VARIANT) RTL=$(ECO_SOURCE)/rtl
	python3 scripts/eco_compare.py $(BASE_RESULTS)/1_2_yosys.v $(METAL_RESULTS)/1_2_yosys.v $(METAL_WORK)/patch.v
	cp $(BASE_RESULTS)/scan_chains.txt $(METAL_RESULTS)/
	$(MAKE) eco-route ECO_ODB=$(abspath $(METAL_WORK))/rewired.odb ECO_NETS=$(abspath $(METAL_WORK))/patch_nets.txt \
		ECO_ROUTED_ODB=$(abspath $(METAL_WORK))/routed.odb
	$(MAKE) route-check FLOW_VARIANT=$(METAL_VARIANT) RECHECK_ODB=$(METAL_WORK)/routed.odb
	cp $(METAL_WORK)/routed.odb $(METAL_RESULTS)/6_1_fill.odb
	cp $(BASE_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc
	$(MAKE) report-gds FLOW_VARIANT=$(METAL_VARIANT)
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc

# Write the final report and the GDS of a variant from its 6_1_fill.odb
.PHONY: report-gds
report-gds:
	$(ORFS) do-6_report do-gds

