# Register clock balance after the tree, derivative C0
# We bring every leaf of the register tree to one latency at the slow corner, because the tree
# builder balances each gated branch on its own and B0's leaf sizing then sets each leaf's last
# stage by its slew alone (0.11 to 0.37 ns on C0's first tree). Run from B0's cts.tcl after the
# leaf sizing, ahead of the SRAM clock advance, which counts from the mean register latency.
source [file join [file dirname [file normalize [info script]]] cts_branches.tcl]

set ::balance_corner slow
set ::balance_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::balance_fanout 8
set ::balance_count 0

# The platform's clock wire has about twice the resistance per um that extraction gave B0's routed
# tree nets over 150 um long, which made the long trunks look 0.2 to 0.3 ns slower than they
# routed. The balance estimates clock wires with the extracted figures (kohm and pF per um).
lassign $::env(LPC_CLOCK_WIRE_RC) wire_resistance wire_capacitance
set_wire_rc -clock -resistance $wire_resistance -capacitance $wire_capacitance

# With LPC_CLOCK_ROUTING_LAYERS set, the balance times the clock on a global route instead, with
# the clock nets on those layers. The placement estimate draws a clock net straight across the
# clutter store, which routing must go round: a 465 um feed of bank 3's dump branch that the
# estimate put at 0.02 ns routed at 0.13 ns and slowed the buffer after it by 0.09 ns.
set ::balance_global_route [info exists ::env(LPC_CLOCK_ROUTING_LAYERS)]
if {$::balance_global_route} {
  set_routing_layers -signal $::env(LPC_SIGNAL_ROUTING_LAYERS) -clock $::env(LPC_CLOCK_ROUTING_LAYERS)
  set_global_routing_layer_adjustment $::env(LPC_SIGNAL_ROUTING_LAYERS) 0.5
}

proc balance_estimate {} {
  if {$::balance_global_route} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

balance_estimate

proc add_balance_buffer {cell location input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name clock_balance_$::balance_count
  incr ::balance_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $buffer setLocation [expr {int([lindex $location 0] * $dbu)}] [expr {int([lindex $location 1] * $dbu)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  return $output
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [iterm_location $iterm] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $iterms]}]
    set y [expr {$y + $pin_y / [llength $iterms]}]
  }
  return [list $x $y]
}

# trunk sinks
# A register on a net that also drives buffers or gates sees the clock a leaf stage early. Where
# it is early by more than the tolerance, it gets a leaf driver of its own, shared by up to eight
# such registers of that net.
proc hang_trunk_sinks {target tolerance} {
  sta::worst_slack_cmd max
  set leaves 0
  set moved 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set sinks [register_clock_iterms $net]
    if {[llength $sinks] == 0 || [llength $sinks] == [llength [$net getITerms]] - 1} {
      continue
    }
    set sinks [lmap iterm $sinks {
      expr {[clock_pin_latency [iterm_pin_name $iterm] $::balance_corner] < $target - $tolerance ? $iterm : [continue]}
    }]
    if {[llength $sinks] == 0} {
      continue
    }
    set sinks [lsort -command {apply {{a b} {
      lassign [iterm_location $a] ax ay
      lassign [iterm_location $b] bx by
      expr {$ax + $ay < $bx + $by ? -1 : ($ax + $ay > $bx + $by ? 1 : 0)}
    }}} $sinks]
    for {set first 0} {$first < [llength $sinks]} {incr first $::balance_fanout} {
      set group [lrange $sinks $first [expr {$first + $::balance_fanout - 1}]]
      set output [add_balance_buffer sg13g2_buf_2 [centre $group] $net]
      foreach sink $group {
        $sink disconnect
        $sink connect $output
      }
      incr leaves
      incr moved [llength $group]
    }
  }
  balance_estimate
  puts "Clock balance: $moved registers on trunk nets hung on $leaves leaf drivers"
}

# second-stage leaves
# B0's cts.tcl gives far registers a leaf driver of their own on the net of their first leaf, one
# stage behind it. Such a driver is moved up to the input of that leaf, beside it, or where that
# net is full, to the nearest net further up the same branch with room. A leaf that lands early
# is delayed below.
proc lift_second_stage_leaves {} {
  set lifted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {[clock_cell_kind $driver] ne "buffer" || [llength [register_clock_iterms $net]] == 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set parent [clock_input_net $driver]
      while {$parent ne "NULL" && [llength [$parent getITerms]] - 1 >= $::balance_fanout} {
        set upstream [$parent getFirstOutput]
        if {$upstream eq "NULL" || [clock_cell_kind [$upstream getInst]] ne "buffer"} {
          set parent NULL
          break
        }
        set parent [clock_input_net [$upstream getInst]]
      }
      if {$parent eq "NULL"} {
        break
      }
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [clock_cell_kind $inst] ne "buffer"} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [llength [register_clock_iterms $output]] != [llength [$output getITerms]] - 1} {
        continue
      }
      $iterm disconnect
      [$inst findITerm A] connect $parent
      incr lifted
    }
  }
  balance_estimate
  puts "Clock balance: $lifted second-stage leaf drivers moved up beside their first leaf"
}

