# Clock edits and timing repair after the tree, stepping B0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(LPC_SDC_FILE)
estimate_parasitics -placement

proc slow_clock_arrival {pins} {
  # brings arrivals up to date after edits
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $pins {
    set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    lappend arrivals [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk slow] * 1e9}]
  }
  return [tcl::mathfunc::max {*}$arrivals]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# far clock sinks
# Flops more than 150 um from their driver get a buffer at their centre, as in A0. The buffer is
# a leaf driver like any other and is sized below.
proc sink_iterms {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [$master getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# leaf merge
# On a gated branch that spans less than one buffer distance, the tree builder can hang every leaf
# driver on one buffer (16 leaves of four flops on u_cmul/operand_clk), over the kit's fanout limit
# of 8. The nearest two leaves whose flops fit one leaf are merged, at the centre of their flops,
# until the driver is within the limit. The merged leaf is sized below with the others.
set fanout_limit 8
set merged 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      lappend leaves {}
      continue
    }
    set sinks [sink_iterms [$output getNet]]
    if {[llength $sinks] == [llength [[$output getNet] getITerms]] - 1} {
      lappend leaves $inst
    } else {
      lappend leaves {}
    }
  }
  if {[llength $leaves] <= $fanout_limit} {
    continue
  }
  if {[lsearch -exact $leaves {}] >= 0} {
    error "clock net [$net getName] drives [llength $leaves] loads, and not all of them are leaf drivers"
  }
  while {[llength $leaves] > $fanout_limit} {
    set best {}
    for {set i 0} {$i < [llength $leaves]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $leaves]} {incr j} {
        set first [lindex $leaves $i]
        set second [lindex $leaves $j]
        set first_sinks [sink_iterms [[$first findITerm X] getNet]]
        set second_sinks [sink_iterms [[$second findITerm X] getNet]]
        if {[llength $first_sinks] + [llength $second_sinks] > $fanout_limit} {
          continue
        }
        lassign [$first getLocation] x1 y1
        lassign [$second getLocation] x2 y2
        set distance [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $i $j]
        }
      }
    }
    if {$best eq {}} {
      error "clock net [$net getName]: no two of its [llength $leaves] leaves fit one leaf of $fanout_limit"
    }
    lassign $best distance i j
    set kept [lindex $leaves $i]
    set removed [lindex $leaves $j]
    set kept_net [[$kept findITerm X] getNet]
    set removed_net [[$removed findITerm X] getNet]
    foreach iterm [sink_iterms $removed_net] {
      $iterm disconnect
      $iterm connect $kept_net
    }
    odb::dbInst_destroy $removed
    odb::dbNet_destroy $removed_net
    set sinks [sink_iterms $kept_net]
    set x 0
    set y 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / [llength $sinks]}]
      set y [expr {$y + $pin_y / [llength $sinks]}]
    }
    $kept setLocation [expr {int($x)}] [expr {int($y)}]
    set leaves [lreplace $leaves $j $j]
    incr merged
  }
}
puts "Leaf drivers merged under the fanout limit: $merged"

set reach [expr {150 * $dbu}]
set far_groups 0
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_nets
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [sink_iterms $net] {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $far {
    lassign [pin_location $iterm] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $far]}]
    set y [expr {$y + $pin_y / [llength $far]}]
  }
  # The sinks are moved in odb, since a Tcl list of pin names loses the escapes in flop names.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] far_clock_buffer_$far_groups]
  $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block far_clock_$far_groups]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
  }
  incr far_groups
}
if {$clock_nets == 0} {
  error "no clock nets found for the far-sink check"
}
puts "Far clock sinks: $far_groups buffers on $clock_nets clock nets"

# leaf drivers
# Every buffer whose loads are all flop clock pins gets the smallest size that holds the clock
# slew at those pins within LPC_CLOCK_SLEW at the slow corner, on its real load after the tree.
# The tree builder has placed sg13g2_buf_4 there and balanced the branches with it. A trunk
# buffer that also drives flops is only ever made larger.
set ::slew_limit $::env(LPC_CLOCK_SLEW)
set ::driver_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc sink_slew {sinks} {
  sta::find_delays
  set worst 0.0
  foreach iterm $sinks {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge [get_scenes slow] max 0 4])}]
    }
  }
  return $worst
}

