# Hold at the SRAM inputs and the SRAM read path, one corner of the routed block

set started [clock milliseconds]

# libraries of the corner, as sign-off reads them
set corner $::env(LPC_CORNER)
if {![info exists ::env(LPC_LIBERTY_[string toupper $corner])]} {
  error "no library list LPC_LIBERTY_[string toupper $corner] for corner '$corner' (flow/libraries.mk)"
}
foreach library $::env(LPC_LIBERTY_[string toupper $corner]) {
  read_liberty $library
}
read_db $::env(LPC_DATABASE)

# SPEF, read with the hierarchy divider that its header names
proc read_parasitics {file} {
  set channel [open $file]
  set divider /
  while {[gets $channel line] >= 0 && ![string match {\*NAME_MAP*} $line] && ![string match {\*D_NET*} $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $channel
  sta::set_path_divider $divider
  read_spef $file
  sta::set_path_divider /
}

read_parasitics $::env(LPC_SPEF)

# Every net that has a load must carry extracted parasitics. Open outputs (the tree's dummy
# loads), unread inputs and the spares' tie nets are all that the extraction may leave out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set block [ord::get_db_block]
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [$block findBTerm $name]
  if {$driver eq "NULL"} {
    set driver [$block findITerm $name]
  }
  if {$driver eq "NULL"} {
    error "parasitics: cannot find the unannotated driver $name"
  }
  set net [$driver getNet]
  if {$net eq "NULL"} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend bare $name
      break
    }
  }
}
if {[llength $bare]} {
  error "parasitics: [llength $bare] loaded nets are not annotated, such as [lrange $bare 0 4]"
}

# constraints
# The functional mode is timed as sign-off times it, with scan_en held low, on the built tree.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(LPC_SDC_FILE)
set_propagated_clock [all_clocks]

set out_dir $::env(LPC_REPORT_DIR)
file mkdir $out_dir

proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

proc number {value what} {
  if {![string is double -strict $value]} {
    error "$what is '$value', not a time"
  }
  return $value
}

# rising clock arrival at a pin, in ns, on the late (max) or early (min) side
proc clock_arrival {pin side} {
  number [get_property $pin arrival_${side}_rise] "clock arrival at [get_full_name $pin]"
}

# the clock pin of the register that starts a path
proc launch_clock_pin {end} {
  set pins [[$end path] pins]
  set start [lsearch -exact $pins [get_property $end startpoint]]
  if {$start < 0 || $start == [llength $pins] - 1} {
    return ""
  }
  lindex $pins [expr {$start + 1}]
}

# a report_checks text, which must hold a path
proc path_report {args} {
  sta::redirect_string_begin
  report_checks {*}$args
  set text [sta::redirect_string_end]
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    error "report_checks $args: no path"
  }
  return $text
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort $macros]
if {![llength $macros]} {
  error "no macro in $::env(LPC_DATABASE)"
}

# hold at the macro inputs
set hold [open $out_dir/macro_hold.txt w]
set paths [open $out_dir/macro_hold_paths.txt w]
puts $hold "Hold and setup at the SRAM inputs, corner $corner (ns)"
puts $hold ""
puts $hold [format "%-30s %-7s %4s %4s %5s %6s %8s %8s %8s  %-18s %s" \
  macro group pins tied timed misses hold hold_tns setup "worst pin" "launched by"]