# leaves
# Every buffer that drives only register clock pins, with its registers' mean latency.
proc balance_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {[clock_cell_kind $driver] ne "buffer"} {
      continue
    }
    set sinks [register_clock_iterms $net]
    if {[llength $sinks] > 0 && [llength $sinks] == [llength [$net getITerms]] - 1} {
      lappend leaves [list $driver $sinks]
    }
  }
  return $leaves
}

proc sinks_latency {sinks} {
  set sum 0.0
  foreach iterm $sinks {
    set sum [expr {$sum + [clock_pin_latency [iterm_pin_name $iterm] $::balance_corner]}]
  }
  return [expr {$sum / [llength $sinks]}]
}

proc sinks_slew {sinks} {
  set worst 0.0
  foreach iterm $sinks {
    set vertex [lindex [[sta::find_pin [iterm_pin_name $iterm]] vertices] 0]
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge [get_scenes $::balance_corner] max 0 4])}]
    }
  }
  return $worst
}

# leaf sizes
# Each leaf driver takes the size, within the clock-pin slew limit, that brings its registers'
# mean latency nearest the target. The arrival at its input is taken as fixed while it is sized,
# so only its own stage is timed for each size.
proc stage_delay {driver sinks} {
  set name [$driver getName]
  set edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/X]]
  set delay [get_property $edge delay_max_rise]
  set wire 0.0
  foreach iterm $sinks {
    set edge [get_timing_edges -from [get_pins $name/X] -to [get_pins [iterm_pin_name $iterm]]]
    set wire [expr {$wire + [get_property $edge delay_max_rise] / [llength $sinks]}]
  }
  return [expr {$delay + $wire}]
}

proc size_leaves_to {target tolerance} {
  sta::worst_slack_cmd max
  set leaves {}
  foreach leaf [balance_leaves] {
    lassign $leaf driver sinks
    set latency [sinks_latency $sinks]
    if {abs($latency - $target) > $tolerance} {
      lappend leaves [list $driver $sinks [expr {$latency - [stage_delay $driver $sinks]}]]
    }
  }
  set changed 0
  foreach leaf $leaves {
    lassign $leaf driver sinks input
    set original [[$driver getMaster] getName]
    set best {}
    foreach size $::balance_sizes {
      $driver swapMaster [[ord::get_db] findMaster $size]
      sta::find_delays
      if {[sinks_slew $sinks] > $::slew_limit} {
        continue
      }
      set error [expr {abs($input + [stage_delay $driver $sinks] - $target)}]
      if {$best eq {} || $error < [lindex $best 1]} {
        set best [list $size $error]
      }
    }
    if {$best eq {}} {
      set best [list $original 0]
    }
    $driver swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    if {[lindex $best 0] ne $original} {
      incr changed
    }
  }
  balance_estimate
  return $changed
}

# early leaves
# A leaf that stays early at its smallest size gets a delay buffer at its input, beside it.
proc delay_early_leaves {target tolerance} {
  sta::worst_slack_cmd max
  set delayed 0
  foreach leaf [balance_leaves] {
    lassign $leaf driver sinks
    if {[sinks_latency $sinks] >= $target - $tolerance} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    set output [add_balance_buffer sg13g2_buf_2 [iterm_location [$driver findITerm A]] $input]
    [$driver findITerm A] connect $output
    incr delayed
  }
  balance_estimate
  return $delayed
}

proc report_spread {label} {
  lassign [dict get [clock_branch_latencies $::balance_corner] all] count least mean most
  puts [format "Clock balance %s: %d registers, %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
    $label $count $least $most $mean [expr {$most - $least}]]
  return $mean
}

set target [expr {[report_spread before] + $::env(LPC_CLOCK_BALANCE_OFFSET)}]
set tolerance 0.05
lift_second_stage_leaves
hang_trunk_sinks $target $tolerance
report_spread "trunk sinks hung"
for {set round 0} {$round < 4} {incr round} {
  set resized [size_leaves_to $target 0.03]
  set delayed [delay_early_leaves $target 0.1]
  report_spread "round $round, $resized resized, $delayed delayed"
  if {$resized + $delayed == 0} {
    break
  }
}
puts "Clock balance buffers: $::balance_count"

set crowded {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] - 1 > $::balance_fanout} {
    lappend crowded [$net getName]
  }
}
puts "Clock balance: [llength $crowded] clock nets over the fanout limit of $::balance_fanout $crowded"

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
