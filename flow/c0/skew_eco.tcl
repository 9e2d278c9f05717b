# Register clock skew and setup ECO on C0's routed database, one pass a session
# The balance after the tree times the clock on a global route, and the routed tree still spreads
# further (0.437 ns balanced, 0.516 ns routed on c0_r02). We time every register clock pin on the
# extracted database at the slow corner and move the leaves that fall outside a window of
# LPC_SKEW_WINDOW ns. A late leaf skips a buffer that drives it alone, or else takes a larger size,
# and early registers get a delay buffer ahead of their leaf, or a leaf of their own on a trunk
# net. Once the clock is final, a setup pass buffers weak drivers on the paths that fail at the
# slow corner, since the hold ECO keeps setup but does not repair it. The changed nets are routed
# again, so make extracts the result.
set flow_dir [file dirname [info script]]
source [file join $flow_dir cts_branches.tcl]
source [file join $flow_dir .. route_diodes.tcl]

set step $::env(ECO_STEP)
set work $::env(ECO_WORK)
set label $::env(ECO_LABEL)
set window $::env(LPC_SKEW_WINDOW)
set corner slow

read_db $::env(ECO_ODB)
define_corners $corner
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner $corner $file
}

# The SDC's port budgets count from the registers' mean clock arrival, which needs the parasitics,
# so the SPEF is read before and again after the constraints, as in the hold ECO.
read_spef -corner $corner $::env(ECO_SPEF_STEM).$corner.spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(ECO_SPEF_STEM).$corner.spef

# The copies get the time of copying, so that make sees the pass's result as new.
proc keep_source {} {
  exec cp $::env(ECO_ODB) $::work/$::label.odb
  foreach suffix {spef slow.spef fast.spef} {
    exec cp $::env(ECO_SPEF_STEM).$suffix $::work/$::label.$suffix
  }
}

# incremental routing of the changes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed {}
set nets {}

proc start_eco {} {
  remove_fillers
  source [file join $::flow_dir .. fastroute.tcl]
  set_routing_layers -clock $::env(LPC_CLOCK_ROUTING_LAYERS)
  global_route -start_incremental
}

# The new cells are legalized alone, and the changed nets routed again.
proc finish_eco {} {
  # A new buffer ahead of a macro input or behind a macro output leaves that pin or gate without its
  # diode (route_diodes.tcl), so the new nets get theirs with the other changes.
  foreach diode [lpc_macro_diodes] {
    lappend ::changed $diode
    set net [[$diode findITerm A] getNet]
    dict set ::nets [$net getName] $net
  }

  # legalize the new cells alone
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # routing
  dict for {name net} $::nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::work/${::label}_drc.rpt -droute_end_iter 64 -verbose 1
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas -allow_congestion
    detailed_route -output_drc $::work/${::label}_drc.rpt -droute_end_iter 64 -verbose 1
    incr rounds
  }
  set drvs [drt::detailed_route_num_drvs]
  set antennas [check_antennas]
  puts "[expr {$::step eq "setup" ? "setup" : "skew"}] $::label router violations: $drvs, antenna violations: $antennas"

  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::work/$::label.odb
  if {$drvs || $antennas} {
    error "the router left $drvs violations and $antennas antenna violations"
  }
}

