# Global-route capacity by layer
# A crowded Metal2 slows detailed routing most on this kit, so it keeps the largest reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Clock layers
# C0 keeps its clock nets on the layers that its clock balance estimates them on.
if {[info exists ::env(LPC_CLOCK_ROUTING_LAYERS)]} {
  set_routing_layers -clock $::env(LPC_CLOCK_ROUTING_LAYERS)
}

# Repair reserve at global route
# The densest Metal5 buses carry about 1.6 times the estimated load at the slow corner, since their
# neighbours add coupling, and the clutter store's DIN nets showed the same for slew. The repair
# after global routing therefore keeps half of each slew and capacitance limit in reserve, where
# placement keeps a fifth.
set ::env(SLEW_MARGIN) 50
set ::env(CAP_MARGIN) 50

# Nets into the kept cells
# The resizer stops with RSZ-3006 when it tries to buffer a net ahead of a dont_touch pin, so
# those nets keep what placement's repair gave them.
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      $net setDoNotTouch true
      puts "dont_touch net [$net getName]"
    }
  }
}

# Setup repair alone at global route
# With both corners loaded the timer mixes the register clock's source latency across them, so
# hold is repaired one corner a session instead: after the tree (cts_hold.tcl) and on the routed,
# extracted database (make b0-eco). The repair strings buffers on the TREADY fan-out again, so
# they are taken out right after it, while the router still follows the resizer's changes. Done
# after global route instead, the incremental route met the antenna repair's jumpers and stopped
# (GRT-0228 on r11). The macros' diodes (route_diodes.tcl) follow the repair, since it can buffer a
# net into or out of a macro.
source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] fanout.tcl]
source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] .. route_diodes.tcl]
rename ::repair_timing_helper ::repair_timing_both
proc ::repair_timing_helper {args} {
  ::repair_timing_both -setup {*}$args
  if {[collapse_fanout_buffers]} {
    size_fanout
  }
  lpc_route_diodes
}
