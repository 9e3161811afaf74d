# Datteln-MXU block settings for OpenROAD-flow-scripts

MXU_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
MXU_ROOT := $(patsubst %/,%,$(dir $(MXU_FLOW)))
export MXU_FLOW
export MXU_ROOT

# Design
export PLATFORM        = asap7
export DESIGN_NAME     = mxu
export DESIGN_NICKNAME = mxu

# Sources
MXU_RTL ?= $(MXU_ROOT)/rtl
export MXU_RTL
export VERILOG_FILES = $(sort $(wildcard $(MXU_RTL)/*.sv))

COLUMNS ?= 4
export COLUMNS
export VERILOG_TOP_PARAMS = COLUMNS $(COLUMNS)

# Speed grade
# MXU_GRADE is 983 for the 983.04 MHz grade and 1106 for the 1,105.92 MHz
# grade. Both are built from one RTL and differ in their constraints and in
# the settings that name the grade below.
MXU_GRADE ?= 983
export MXU_GRADE
MXU_FAST := $(filter 1106,$(MXU_GRADE))

# Constraints
export SDC_FILE      = $(MXU_FLOW)/mxu.sdc
export MXU_FUNC_SDC  = $(MXU_ROOT)/constraints/$(if $(MXU_FAST),func_1106.sdc,func.sdc)
export MXU_SHIFT_SDC = $(MXU_ROOT)/constraints/$(if $(MXU_FAST),shift_1106.sdc,shift.sdc)

# SRAM macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Libraries
# The first threshold named gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map (FAx1, HAxp5) gives slow ripple adders: ABC maps them,
# and multipliers are Booth encoded.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS         = -noabc -booth
export ADDER_MAP_FILE     =

# The rotation unit's pivot pair delay lines become registers before the
# memory passes can merge them, so that they keep their RTL names.
export SYNTH_CANONICALIZE_TCL = $(MXU_FLOW)/synth_names.tcl

# ABC maps with its classic delay-driven mapper (the flow calls this the area
# script). The default script's structural mapper ignores the delay target
# and turned every bank adder into a ripple chain of MAJ cells, 143 ps short
# after placement; the classic mapper met the period with 21% SLVT cells.
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 700

# Floorplan
# The outline follows the synthesized area: cells and macros fill 48% of the
# core, and the die is 3:2. The core margin is 8 rows.
export MXU_UTILIZATION    = 48
export MXU_ASPECT         = 1.5
export MXU_CORE_MARGIN    = 2.16

# The outline is fixed from RTL freeze on: the core that the frozen netlist
# asked for, 204.120 by 134.730 um.
export MXU_CORE_SITES = 3780
export MXU_CORE_ROWS  = 499
export PRE_FLOORPLAN_TCL  = $(MXU_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(MXU_FLOW)/scan_replace.tcl

# Macros
# A bank group's channel holds four banks' logic, their hold buffers and the
# group multiplexer at half density, since some 800 macro pins route through
# it. ASAP7 rows under 14 um get no taps, so shorter rows are removed.
export MXU_CHANNEL_DENSITY       = 0.50
export MXU_CHANNEL_PLACE_DENSITY = 92
export MXU_BAND_PLACE_DENSITY    = 100 95 100 100
export MXU_HOLD_BUFFERS          = 1000
export MXU_MIN_ROW               = 14
export MACRO_PLACEMENT_TCL       = $(MXU_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO          = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# Taps
export POST_TAPCELL_TCL = $(MXU_FLOW)/tapcell_trim.tcl

# Power grid
export PDN_TCL              = $(MXU_FLOW)/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(MXU_FLOW)/layer_rc.tcl

# Pins
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5
export PRE_IO_PLACEMENT_TCL = $(MXU_FLOW)/pins.tcl

# Placement
# The target density is the lowest that the cells allow, so that the rows
# fill evenly. Runs at 0.62 left the channels and band quarter 1 at 55% to
# 58% after placement and over the 60% fill goal once the tree and its hold
# repair were in.
export PLACE_DENSITY_LB_ADDON = 0
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(MXU_FLOW)/global_place_finish.tcl

# Spare cells
# Global placement's finish adds groups of spare cells for metal-only
# changes, and stops if a row lies farther than this from the
# nearest group (flow/spare_cells.tcl).
export MXU_SPARE_REACH = 25
export POST_DETAIL_PLACE_TCL  = $(MXU_FLOW)/place_repair.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree
# PRE_CTS_TCL splits the large clock gates, builds the trunk from the clk pin
# to the gates and the register taps, and names the nets below them to the
# tree builder, which adds -clk_nets to CTS_ARGS. The trunk is built from
# BUFx16f and the trees below it from BUFx8, both SLVT, with their wires
# estimated on M5, so that balancing, hold repair and routing see the delays
# that the block signs off with. A tree buffer drives about nine registers,
# and BUFx8 takes 44% less internal energy per edge than BUFx16f at the same
# insertion delay within 4 ps (runs/power_breakdown.rst). POST_CTS_TCL
# hangs the SRAM clock pins, pads the early branches, gives the trunk its own rule
# (CTS_ARGS leaves out the builder's) and repairs timing at both corners,
# once the port budgets count from the built tree. MXU_SDC carries the SDC's
# path past the stage, which unsets SDC_FILE. Each SRAM input needs about
# 50 ps of hold at every corner. The builder's dummy loads, which pad light
# leaves, took 0.5% to 0.8% of each bank channel's rows and are left out.
export CTS_TREE_BUFFER        = BUFx8_ASAP7_75t_SL
export CTS_BUF_LIST           = $(CTS_TREE_BUFFER) BUFx16f_ASAP7_75t_SL
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -apply_ndr none -buf_list {$(CTS_BUF_LIST)} \
                                -tree_buf $(CTS_TREE_BUFFER) \
                                -sink_clustering_buffer $(CTS_TREE_BUFFER) -dont_use_dummy_load
export PRE_CTS_TCL            = $(MXU_FLOW)/cts_setup.tcl
export POST_CTS_TCL           = $(MXU_FLOW)/cts_finish.tcl
export MXU_SDC                = $(MXU_FLOW)/mxu.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# Global route
# The flow's arguments leave out -allow_congestion, so any overflow stops
# the run here, before detailed routing.
export POST_GLOBAL_ROUTE_TCL = $(MXU_FLOW)/route_report.tcl

# ECO
# The ECO repairs on placement estimates of the nets it changes, which come
# out about 24 ps optimistic for setup at the slow corner and 1.3 ps for
# hold at the fast corner. It therefore repairs to margins of its own, and a
# second round repairs on the extracted parasitics when the rerouted slack
# misses a goal. The goals sit a few picoseconds above the sign-off floors.
# A wider hold margin fills the bank channels, where most endpoints near it
# are scan inputs, some 1,400 of them within 15 ps at the fast corner.
# Each ECO round reads the constraints afresh on its extracted tree, so that
# the port budgets count from the mean arrival that the sign-off finds
# (flow/eco.tcl).
export MXU_ECO_SETUP_MARGIN = 25
export MXU_ECO_HOLD_MARGIN  = 11
export MXU_ECO_SETUP_GOAL   = 16
export MXU_ECO_HOLD_GOAL    = 10