# With shrink, leaves start from the smallest size, otherwise every driver from its own.
proc size_clock_drivers {shrink} {
  estimate_parasitics -placement
  set census {}
  set over {}
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks [sink_iterms $net]
    if {[llength $sinks] == 0} {
      continue
    }
    set inst [$driver getInst]
    set original [[$inst getMaster] getName]
    set leaf [expr {[llength $sinks] == [llength [$net getITerms]] - 1}]
    set first [expr {$shrink && $leaf ? 0 : [lsearch -exact $::driver_sizes $original]}]
    foreach size [lrange $::driver_sizes $first end] {
      if {[[$inst getMaster] getName] ne $size} {
        $inst swapMaster [[ord::get_db] findMaster $size]
      }
      set slew [sink_slew $sinks]
      if {$slew <= $::slew_limit} {
        break
      }
    }
    if {$size ne $original} {
      incr changed
    }
    dict incr census "[expr {$leaf ? {leaf} : {trunk}}] $size"
    if {$slew > $::slew_limit} {
      lappend over [format "%s %.3f ns" [$inst getName] $slew]
    }
  }
  if {[dict size $census] == 0} {
    error "no clock buffer drives a flop"
  }
  estimate_parasitics -placement
  puts "Clock drivers of flops: $census; $changed resized, [llength $over] over $::slew_limit ns: $over"
  return $changed
}

size_clock_drivers 1

# register balance
# C0 brings every leaf to one latency here, ahead of the SRAM advance, which counts from it.
if {[info exists ::env(LPC_CLOCK_BALANCE_TCL)]} {
  source $::env(LPC_CLOCK_BALANCE_TCL)
}

# macro clock advance
# The SRAM clock pins run 0.8 ns ahead of the mean register arrival at the slow corner, which
# covers the DIN hold (1.0 to 1.2 ns) and gives the read path that much more time. Each SRAM is
# fed from the nearest buffer of the ungated tree that is early enough, through a chain of buffers
# strung out towards the SRAM, one at least every 300 um. The chain then grows at the SRAM until
# the clock arrives on time.
# A0 placed one every 200 um. B0's trunk has a buffer every 200 um instead of 100 and no dummy
# loads, so it is shallower and has fewer early buffers near the west and east SRAMs, and a chain
# at that pitch (0.137 ns a buffer at the slow corner) could not reach u_bank0/u_imag_sram in time.
# C0's registers sit nearer the root, and from there a chain of 300 um stages cannot reach the
# south-east SRAM in time, so C0 strings its chains at LPC_SRAM_CHAIN_SPACING (um) instead.
set advance 0.8
set target [expr {[mean_clock_arrival clk slow] - $advance}]
set step 0.1
set spacing 300.0
if {[info exists ::env(LPC_SRAM_CHAIN_SPACING)]} {
  set spacing $::env(LPC_SRAM_CHAIN_SPACING)
}
set delay_cell sg13g2_buf_8

set taps {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {[$output getNet] eq "NULL"} {
        continue
      }
      lappend nets [$output getNet]
      lappend taps [list [$output getNet] {*}[pin_location $output] [slow_clock_arrival [$inst getName]/X]]
    }
  }
}
puts "Ungated tree buffers: [llength $taps]"

proc add_delay_buffer {cell name location input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL" || $input eq "NULL"} {
    error "add_delay_buffer $name: master $master, input net $input"
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {int([lindex $location 0] * $dbu)}] [expr {int([lindex $location 1] * $dbu)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  return $output
}

# A chain that arrives late is built again from an earlier buffer, with the delay per buffer that
# it showed, and one that arrives early grows at the SRAM.
# B0's buffers take 0.14 to 0.2 ns a stage against A0's 0.1, so a chain starts from the nearest
# buffer whose arrival lets a whole number of stages land within a quarter stage of the target,
# and grows by its own delay per buffer. With A0's nearest early buffer and 0.1 ns steps, B0's
# chains ended up to 0.1 ns late.
proc build_chain {name taps target step spacing cell} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set pins [dict get $::macro_clock_pins $name]
  lassign [pin_location [$inst findITerm [lindex $pins 0]]] pin_x pin_y
  set best {}
  foreach tap $taps {
    lassign $tap net x y arrival
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set least [expr {max(1, int(ceil($distance / $spacing)))}]
    if {$arrival + $least * $step > $target + $step / 2} {
      continue
    }
    set count [expr {max($least, int(round(($target - $arrival) / $step)))}]
    set fits [expr {abs($arrival + $count * $step - $target) <= $step / 4}]
    if {$best eq {} || $fits > [lindex $best 3] || ($fits == [lindex $best 3] && $distance < [lindex $best 1])} {
      set best [list $tap $distance $least $fits]
    }
  }
  if {$best eq {}} {
    error "no tree buffer early enough for $name"
  }
  lassign $best tap distance least fits
  lassign $tap net x y arrival
  set count [expr {max($least, int(round(($target - $arrival) / $step)))}]
  set buffers {}
  for {set k 0} {$k < $count} {incr k} {
    set fraction [expr {$count > 1 ? double($k) / ($count - 1) : 1.0}]
    set location [list [expr {$x + $fraction * ($pin_x - $x)}] [expr {$y + $fraction * ($pin_y - $y)}]]
    set buffer_name [string map {/ _} $name]_clock_$k
    set net [add_delay_buffer $cell $buffer_name $location $net]
    lappend buffers $buffer_name
  }
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  return [list $buffers $arrival $distance [list $pin_x $pin_y]]
}

