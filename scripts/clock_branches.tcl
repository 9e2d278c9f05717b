# Register clock latency by clock-gate branch, one corner a session
set corner $::env(LPC_TREE_CORNER)
set report [open $::env(LPC_TREE_REPORT) w]

proc say {text} {
  puts $text
  puts $::report $text
}

proc fail {text} {
  say "BRANCH REPORT FAIL: $text"
  close $::report
  exit 1
}

define_corners $corner
set variable LPC_LIBERTY_[string toupper $corner]
if {![info exists ::env($variable)]} {
  fail "no library list $variable (flow/libraries.mk)"
}
foreach library $::env($variable) {
  read_liberty -corner $corner $library
}
read_db $::env(LPC_TREE_ODB)

source [file join $::env(LPC_TREE_FLOW) c0 cts_branches.tcl]

# parasitics
# Extracted ones where a SPEF is given, else the flow's estimate from placement, or from the global
# routes with LPC_TREE_ESTIMATE set to global_routing.
set ::clock_tree_built 1
read_sdc $::env(LPC_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LPC_TREE_FLOW)/parasitics.tcl
if {[info exists ::env(LPC_TREE_SPEF)] && $::env(LPC_TREE_SPEF) ne ""} {
  read_spef $::env(LPC_TREE_SPEF)
  set parasitics "extracted ([file tail $::env(LPC_TREE_SPEF)])"
} else {
  set estimate placement
  set estimate_rc ""
  if {[info exists ::env(LPC_TREE_ESTIMATE)] && $::env(LPC_TREE_ESTIMATE) ne ""} {
    set estimate $::env(LPC_TREE_ESTIMATE)
  }
  if {[info exists ::env(LPC_CLOCK_WIRE_RC)] && $::env(LPC_CLOCK_WIRE_RC) ne ""} {
    set_wire_rc -clock -resistance [lindex $::env(LPC_CLOCK_WIRE_RC) 0] -capacitance [lindex $::env(LPC_CLOCK_WIRE_RC) 1]
    set estimate_rc ", clock wires at $::env(LPC_CLOCK_WIRE_RC) kohm and pF per um"
  }
  estimate_parasitics -$estimate
  set parasitics "[string map {_ { }} $estimate] estimate$estimate_rc"
}

say "Register clock latency by branch, $corner corner, $parasitics, ns"
say "database $::env(LPC_TREE_ODB)"
say ""
if {[catch {clock_branch_lines $corner} lines]} {
  fail $lines
}
foreach line $lines {
  say $line
}

# leaf stages
# Per branch, the arrival at the inputs of the drivers of the registers and the delay of that last
# stage, to tell the trunk's spread from the leaves'.
proc stage_range {values} {
  lassign [latency_stats $values] count least mean most
  return [format "%7.3f %7.3f %7.3f" $least $mean $most]
}

say ""
say [format "%-41s %5s %23s %23s" branch leaves "arrival at leaf input" "last stage delay"]
set all_inputs {}
set all_stages {}
dict for {branch iterms} [clock_branch_sinks] {
  set inputs {}
  set stages {}
  set drivers {}
  foreach iterm $iterms {
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    set input_pin [$driver getName]/[expr {[clock_cell_kind $driver] eq "gate" ? "GCLK" : "A"}]
    set input [clock_pin_latency $input_pin $corner]
    lappend inputs $input
    lappend stages [expr {[clock_pin_latency [iterm_pin_name $iterm] $corner] - $input}]
    dict set drivers [$driver getName] 1
  }
  lappend all_inputs {*}$inputs
  lappend all_stages {*}$stages
  say [format "%-41s %5d %s %s" $branch [dict size $drivers] [stage_range $inputs] [stage_range $stages]]
}
say [format "%-41s %5s %s %s" all "" [stage_range $all_inputs] [stage_range $all_stages]]

# extremes
# The ten earliest and latest registers, with their branch and clock driver, show which side sets
# the skew.
set pins {}
dict for {branch iterms} [clock_branch_sinks] {
  foreach iterm $iterms {
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    lappend pins [list [clock_pin_latency [iterm_pin_name $iterm] $corner] $branch [iterm_pin_name $iterm] \
      "[$driver getName] ([[$driver getMaster] getName])"]
  }
}
set pins [lsort -real -index 0 $pins]
say ""
say "earliest registers"
foreach entry [lrange $pins 0 9] {
  say [format "  %7.3f  %-40s %-44s %s" {*}$entry]
}
say "latest registers"
foreach entry [lrange $pins end-9 end] {
  say [format "  %7.3f  %-40s %-44s %s" {*}$entry]
}
say "BRANCH REPORT DONE: $corner"
close $report
