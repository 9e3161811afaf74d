# Datteln-MXU: test vectors, synthesis, floorplan, placement and sign-off runs

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
COLUMNS ?= 4
FLOW_VARIANT ?= base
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
	signoff run signoff/mxu.toml --only lock,design,bench

early:
	signoff run signoff/mxu.toml --early $(PLACED)

xprop:
	COLUMNS=$(COLUMNS) scripts/xprop.sh $(wildcard $(RESULTS)/1_2_yosys.v)

SCAN_ODB ?= $(PLACED)

# Flush every scan chain of a stitched database in simulation
scan:
	scripts/scan_flush.sh $(SCAN_ODB) $(RESULTS)/scan_chains.txt

# Show that each own check fails on a spoiled copy of its input. The groups
# run side by side, and each prints its lines when it ends.
NEGATIVE_GROUPS = floorplan scan slvt clock xprop

.PHONY: $(addprefix negative-,$(NEGATIVE_GROUPS))

negative:
	$(MAKE) -k -j5 --output-sync=target $(addprefix negative-,$(NEGATIVE_GROUPS))

$(addprefix negative-,$(NEGATIVE_GROUPS)): negative-%:
	scripts/negative_checks.sh $(FLOW_VARIANT) $*

# Continuous integration: generated cases up to date, model checks, bench,
# mutants and coverage, the flow through placement with its early sign-off,
# the floorplan and scan checks, the four-state reset run, and the own checks
# on spoiled inputs.
ci:
	python3 model/make_cases.py
	git diff --exit-code -- tests/cases
	python3 model/test_model.py
	signoff run signoff/mxu.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function
	$(MAKE) place
	signoff run signoff/mxu.toml --early $(PLACED) --out build/signoff/ci-early
	$(MAKE) check-floorplan
	$(MAKE) scan
	$(MAKE) xprop
	$(MAKE) negative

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

.PHONY: adopt-place cts grt route route-detail final gds clock-report vt-report fill-report eco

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

vt-report:
	$(ORFS) run \
		RUN_SCRIPT=$(CURDIR)/scripts/vt_report.tcl \
		RUN_LOG_NAME_STEM=vt_report \
		VT_ODB=$(abspath $(VT_ODB))

# Fill of each channel and band quarter by cell class, and the hold buffers' loads
FILL_ODB ?= $(RESULTS)/4_cts.odb

fill-report:
	$(ORFS) run \
		RUN_SCRIPT=$(CURDIR)/scripts/fill_report.tcl \
		RUN_LOG_NAME_STEM=fill_report \
		FILL_ODB=$(abspath $(FILL_ODB))

# Repair what slew and timing the routed database still misses, in a variant
# of its own. The synthesized netlist and the scan chains come along, since
# sign-off and the scan flush read them from the variant.
ECO_INPUTS = 1_2_yosys.v 1_synth.odb 1_synth.sdc scan_chains.txt

eco:
	mkdir -p $(WORK)/results/asap7/mxu/$(ECO_VARIANT)
	cp $(addprefix $(WORK)/results/asap7/mxu/$(ECO_FROM)/,$(ECO_INPUTS)) $(WORK)/results/asap7/mxu/$(ECO_VARIANT)/
	$(MAKE) eco-run FLOW_VARIANT=$(ECO_VARIANT) \
		ROUTED_ODB=$(abspath $(WORK)/results/asap7/mxu/$(ECO_FROM)/6_final.odb)

.PHONY: eco-run
eco-run:
	$(ORFS) run \
		RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
		RUN_LOG_NAME_STEM=eco \
		ROUTED_ODB=$(ROUTED_ODB)
	$(ORFS) do-6_report do-gds
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc

# Hand-off views of the routed block, one session a corner
VIEW_DIR ?= build/views

.PHONY: views signoff
views:
	mkdir -p $(VIEW_DIR)
	$(ORFS) run \
		RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
		RUN_LOG_NAME_STEM=views_slow \
		VIEW_CORNER=slow VIEW_DIR=$(abspath $(VIEW_DIR))
	$(ORFS) run \
		RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
		RUN_LOG_NAME_STEM=views_fast \
		VIEW_CORNER=fast VIEW_DIR=$(abspath $(VIEW_DIR))
	cp $(RESULTS)/6_final.gds $(VIEW_DIR)/mxu.gds

# Build from a clean checkout to GDS, repair what the routed database still
# misses by one round of the ECO stage, then run the sign-off and the
# project's own checks on the result.
signoff:
	$(MAKE) place
	$(MAKE) cts
	$(MAKE) route
	$(MAKE) final
	$(MAKE) eco ECO_FROM=$(FLOW_VARIANT) ECO_VARIANT=$(FLOW_VARIANT)_eco
	scripts/signoff_all.sh $(FLOW_VARIANT)_eco $(NUM_CORES)