# setup pass
# On C0's third layout the extraction put a TREADY fan-out path to bank 3's read enable at -0.17 ns,
# where the flow's own timing had given +0.01 ns. An o21ai_1, the kit's only size, drove a long
# wire at a slew of 1.28 ns. Every driver on a failing path whose output slew is over
# LPC_SETUP_SLEW ns therefore gets a buffer beside it that takes over its loads.
if {$step eq "setup"} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "setup %s: worst slack %.4f ns at the slow corner" $label $worst]
  if {$worst >= 0} {
    puts "setup $label: no failing path, database kept"
    keep_source
    exit
  }
  set drivers {}
  foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      set iterm [$block findITerm [get_full_name $pin]]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      set slew [expr {max([$vertex slew_scenes_string rise [get_scenes $corner] max 0 4],
                          [$vertex slew_scenes_string fall [get_scenes $corner] max 0 4])}]
      if {$slew > $::env(LPC_SETUP_SLEW)} {
        dict set drivers [get_full_name $pin] [list $iterm $slew]
      }
    }
  }
  if {![dict size $drivers]} {
    puts "setup $label: no driver on a failing path is over the slew of $::env(LPC_SETUP_SLEW) ns, database kept"
    keep_source
    exit
  }
  start_eco
  set count 0
  dict for {name driver} $drivers {
    lassign $driver iterm slew
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      puts "setup $label: $name drives a port, left as it is"
      continue
    }
    set loads [lmap load [$net getITerms] {expr {$load eq $iterm ? [continue] : $load}}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] setup_buffer_$count]
    lassign [[$iterm getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block setup_buffer_${count}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    lappend changed $buffer
    dict set nets [$net getName] $net
    dict set nets [$output getName] $output
    puts [format "setup %s: %s at a slew of %.3f ns gets setup_buffer_%d for its %d loads" $label $name $slew $count \
      [llength $loads]]
    incr count
  }
  if {!$count} {
    puts "setup $label: nothing changed, database kept"
    keep_source
    exit
  }
  finish_eco
  exit
}

# register latencies
sta::worst_slack_cmd max
set registers {}
foreach iterms [dict values [clock_branch_sinks]] {
  foreach iterm $iterms {
    lappend registers [list $iterm [clock_pin_latency [iterm_pin_name $iterm] $corner]]
  }
}
set registers [lsort -real -index 1 $registers]
set latencies [lmap register $registers {lindex $register 1}]
lassign [latency_stats $latencies] count least mean most
puts [format "skew %s: %d registers, %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $label $count $least $most \
  $mean [expr {$most - $least}]]

if {$most - $least <= $window} {
  puts "skew $label: within the window of $window ns, database kept"
  keep_source
  exit
}

# window
# The window starts at the latency that leaves the fewest registers outside it, and of those the
# one whose middle is nearest the mean, since the port budgets count from the mean.
set best {}
set last 0
for {set first 0} {$first < $count} {incr first} {
  set low [lindex $latencies $first]
  while {$last + 1 < $count && [lindex $latencies $last+1] <= $low + $window} {
    incr last
  }
  set outside [expr {$count - ($last - $first + 1)}]
  set offset [expr {abs($low + $window / 2.0 - $mean)}]
  if {$best eq {} || $outside < [lindex $best 1] || ($outside == [lindex $best 1] && $offset < [lindex $best 2])} {
    set best [list $low $outside $offset]
  }
}
lassign $best low outside
set high [expr {$low + $window}]
puts [format "skew %s: window %.3f to %.3f ns, %d registers outside" $label $low $high $outside]

# leaves outside the window
# Nets are kept as objects, since findNet does not take the escaped names of the tree's nets.
set early {}
set early_nets {}
set late {}
foreach register $registers {
  lassign $register iterm latency
  set net [$iterm getNet]
  if {$latency < $low} {
    dict lappend early [$net getName] $iterm
    dict set early_nets [$net getName] $net
  } elseif {$latency > $high} {
    dict set late [$net getName] $net
  }
}

start_eco

set buffers 0

# Names run on from those of the earlier passes.
proc add_buffer {cell location input} {
  while {[$::block findInst clock_skew_$::buffers] ne "NULL"} {
    incr ::buffers
  }
  set name clock_skew_$::buffers
  incr ::buffers
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
  $buffer setLocation [expr {int([lindex $location 0] * $::dbu)}] [expr {int([lindex $location 1] * $::dbu)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  lappend ::changed $buffer
  dict set ::nets [$input getName] $input
  dict set ::nets [$output getName] $output
  return $output
}

proc location {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + double($pin_x) / $::dbu / [llength $iterms]}]
    set y [expr {$y + double($pin_y) / $::dbu / [llength $iterms]}]
  }
  return [list $x $y]
}