set total_misses 0
set total_timed 0
set group_worst {}
set kind_timed {}
set kind_misses {}
set kind_tns {}
foreach macro $macros {
  set ports [expr {[llength [get_pins -quiet $macro/B_CLK]] ? {A B} : {A}}]
  foreach port $ports {
    foreach kind {DIN ADDR MEN WEN REN} {
      set group ${port}_$kind
      set pins [get_pins -quiet $macro/${group}*]
      if {[llength $pins] == 0} {
        error "$macro has no pin $group"
      }
      set tied 0
      set timed 0
      set misses 0
      set tns 0.0
      set worst ""
      set worst_setup ""
      foreach pin $pins {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
          incr tied
          continue
        }
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack] || $slack > 1e6} {
          continue
        }
        incr timed
        if {$slack < 0} {
          incr misses
          set tns [expr {$tns + $slack}]
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $pin]
        }
        set setup [get_property $pin slack_max]
        if {[string is double -strict $setup] && ($worst_setup eq "" || $setup < $worst_setup)} {
          set worst_setup $setup
        }
      }
      if {$tied == [llength $pins]} {
        puts $hold [format "%-30s %-7s %4d %4d %5s %6s %8s %8s %8s" $macro $group [llength $pins] $tied - - - - -]
        continue
      }
      if {$timed == 0} {
        error "$macro/$group: [expr {[llength $pins] - $tied}] driven pins and no hold path reaches them"
      }
      lassign $worst slack pin
      set end [lindex [find_timing_paths -path_delay min -to $pin] 0]
      if {$end eq ""} {
        error "$macro/$group: no hold path to [get_full_name $pin]"
      }
      # Take every figure from the path before the next query, which may free it.
      set start [get_full_name [get_property $end startpoint]]
      set launch [launch_clock_pin $end]
      set arrival [expr {[$end data_arrival_time] * 1e9}]
      set capture [ns [$end target_clk_delay]]
      set hold_time [ns [$end margin]]
      puts $hold [format "%-30s %-7s %4d %4d %5d %6d %8.3f %8.3f %8.3f  %-18s %s" \
        $macro $group [llength $pins] $tied $timed $misses $slack $tns $worst_setup \
        [lindex [split [get_full_name $pin] /] end] $start]
      incr total_misses $misses
      incr total_timed $timed
      dict incr kind_timed $kind $timed
      dict incr kind_misses $kind $misses
      dict set kind_tns $kind [expr {([dict exists $kind_tns $kind] ? [dict get $kind_tns $kind] : 0.0) + $tns}]
      dict lappend group_worst $kind [list $slack [get_full_name $pin] $pin]

      # path figures for the worst pin: launch clock, data delay, macro clock, hold time
      set launch_clock [expr {$launch eq "" ? 0.0 : [clock_arrival $launch min]}]
      puts $paths [format "%s/%s worst %.3f at %s from %s: launch clock %.3f, data %.3f, macro clock %s, hold time %s" \
        $macro $group $slack [get_full_name $pin] $start $launch_clock [expr {$arrival - $launch_clock}] \
        $capture $hold_time]
    }
  }
}
puts $hold ""
puts $hold [format "%-7s %5s %6s %8s %8s  %s" kind timed misses hold hold_tns "worst pin"]
dict for {kind entries} $group_worst {
  lassign [lindex [lsort -real -index 0 $entries] 0] slack name
  puts $hold [format "%-7s %5d %6d %8.3f %8.3f  %s" $kind [dict get $kind_timed $kind] \
    [dict get $kind_misses $kind] $slack [dict get $kind_tns $kind] $name]
}
puts $hold ""
puts $hold "Timed pins $total_timed, pins that miss hold $total_misses"

# worst path of each pin kind, in full
puts $paths ""
dict for {kind entries} $group_worst {
  lassign [lindex [lsort -real -index 0 $entries] 0] slack name pin
  puts $paths [format "Worst %s hold path: %s (%.3f ns)" $kind $name $slack]
  puts $paths [path_report -path_delay min -to $pin -format full_clock_expanded -fields {slew cap} -digits 3]
}
close $paths

# macro clock against the bank registers
# The advance is the registers' mean late arrival less the macro clock pin's, so a positive
# figure means the macro is clocked ahead of its bank.
set registers {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match RM_IHPSG13_* $cell]} {
    lappend registers $pin
  }
}
puts $hold ""
puts $hold "Clock arrival at the macro clock pins against the registers of the same unit (ns, rising edge)"
puts $hold ""
puts $hold [format "%-30s %-6s %8s %8s  %-8s %5s %8s %8s %8s %8s" \
  macro pin late early unit count mean min max advance]