proc remove_chain {name buffers} {
  set block [ord::get_db_block]
  foreach pin [dict get $::macro_clock_pins $name] {
    [[$block findInst $name] findITerm $pin] disconnect
  }
  foreach buffer_name $buffers {
    set buffer [$block findInst $buffer_name]
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

set chains {}
set steps {}
foreach name [dict keys $::macro_clock_pins] {
  dict set steps $name $step
  dict set chains $name [build_chain $name $taps $target $step $spacing $delay_cell]
}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set changed 0
  dict for {name chain} $chains {
    lassign $chain buffers tap_arrival distance location
    set pins [lmap pin [dict get $::macro_clock_pins $name] {string cat $name / $pin}]
    set arrival [slow_clock_arrival $pins]
    set count [llength $buffers]
    if {$arrival > $target + $step / 2} {
      set measured [expr {($arrival - $tap_arrival) / $count}]
      dict set steps $name $measured
      remove_chain $name $buffers
      dict set chains $name [build_chain $name $taps $target $measured $spacing $delay_cell]
      incr changed
      continue
    }
    set measured [expr {max($step, ($arrival - $tap_arrival) / $count)}]
    set missing [expr {int(round(($target - $arrival) / $measured))}]
    for {set k 0} {$k < $missing} {incr k} {
      set net [[[$block findInst [lindex $buffers end]] findITerm X] getNet]
      set buffer_name [string map {/ _} $name]_clock_[llength $buffers]
      set output [add_delay_buffer $delay_cell $buffer_name $location $net]
      foreach pin [dict get $::macro_clock_pins $name] {
        set iterm [[$block findInst $name] findITerm $pin]
        $iterm disconnect
        $iterm connect $output
      }
      lappend buffers $buffer_name
      incr changed
    }
    dict set chains $name [list $buffers $tap_arrival $distance $location]
  }
  if {$changed == 0} {
    break
  }
}
estimate_parasitics -placement
dict for {name chain} $chains {
  lassign $chain buffers tap_arrival distance location
  set pins [lmap pin [dict get $::macro_clock_pins $name] {string cat $name / $pin}]
  set arrival [slow_clock_arrival $pins]
  puts [format "Macro clock %s: tap at %.3f ns, %d buffers over %.0f um, %.3f ns, %.3f ns before the registers" \
    $name $tap_arrival [llength $buffers] $distance $arrival [expr {$target + $advance - $arrival}]]
}

# clock gate enables
# The tree builder moves each clock gate to the centre of its registers, up to 1 mm from the gate
# that drives its enable, and setup repair does not rebuffer a net with a single load (the dump
# clock enable came out on a nand2_2 over 1.15 mm, -0.10 ns from TREADY). An enable whose driver is
# more than 300 um away gets a buffer beside that driver, which repair then sizes.
set reach [expr {300 * $dbu}]
set enable_buffers 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
    continue
  }
  set enable [$gate findITerm GATE]
  set net [$enable getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [pin_location $driver] driver_x driver_y
  lassign [pin_location $enable] gate_x gate_y
  if {(abs($driver_x - $gate_x) + abs($driver_y - $gate_y)) * $dbu <= $reach} {
    continue
  }
  set name [string map {/ _} [$gate getName]]_enable_buffer
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -location [list $driver_x $driver_y] -buffer_name $name
  incr enable_buffers
}
puts "Clock gate enables buffered: $enable_buffers"

# timing repair
# The port budgets count from the mean clock arrival at the registers, so the constraints are
# read again on the finished tree.
read_sdc $::env(LPC_SDC_FILE)

# Setup alone here. With both corners loaded, the timer gives the register clock the earliest and
# latest source latency of either corner at both, so its capture at the fast corner came 0.86 ns
# late and hold repair buffered paths that meet hold (about 260 buffers on r06). Hold is repaired
# afterwards by cts_hold.tcl, one corner a session, as sign-off times it.
estimate_parasitics -placement
repair_timing_helper -setup

# The trial of this tree on A0's placed database keeps A0's TREADY fan-out script.
if {[info exists ::env(LPC_FANOUT_TCL)]} {
  source $::env(LPC_FANOUT_TCL)
} else {
  source [file join [file dirname $::env(POST_CTS_TCL)] fanout.tcl]
}
if {[collapse_fanout_buffers]} {
  estimate_parasitics -placement
  size_fanout
}
detailed_placement

# Legalization moves the leaf drivers, so their slew is checked again and a driver that is now
# over the limit is made larger.
if {[size_clock_drivers 0]} {
  detailed_placement
}
check_placement -verbose
global_connect