proc is_leaf {net} {
  return [expr {[llength [register_clock_iterms $net]] == [llength [$net getITerms]] - 1}]
}

# late leaves
# A buffer with a single load is one stage that its leaf can do without. Skipping it must not take
# the leaf's earliest register below the window, and a leaf that cannot skip one is sized up.
set skipped 0
set upsized 0
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
dict for {name net} $late {
  set driver [[$net getFirstOutput] getInst]
  if {[clock_cell_kind $driver] ne "buffer"} {
    puts "skew $label: late leaf $name is driven by [$driver getName], left as it is"
    continue
  }
  set input [[$driver findITerm A] getNet]
  set upstream [$input getFirstOutput]
  set leaf_least [tcl::mathfunc::min {*}[lmap iterm [register_clock_iterms $net] {
    clock_pin_latency [iterm_pin_name $iterm] $corner
  }]]
  if {$upstream ne "NULL" && [llength [$input getITerms]] == 2 && [clock_cell_kind [$upstream getInst]] eq "buffer"} {
    set skip [$upstream getInst]
    set stage [expr {[clock_pin_latency [$driver getName]/A $corner] - [clock_pin_latency [$skip getName]/A $corner]}]
    if {$leaf_least - $stage >= $low} {
      set feed [[$skip findITerm A] getNet]
      [$driver findITerm A] disconnect
      [$skip findITerm A] disconnect
      [$skip findITerm X] disconnect
      odb::dbInst_destroy $skip
      odb::dbNet_destroy $input
      [$driver findITerm A] connect $feed
      dict set nets [$feed getName] $feed
      incr skipped
      puts [format "skew %s: leaf %s skips its feed buffer, %.3f ns earlier" $label [$driver getName] $stage]
      continue
    }
  }
  set index [lsearch -exact $sizes [[$driver getMaster] getName]]
  if {$index >= 0 && $index + 1 < [llength $sizes]} {
    $driver swapMaster [[ord::get_db] findMaster [lindex $sizes $index+1]]
    lappend changed $driver
    dict set nets $name $net
    dict set nets [$input getName] $input
    incr upsized
    puts "skew $label: leaf [$driver getName] sized up to [lindex $sizes $index+1]"
  } else {
    puts "skew $label: late leaf [$driver getName] has no move left"
  }
}

# early registers
# A leaf whose registers all fit the window after one more stage gets a delay buffer at its
# input. Early registers on a trunk net, or on a leaf that cannot take a whole stage, get a leaf
# driver of their own on their net.
set delay_cell sg13g2_buf_1
set stage_estimate 0.12
set delayed 0
set hung 0
dict for {name iterms} $early {
  set net [dict get $early_nets $name]
  if {[$net getFirstOutput] eq "NULL"} {
    puts "skew $label: early registers on $name, which no cell drives, left as they are"
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set leaf_most [tcl::mathfunc::max {*}[lmap iterm [register_clock_iterms $net] {
    clock_pin_latency [iterm_pin_name $iterm] $corner
  }]]
  if {[is_leaf $net] && [clock_cell_kind $driver] eq "buffer" && $leaf_most + $stage_estimate <= $high} {
    set input [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    set output [add_buffer $delay_cell [location [list [$driver findITerm A]]] $input]
    [$driver findITerm A] connect $output
    incr delayed
    continue
  }
  set output [add_buffer sg13g2_buf_2 [location $iterms] $net]
  dict set nets $name $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  incr hung
}
puts "skew $label: $skipped feed buffers skipped, $upsized leaves sized up, $delayed leaves delayed, $hung early groups on leaves of their own"

if {$skipped + $upsized + $delayed + $hung == 0} {
  puts "skew $label: no move left, database kept"
  keep_source
  exit
}
finish_eco
