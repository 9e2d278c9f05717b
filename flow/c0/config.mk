# OpenROAD-flow-scripts settings for derivative C0, where they differ from B0's

LPC_C0_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LPC_C0_FLOW)/../b0/config.mk

# floorplan
# The die is the smallest 2:1 outline that holds A0's bank rows with the clutter store lying flat at
# the east end of the channel between them (3,120 x 1,560 um). The pins keep A0's map, re-spaced to
# the shorter west and east edges by the C0 floorplan script.
LPC_OUTLINE := $(shell python3 $(LPC_FLOW)/floorplan.py outline \
  --rows $(LPC_SRAM_DIR)/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef $(LPC_SRAM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef)
export LPC_CLUTTER_FACING = bottom
export POST_FLOORPLAN_TCL = $(LPC_C0_FLOW)/floorplan.tcl
export LPC_PIN_A0 = $(LPC_ROOT)/views/a0/lpc.lef

# placement
# The dump stage is split by rail around the flat clutter store.
export PRE_GLOBAL_PLACE_TCL = $(LPC_C0_FLOW)/place_split.tcl
export POST_GLOBAL_PLACE_TCL = $(LPC_C0_FLOW)/place_free.tcl

# clock tree
# The registers' mean clock arrival is 2.51 ns at the slow corner against B0's deeper tree, and the
# SRAM clock advance of 0.8 ns then leaves the south-east bank 0.13 ns short with chain buffers every
# 300 um (buf_8, 0.196 ns a stage). With one every 450 um every SRAM gets its advance.
export LPC_SRAM_CHAIN_SPACING = 450

# B0 balances each gated branch on its own, so C0 brings every leaf to 0.05 ns after the mean
# register latency once the tree is built (cts_balance.tcl). The offset lets leaves on late trunks
# reach the target, at the cost of a few hundred small delay buffers on early leaves. Without
# clock routing layers the balance estimates clock wires at the resistance of Metal4 and Metal5
# and the capacitance that extraction gave B0's tree, which put B0's branches within 0.03 ns of
# their routed latency on average, where the platform's clock wire put them 0.32 ns late.
export LPC_CLOCK_BALANCE_TCL = $(LPC_C0_FLOW)/cts_balance.tcl
export LPC_CLOCK_WIRE_RC = 0.7e-03 1.3e-04
export LPC_CLOCK_BALANCE_OFFSET = 0.05
export LPC_SIGNAL_ROUTING_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

# Clock nets route on Metal4 and Metal5 only (B0's route_layers.tcl reads this at global route),
# and the balance times them on a global route with the same layers. On the placement estimate,
# which draws the clock straight across the clutter store, a skew of 0.380 ns routed at 0.538 ns,
# and at 0.541 ns with the clock on Metal4 and Metal5 alone.
export LPC_CLOCK_ROUTING_LAYERS = Metal4-Metal5

# routing
# The clutter store ends at the core's east edge and the dump stage fills the rows below its last
# pins, so the diodes of those pins lie up to 46 um from them (flow/route_diodes.tcl).
export LPC_DIODE_REACH = 50

# hold repair
# The incremental global route of the hold ECO met overflow from the routed wires of the east end
# (GRT-0116 after 89 hold cells on the fifth tree). It may end with overflow for the detailed route
# to clear, and the ECO fails unless that route ends with no violation. On the fifth tree the route
# after the antenna diodes still refused the congested guides (DRT-0352).
export LPC_ECO_ALLOW_CONGESTION = 1
# Sign-off's drc found a Metal2 notch (M2.b) of 5 nm in the router's wiring of this net on C0's layout
# with the macro diodes (run c0_r04 before its antenna pass), so the antenna pass routes it again.
export LPC_REROUTE_NETS = u_cmul/net9606