foreach macro $macros {
  set unit [lindex [split $macro /] 0]
  set times {}
  foreach pin $registers {
    if {[string match $unit/* [get_full_name $pin]]} {
      lappend times [clock_arrival $pin max]
    }
  }
  if {![llength $times]} {
    error "no register of $unit found for $macro"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  foreach clock_pin [get_pins -quiet $macro/*_CLK -filter "direction == input"] {
    if {[string match *BIST* [get_full_name $clock_pin]]} {
      continue
    }
    set late [clock_arrival $clock_pin max]
    puts $hold [format "%-30s %-6s %8.3f %8.3f  %-8s %5d %8.3f %8.3f %8.3f %8.3f" \
      $macro [lindex [split [get_full_name $clock_pin] /] end] $late [clock_arrival $clock_pin min] \
      $unit [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {$mean - $late}]]
  }
}

# delay cells that hold repair put in front of each macro
set delay_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    lappend delay_cells [$inst getName]
  }
}
puts $hold ""
puts $hold "Delay cells (sg13g2_dlygate*) inside each SRAM wrapper, of [llength $delay_cells] in the block"
foreach macro $macros {
  set wrapper [file dirname $macro]
  puts $hold [format "%-30s %5d" $wrapper [llength [lsearch -all -glob $delay_cells $wrapper/*]]]
}
close $hold

# read path from DOUT to the read registers
set read [open $out_dir/read_path.txt w]
set read_paths [open $out_dir/read_path_worst.txt w]
puts $read "Read path from the SRAM data outputs, corner $corner (ns)"
puts $read ""
puts $read [format "%-30s %5s %6s %8s %8s %8s %8s %8s %8s %5s  %s" \
  macro paths misses slack clock to_dout to_reg capture setup cells endpoint]
set overall ""
foreach macro $macros {
  set outputs [get_pins -quiet $macro/A_DOUT*]
  set driven 0
  foreach pin $outputs {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr driven
    }
  }
  set ends [find_timing_paths -path_delay max -from $outputs -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $ends] == 0 || [llength $ends] < $driven} {
    error "$macro: [llength $ends] read paths for $driven connected DOUT pins"
  }
  set misses 0
  set worst ""
  foreach end $ends {
    set slack [expr {[$end slack] * 1e9}]
    if {$slack < 0} {
      incr misses
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $end]
    }
  }
  lassign $worst slack end
  if {$overall eq "" || $slack < [lindex $overall 0]} {
    set overall [list $slack $macro]
  }

  # Split the worst path at the macro pins: clock latency, clock-to-DOUT, DOUT to the register.
  set pins [[$end path] pins]
  set dout ""
  set cells 0
  foreach pin $pins {
    if {[string match $macro/A_DOUT* [get_full_name $pin]]} {
      set dout $pin
      break
    }
    if {[sta::pin_direction $pin] eq "output"} {
      incr cells
    }
  }
  if {$dout eq ""} {
    error "$macro: the worst read path does not start at a DOUT pin"
  }
  set arrival [expr {[$end data_arrival_time] * 1e9}]
  set capture [expr {[$end target_clk_delay] * 1e9}]
  set setup [expr {[$end margin] * 1e9}]
  set endpoint [get_full_name [$end pin]]
  set count [llength $ends]
  set clock [clock_arrival [get_pins $macro/A_CLK] max]
  set at_dout [tcl::mathfunc::max [number [get_property $dout arrival_max_rise] "arrival at DOUT"] \
    [number [get_property $dout arrival_max_fall] "arrival at DOUT"]]
  puts $read [format "%-30s %5d %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %5d  %s" \
    $macro $count $misses $slack $clock [expr {$at_dout - $clock}] [expr {$arrival - $at_dout}] \
    $capture $setup $cells $endpoint]

  puts $read_paths [format "Worst read path of %s (%.3f ns)" $macro $slack]
  puts $read_paths [path_report -path_delay max -from $outputs -format full_clock_expanded -fields {slew cap fanout} -digits 3]
}
puts $read ""
puts $read [format "Worst read-register slack %.3f ns at %s" {*}$overall]
puts $read "Columns: clock is the late clock arrival at A_CLK, to_dout the clock-to-DOUT delay as timed (later edge),"
puts $read "to_reg the wire and buffer delay from DOUT to the register, capture the register's clock"
puts $read "arrival, setup the register's setup time, cells the cells between DOUT and the register."
close $read
close $read_paths

puts "Corner $corner: $total_timed timed macro input pins, $total_misses miss hold, worst read slack [format %.3f [lindex $overall 0]] ns"
puts [format "Elapsed %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
