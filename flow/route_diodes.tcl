# Antenna diodes at the SRAM macros
# The router's antenna check reads each macro pin's own values from the SRAM's LEF, but not the
# metal and gates inside the macro that the pin joins, and a macro's driver or gate counts for a
# layer only once the route has joined it on that layer or below. Nets across a macro's edge can
# therefore break the technology's ratio of cumulative metal to gate area (200) in the GDS while
# check_antennas passes; the SRAM's own wire takes up to 41% of that ratio. Every signal input of a
# macro therefore gets an sg13g2_antennanp beside its pin, and every gate that a macro output drives
# gets one beside that gate, so that the diode joins the gate on the pin's own layer. A diode of
# that net within LPC_DIODE_REACH of the pin or gate already serves, so the procedure can run again
# after every change of the netlist (the setup repair at global route, the hold ECO, C0's skew and
# setup ECO) and adds only what a new net or a new gate lacks. The caller legalizes the new cells
# and routes their nets.

namespace eval lpc_diodes {
  variable master_name sg13g2_antennanp
  # A diode of the net within 40 um serves a pin or gate: legalization moves some diodes past the
  # buffers that crowd a macro's pins, up to 33 um on C0's placed database. C0 sets 50 um
  # (LPC_DIODE_REACH), since its clutter store ends at the core's east edge and the dump stage fills
  # the rows below its last pins, where the nearest free sites lay 43 to 46 um away after the tree.
  # The first pass at global route adds a diode wherever none lies within 10 um, so that pins of one
  # net (the tied mask and test pins) get a diode each or share one with a near neighbour.
  variable reach_um 40.0
  if {[info exists ::env(LPC_DIODE_REACH)]} {
    set reach_um $::env(LPC_DIODE_REACH)
  }
  variable first_reach_um 10.0
  # outward gap between a macro's edge and a new diode's first site
  variable gap_um 1.0
}

# centre of an instance terminal in database units
proc lpc_diodes::iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc lpc_diodes::is_diode {inst} {
  variable master_name
  return [expr {[[$inst getMaster] getName] eq $master_name}]
}

# Places where a diode must sit: {net x y kind pin macro} for each macro input and each gate that a
# macro output drives.
proc lpc_diodes::targets {block} {
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      switch [[$iterm getMTerm] getIoType] {
        INPUT {
          lappend targets [list $net {*}[iterm_centre $iterm] input $pin $inst]
        }
        OUTPUT {
          foreach sink [$net getITerms] {
            set cell [$sink getInst]
            if {[[$cell getMaster] isBlock] || [is_diode $cell] || ![$sink isInputSignal]} {
              continue
            }
            lappend targets [list $net {*}[iterm_centre $sink] gate \
              "[$cell getName]/[[$sink getMTerm] getName]" $inst]
          }
        }
      }
    }
  }
  return $targets
}

# whether a diode on net lies within reach of x y (its centre, Manhattan distance)
proc lpc_diodes::served {net x y reach} {
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {![is_diode $cell]} {
      continue
    }
    set box [$cell getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($cx - $x) + abs($cy - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# first site outside the macro whose edge is nearest the pin
proc lpc_diodes::outside {macro x y width height gap} {
  set box [$macro getBBox]
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap - $width}] [expr {$y - $height / 2}]] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] [expr {$y - $height / 2}]] \
    [list [expr {$y - [$box yMin]}] [expr {$x - $width / 2}] [expr {[$box yMin] - $gap - $height}]] \
    [list [expr {[$box yMax] - $y}] [expr {$x - $width / 2}] [expr {[$box yMax] + $gap}]]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

# Diodes that the targets lack. With -check nothing is added and the pins or gates without a diode
# are returned; otherwise the new diode instances are returned, placed but not yet legalized.
# -reach UM sets the distance within which a diode serves (reach_um unless given).
proc lpc_macro_diodes {args} {
  set check [expr {"-check" in $args}]
  set reach_um $lpc_diodes::reach_um
  set at [lsearch -exact $args -reach]
  if {$at >= 0} {
    set reach_um [lindex $args [expr {$at + 1}]]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $lpc_diodes::master_name]
  if {$master eq "NULL"} {
    error "no master $lpc_diodes::master_name"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set reach [expr {round($reach_um * $dbu)}]
  set gap [expr {round($lpc_diodes::gap_um * $dbu)}]
  set core [$block getCoreArea]

  set index 0
  while {[$block findInst macro_diode_$index] ne "NULL"} {
    incr index
  }
  set added {}
  set missing {}
  set counts [dict create input 0 gate 0]
  foreach target [lpc_diodes::targets $block] {
    lassign $target net x y kind pin macro
    if {[lpc_diodes::served $net $x $y $reach]} {
      continue
    }
    if {$check} {
      lappend missing $pin
      continue
    }
    if {$kind eq "input"} {
      lassign [lpc_diodes::outside $macro $x $y $width $height $gap] dx dy
    } else {
      set dx $x
      set dy [expr {$y - $height / 2}]
    }
    set dx [expr {max([$core xMin], min($dx, [$core xMax] - $width))}]
    set dy [expr {max([$core yMin], min($dy, [$core yMax] - $height))}]
    while {[$block findInst macro_diode_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master macro_diode_$index]
    $diode setLocation $dx $dy
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend added $diode
    dict incr counts $kind
  }
  if {$check} {
    puts "macro diodes: [llength $missing] macro inputs or macro-driven gates without a diode within $reach_um um"
    return $missing
  }
  if {[llength $added]} {
    global_connect
  }
  puts "macro diodes: [dict get $counts input] added beside macro inputs, [dict get $counts gate] beside gates\
    that macros drive"
  return $added
}

# At global route, after the setup repair: the new diodes are legalized and their nets routed
# incrementally, ahead of the flow's own legalization and incremental route.
proc lpc_route_diodes {} {
  global_route -start_incremental
  set added [lpc_macro_diodes -reach $lpc_diodes::first_reach_um]
  if {[llength $added]} {
    detailed_placement
    check_placement -verbose
  }
  # a pin whose diode legalization moved out of reach gets another
  if {[llength [lpc_macro_diodes -check]]} {
    lpc_macro_diodes
    detailed_placement
    check_placement -verbose
  }
  global_route -end_incremental
  set missing [lpc_macro_diodes -check]
  if {[llength $missing]} {
    error "macro pins or macro-driven gates without a diode after legalization: [lrange $missing 0 9]"
  }
}
