# Clock insertion delay, skew and tree slew of the routed lpc block at one corner, in every mode

# settings from scripts/signoff.mk
set corner $::env(LPC_CORNER)
set report_file $::env(LPC_REPORT)
set report [open $report_file w]

proc say {text} {
  puts $text
  puts $::report $text
}

proc fail {text} {
  say "CLOCK REPORT FAIL: $text"
  close $::report
  exit 1
}

# libraries of the corner, as sign-off reads them
if {![info exists ::env(LPC_LIBERTY_[string toupper $corner])]} {
  fail "no library list LPC_LIBERTY_[string toupper $corner] for corner '$corner' (flow/libraries.mk)"
}
set libraries $::env(LPC_LIBERTY_[string toupper $corner])
foreach library $libraries {
  read_liberty $library
}
read_db $::env(LPC_ODB)

# modes
# Every set_max_transition -clock_path that an SDC gives is recorded, by mode and clock, so the
# tree slews can be held to it below.
set clock_path_limits {}
proc record_limit {command operation} {
  global clock_path_limits mode
  if {[lsearch -exact $command -clock_path] < 0} {
    return
  }
  set value {}
  set clocks {}
  foreach word [lrange $command 1 end] {
    if {[string is double -strict $word] && $value eq {}} {
      set value $word
    }
    foreach object $word {
      if {[string match *_p_Clock $object]} {
        lappend clocks [sta::get_name $object]
      }
    }
  }
  foreach clock $clocks {
    if {![dict exists $clock_path_limits $mode $clock] || $value < [dict get $clock_path_limits $mode $clock]} {
      dict set clock_path_limits $mode $clock $value
    }
  }
}
trace add execution set_max_transition enter record_limit

set modes {}
foreach {mode sdc} $::env(LPC_MODES) {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
  lappend modes $mode
}

read_spef -name routed $::env(LPC_SPEF)
foreach mode $modes {
  define_scene ${mode}_$corner -mode $mode -liberty $libraries -spef routed
}
sta::worst_slack_cmd max

# clock network
# A pin belongs to the tree of a scene where a clock arrival of that scene reaches it. The tag
# of each arrival names the scene, the pin's transition, the clock and the clock's edge.
set pins [list [sta::get_port_pin [get_ports clk]]]
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst] {
    if {[sta::is_clock $pin]} {
      lappend pins $pin
    }
  }
}

set tree {}
set sink_clocks {}
foreach pin $pins {
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> scene clock mark]} {
          continue
        }
        dict set tree $scene $pin $clock 1
        if {$edge eq "rise" && $mark eq "^"} {
          lappend arrival($scene,$clock,$pin,$side) [$path arrival]
          dict set sink_clocks $scene $clock 1
        }
      }
      $paths finish
    }
  }
}
if {![dict size $tree]} {
  fail "no propagated clock reaches a pin"
}

proc master {pin} {
  return [[[sta::sta_to_db_pin $pin] getInst] getMaster]
}

proc sink_kind {pin} {
  if {[[master $pin] isBlock]} {
    return macro
  }
  if {[string match sg13g2_slgcp* [[master $pin] getName]]} {
    return gate
  }
  return register
}

