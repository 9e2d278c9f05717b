# Revision A1 on the routed A0 database, metal layers only

set started [clock seconds]
set source_dir $::env(RESPIN_SOURCE)
set work $::env(RESPIN_WORK)
source $::env(FLOW_DIR)/a1_connect.tcl

read_db $source_dir/6_final.odb
set block [ord::get_db_block]

# wiring of A0
# A net counts as rerouted when the size of its wire encoding changes.
proc wire_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set signatures [$net getName] [list [$wire length] [$wire count]]
    }
  }
  return $signatures
}
set a0_wires [wire_signatures]

# spares
set gate [a1_cell u_dump/u_dump_advance_gate/u_cell]
set or_gate [a1_nearest_spare or2 $gate]
if {$or_gate eq ""} {
  error "no spare OR2 in the database"
}
set inverter [a1_nearest_spare inv $or_gate]
if {$inverter eq ""} {
  error "no spare inverter in the database"
}

# connections
source $::env(FLOW_DIR)/fastroute.tcl
global_route -start_incremental
a1_connect_hold $gate $or_gate $inverter
set high [a1_connect_revision $source_dir/1_2_yosys.v]
set touched [a1_touched_nets]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
a1_restore
global_route -end_incremental

# routing
proc route {} {
  detailed_route -output_drc $::work/route_drc.rpt -droute_end_iter 64 -verbose 1
}
route

# antennas
# A violation is repaired in metal alone: the net is routed again on Metal4 and Metal5 only, so
# its long runs meet the driver on the layer that collects the charge, as a jumper would. The
# global router inserts its own jumpers only in a database without detailed wires, and a diode
# would be a new cell.
set antennas [check_antennas -report_file $work/antenna.rpt]
set repaired {}
if {$antennas} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [ant::check_net_violation $net]} {
      lappend repaired $net
    }
  }
  puts "a1 antenna repair, routed again on Metal4 and Metal5: [join [lmap net $repaired {$net getName}] {, }]"
  set_routing_layers -signal Metal4-Metal5
  foreach net $repaired {
    odb::dbWire_destroy [$net getWire]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    grt::add_net_to_route $net
  }
  global_route
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  route
  set antennas [check_antennas -report_file $work/antenna.rpt]
}

set violations [drt::detailed_route_num_drvs]
puts "a1 router violations: $violations, antenna violations: $antennas, nets repaired for antennas: [llength $repaired]"
if {$violations || $antennas} {
  error "the respin leaves $violations router violations and $antennas antenna violations"
}

# macro diodes
# A respin adds no cell, so every macro input and every gate that a macro drives must still have
# A0's diode beside it (route_diodes.tcl).
source $::env(FLOW_DIR)/route_diodes.tcl
set undiode [lpc_macro_diodes -check]
puts "a1 macro pins or macro-driven gates without a diode: [llength $undiode]"
if {[llength $undiode]} {
  error "the respin leaves macro pins or macro-driven gates without a diode: [lrange $undiode 0 9]"
}

# rerouted nets
set rerouted {}
dict for {name signature} [wire_signatures] {
  if {![dict exists $a0_wires $name] || [dict get $a0_wires $name] ne $signature} {
    lappend rerouted $name
  }
}
puts "a1 nets rerouted: [llength $rerouted] ([llength $touched] changed, the rest moved by the router)"
foreach name [lsort $rerouted] {
  puts "a1 rerouted $name"
}
puts "a1 spares used: [$or_gate getName] ([[$or_gate getMaster] getName]),\
  [$inverter getName] ([[$inverter getMaster] getName]), [$high getName] ([[$high getMaster] getName])"

# base layers against A0
# Every instance, fill included, must keep its master, place and orientation, and every block pin
# its shapes, since A1 changes metal alone.
set a0_db [odb::dbDatabase_create]
odb::read_db $a0_db $source_dir/6_final.odb
set a0_block [[$a0_db getChip] getBlock]
set differences {}
if {[llength [$a0_block getInsts]] != [llength [$block getInsts]]} {
  lappend differences "instances: [llength [$a0_block getInsts]] in A0, [llength [$block getInsts]] in A1"
}
foreach a0_inst [$a0_block getInsts] {
  set name [$a0_inst getName]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend differences "$name: missing"
  } elseif {[[$a0_inst getMaster] getName] ne [[$inst getMaster] getName]} {
    lappend differences "$name: [[$a0_inst getMaster] getName] became [[$inst getMaster] getName]"
  } elseif {[$a0_inst getLocation] ne [$inst getLocation] || [$a0_inst getOrient] ne [$inst getOrient]} {
    lappend differences "$name: moved from [$a0_inst getLocation] [$a0_inst getOrient]\
      to [$inst getLocation] [$inst getOrient]"
  }
}

proc pin_shapes {block} {
  set shapes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lsort $shapes
}
if {[pin_shapes $a0_block] ne [pin_shapes $block]} {
  lappend differences "block pins differ"
}

proc corners {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}
foreach what {Die Core} {
  set a0 [corners [$a0_block get${what}Area]]
  set a1 [corners [$block get${what}Area]]
  if {$a0 ne $a1} {
    lappend differences "[string tolower $what] area: $a0 became $a1"
  }
}
odb::dbDatabase_destroy $a0_db
if {[llength $differences]} {
  puts [join [lrange $differences 0 49] \n]
  error "A1 differs from A0 in placement or pins in [llength $differences] places"
}
puts "a1 instances, masters, places, orientations and pins equal A0's: [llength [$block getInsts]] instances,\
  [llength [$block getBTerms]] pins"

write_db $::env(RESPIN_RESULTS)/6_1_fill.odb
puts [format "a1 respin done in %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
