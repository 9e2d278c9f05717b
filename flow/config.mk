# OpenROAD-flow-scripts settings for the lpc block

LPC_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LPC_ROOT := $(abspath $(LPC_FLOW)/..)
include $(LPC_FLOW)/libraries.mk

# design
export DESIGN_NAME = lpc
export DESIGN_NICKNAME = lpc
export PLATFORM = ihp-sg13g2

export LPC_RTL_FILES ?= $(addprefix $(LPC_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LPC_ROOT)/design.json))
export LPC_RTL_FILES := $(LPC_RTL_FILES)
export VERILOG_FILES = $(LPC_RTL_FILES)
export SDC_FILE = $(LPC_FLOW)/constraints/lpc_func.sdc
export LPC_SDC_FILE = $(SDC_FILE)

# macros
# The SRAMs of libraries.mk, with the kit's views.
LPC_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(foreach m,$(LPC_SRAMS),$(LPC_SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(LPC_SRAMS),$(LPC_SRAM_DIR)/gds/$(m).gds)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(LPC_LIBERTY_SLOW)
export FAST_LIB_FILES = $(LPC_LIBERTY_FAST)
export LIB_FILES = $(SLOW_LIB_FILES)
export LAYER_PARASITICS_FILE = $(LPC_FLOW)/parasitics.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 9433
export REMOVE_ABC_BUFFERS = 1

# floorplan
# The outline follows from the die width alone, from which floorplan.py derives the core and the
# macro sites. The width is set at RTL freeze from the measured cell and spare area.
export LPC_DIE_WIDTH ?= 3480
LPC_OUTLINE := $(shell python3 $(LPC_FLOW)/floorplan.py outline --die-width $(LPC_DIE_WIDTH))
export DIE_AREA = $(wordlist 1,4,$(LPC_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(LPC_OUTLINE))

export PRE_FLOORPLAN_TCL = $(LPC_FLOW)/keep.tcl
export POST_FLOORPLAN_TCL = $(LPC_FLOW)/floorplan.tcl
export MAKE_TRACKS = $(LPC_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(LPC_FLOW)/fastroute.tcl
export TAPCELL_TCL = $(LPC_FLOW)/tapcell.tcl
export PDN_TCL = $(LPC_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
# The placer's congestion estimate counts the macros' blocked layers as overflow, so its
# routability passes only spread cells. The global router finds no overflow here.
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_PINS_ARGS = -exclude bottom:*
# Repair leaves a fifth of each slew and capacitance limit in reserve, since the bank outputs to the
# dump stage cross the die and extraction finds more load on them than the estimate.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(LPC_FLOW)/place_dft.tcl
export POST_RESIZE_TCL = $(LPC_FLOW)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(LPC_FLOW)/place_check.tcl

# clock tree
# The macros get branches of their own, and no delay buffers balance them against the registers,
# since cts.tcl sets their advance. CTS_ARGS replaces the stock arguments, so the leaf size of 8
# (the kit's fanout limit) and the buffer distance are repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                  -distance_between_buffers 100 -delay_buffer_derate 0
export SKIP_CTS_REPAIR_TIMING = 1
# Sign-off found paths about 0.06 ns slower than repair at global route had left them, so repair
# keeps 0.1 ns of setup slack, which hold buffers may not use either.
export SETUP_SLACK_MARGIN = 0.1
# Hold endpoints that repair left at +0.03 ns came out at down to -0.057 ns at the fast corner in
# sign-off, so repair aims for 0.1 ns.
export HOLD_SLACK_MARGIN = 0.1
export PRE_CTS_TCL = $(LPC_FLOW)/cts_tree.tcl
export POST_CTS_TCL = $(LPC_FLOW)/cts.tcl

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(LPC_FLOW)/route_layers.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export POST_FILLCELL_TCL = $(LPC_FLOW)/route_connect.tcl