proc stats {values} {
  set sorted [lsort -real $values]
  set sum [tcl::mathop::+ {*}$values]
  return [list [llength $values] [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

# insertion delay and skew
# Each sink's latency is the mean of its early and late arrival at the rising edge, so the SDC's
# derates drop out, and skew is the spread of those latencies within a group.
say "Clock tree of lpc at the $corner corner ([file tail [lindex $libraries 0]])"
say ""
say "Insertion delay at the clock sinks, ns"
say [format "%-12s %-9s %-9s %6s %7s %7s %7s %7s" scene clock sinks count min mean max skew]
set sink_pins [all_registers -clock_pins]
foreach scene [dict keys $tree] {
  foreach clock [lsort [dict keys [dict get $sink_clocks $scene]]] {
    set latencies {}
    foreach pin $sink_pins {
      if {![info exists arrival($scene,$clock,$pin,max)] || ![info exists arrival($scene,$clock,$pin,min)]} {
        continue
      }
      set early [tcl::mathfunc::min {*}$arrival($scene,$clock,$pin,min)]
      set late [tcl::mathfunc::max {*}$arrival($scene,$clock,$pin,max)]
      dict lappend latencies [sink_kind $pin] [expr {($early + $late) / 2e-9}]
    }
    foreach kind {register macro gate} {
      if {![dict exists $latencies $kind]} {
        continue
      }
      lassign [stats [dict get $latencies $kind]] count least mean most
      say [format "%-12s %-9s %-9s %6d %7.3f %7.3f %7.3f %7.3f" $scene $clock $kind $count \
        $least $mean $most [expr {$most - $least}]]
    }
  }
}

# slew at every pin of the tree
proc pin_kind {pin sinks} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return port
  }
  if {[dict exists $sinks $pin]} {
    return [sink_kind $pin]
  }
  switch -glob [[master $pin] getName] {
    sg13g2_slgcp* { return gate }
    sg13g2_mux* { return mux }
    sg13g2_buf* - sg13g2_inv* - sg13g2_dlygate* { return buffer }
  }
  return other
}

set sinks {}
foreach pin $sink_pins {
  dict set sinks $pin 1
}

say ""
say "Slew at the pins of the clock tree, worst of rise and fall, ns"
say [format "%-12s %-9s %6s %7s %7s  %s" scene pins count mean max "worst pin"]
set over {}
set checked 0
foreach scene [dict keys $tree] {
  set mode [regsub "_$corner\$" $scene {}]
  set slews {}
  set worst {}
  foreach pin [dict keys [dict get $tree $scene]] {
    set vertex [lindex [$pin vertices] 0]
    set slew 0.0
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge [get_scenes $scene] max 0 4])}]
    }
    set kind [pin_kind $pin $sinks]
    dict lappend slews $kind $slew
    dict lappend slews all $slew
    if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slew [get_full_name $pin]]
    }
    if {$kind eq "register" || $kind eq "macro"} {
      dict lappend slews sinks $slew
      if {$slew > 0.150} {
        dict lappend slews above_bar [format "%.0f ps %s" [expr {$slew * 1000}] [get_full_name $pin]]
      }
    }

    foreach clock [dict keys [dict get $tree $scene $pin]] {
      if {[dict exists $clock_path_limits $mode $clock]} {
        incr checked
        set limit [dict get $clock_path_limits $mode $clock]
        if {$slew > $limit} {
          lappend over [format "%s %s %.4f over %s (%s)" $scene [get_full_name $pin] $slew $limit $clock]
        }
      }
    }
  }
  foreach kind {port buffer gate mux register macro other} {
    if {[dict exists $slews $kind]} {
      lassign [stats [dict get $slews $kind]] count least mean most
      say [format "%-12s %-9s %6d %7.3f %7.3f  %s" $scene $kind $count $mean $most [lindex [dict get $worst $kind] 1]]
    }
  }
  dict set scene_slews $scene $slews
}

# limits
say ""
if {[dict size $clock_path_limits]} {
  dict for {mode limits} $clock_path_limits {
    dict for {clock limit} $limits {
      say "SDC limit on the clock path of $clock in $mode: $limit ns"
    }
  }
} else {
  say "The SDCs set no set_max_transition -clock_path, so the slews above are held to no limit here."
  say "They are shown against the Liberty limits and the 150 ps typical-corner bar for the clock pins."
}
foreach scene [dict keys $tree] {
  set liberty_over 0
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 100000 -scenes [get_scenes $scene]
  set violators [sta::redirect_string_end]
  foreach line [split $violators "\n"] {
    set name [lindex $line 0]
    if {$name ne {} && [set pin [sta::find_pin $name]] ne "NULL" && [dict exists $tree $scene $pin]} {
      incr liberty_over
    }
  }
  set sink_max [tcl::mathfunc::max {*}[dict get $scene_slews $scene sinks]]
  set tree_max [tcl::mathfunc::max {*}[dict get $scene_slews $scene all]]
  set line [format "%s: %d tree pins over the timer's slew limits; worst %.0f ps at a clock pin, %.0f ps in the tree" \
    $scene $liberty_over [expr {$sink_max * 1000}] [expr {$tree_max * 1000}]]
  set above_bar {}
  if {[dict exists $scene_slews $scene above_bar]} {
    set above_bar [lsort -real -index 0 -decreasing [dict get $scene_slews $scene above_bar]]
  }
  if {$corner eq "typ"} {
    append line [format ", %d clock pins over 150 ps" [llength $above_bar]]
  }
  say $line
  if {$corner eq "typ"} {
    foreach entry [lrange $above_bar 0 9] {
      say "  $entry"
    }
  }
}

if {[llength $over]} {
  say ""
  foreach line [lrange $over 0 19] {
    say $line
  }
  fail "[llength $over] clock tree pins over the SDC's clock-path slew limit"
}
say "CLOCK REPORT PASS: $corner corner, [dict size $tree] scenes, $checked pin checks against an SDC limit"
close $report
