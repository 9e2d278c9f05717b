# Clock-gate branches of the register tree, for the balance and the branch report

proc clock_cell_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  set name [$master getName]
  switch -glob $name {
    sg13g2_slgcp* - sg13g2_lgcp* { return gate }
    sg13g2_buf* - sg13g2_dlygate* { return buffer }
    sg13g2_inv* { return inverter }
  }
  if {[regexp {df|dll|dlh} $name]} {
    return register
  }
  return other
}

proc clock_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The clock gate above a clock pin, through buffers, and the number of buffers in between. The
# free-running tree is the branch named clk.
proc clock_branch_of {iterm} {
  set net [$iterm getNet]
  set depth 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    switch [clock_cell_kind $inst] {
      gate {
        return [list [$inst getName] $depth]
      }
      buffer - inverter {
        incr depth
        set net [clock_input_net $inst]
      }
      default {
        error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is driven by [$inst getName]"
      }
    }
  }
  return [list clk $depth]
}

proc register_clock_iterms {net} {
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [clock_cell_kind [$iterm getInst]] eq "register"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# {branch {register clock iterms}} over every register of the block
proc clock_branch_sinks {} {
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[clock_cell_kind $inst] ne "register"} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend branches [lindex [clock_branch_of $iterm] 0] $iterm
  }
  return $branches
}

proc iterm_pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Rising-edge latency of a pin at one corner in ns, on clk. Behind the register-interface gate it
# is counted from the gate's clock pin, through the gate's own delay at the slowest loaded corner,
# since with two corners in a session the generated clock's latency at its source mixes them
# (0.36 ns early at the slow corner on B0). Empty where no clock arrives.
proc clock_pin_latency {pin corner} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if {[dict exists $arrivals clk $corner]} {
    return [expr {[dict get $arrivals clk $corner] * 1e9}]
  }
  dict for {clock values} $arrivals {
    if {![dict exists $values $corner]} {
      continue
    }
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    set gate [string range [get_full_name $source] 0 [string last / [get_full_name $source]]-1]
    set gate_in [clock_pin_latency $gate/CLK $corner]
    set source_vertex [lindex [$source vertices] 0]
    set at_source [dict get [::clock_arrival::at_vertex $source_vertex rise] $clock $corner]
    set edge [get_timing_edges -from [get_pins $gate/CLK] -to $source]
    return [expr {$gate_in + [get_property $edge delay_max_rise] + ([dict get $values $corner] - $at_source) * 1e9}]
  }
  return {}
}

proc latency_stats {values} {
  set sorted [lsort -real $values]
  set sum [tcl::mathop::+ {*}$values]
  return [list [llength $values] [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

# {branch {flops min mean max}} and {all {flops min mean max}} at one corner
proc clock_branch_latencies {corner} {
  sta::worst_slack_cmd max
  set table {}
  set all {}
  dict for {branch iterms} [clock_branch_sinks] {
    set latencies {}
    foreach iterm $iterms {
      set latency [clock_pin_latency [iterm_pin_name $iterm] $corner]
      if {$latency eq {}} {
        error "no clock arrives at [iterm_pin_name $iterm]"
      }
      lappend latencies $latency
      lappend all $latency
    }
    dict set table $branch [latency_stats $latencies]
  }
  dict set table all [latency_stats $all]
  return $table
}

# One line a branch: flops, gate input arrival and delay, register latency and the offset of the
# branch mean from the free-running tree's.
proc clock_branch_lines {corner} {
  set table [clock_branch_latencies $corner]
  set free_mean [lindex [dict get $table clk] 2]
  set lines [list [format "%-41s %5s %7s %6s %7s %7s %7s %8s" branch flops "gate in" gate min mean max "vs free"]]
  foreach branch [lsort [dict keys $table]] {
    if {$branch eq "all"} {
      continue
    }
    lassign [dict get $table $branch] flops least mean most
    set gate_in 0.0
    set gate_delay 0.0
    if {$branch ne "clk"} {
      set gate_in [clock_pin_latency $branch/CLK $corner]
      set gate_delay [expr {[clock_pin_latency $branch/GCLK $corner] - $gate_in}]
    }
    lappend lines [format "%-41s %5d %7.3f %6.3f %7.3f %7.3f %7.3f %+8.3f" $branch $flops $gate_in $gate_delay \
      $least $mean $most [expr {$mean - $free_mean}]]
  }
  lassign [dict get $table all] flops least mean most
  lappend lines [format "all registers: %d, latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $flops $least $most \
    $mean [expr {$most - $least}]]
  return $lines
}
