# What-if timing of the A1 stream hold, patched into a scratch copy of the routed A0 database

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
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set out_dir $::env(LPC_REPORT_DIR)
file mkdir $out_dir
set log [open $out_dir/a1_whatif.txt w]
puts $log "A1 what-if on a scratch copy of $::env(LPC_DATABASE), corner $corner"
puts $log ""

proc at {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  format "(%.1f, %.1f)" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]
}

source [file join [file dirname [info script]] .. flow a1_connect.tcl]

# kept cells and the TVALID register
set block [ord::get_db_block]
set gate [a1_cell u_dump/u_dump_advance_gate/u_cell]
set tready_buffer [a1_cell u_dump/u_tready_buf/u_cell]
set tvalid_register [a1_match {^u_dump/tvalid_q\$} Q]

# Without spares the gates are new cells beside the AND2, which a metal-only change could not do.
proc new_cell {master name beside} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set box [$beside getBBox]
  $inst setLocation [$box xMax] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

set or_gate [a1_nearest_spare or2 $gate]
set spares_used [expr {$or_gate ne ""}]
if {$spares_used} {
  set inverter [a1_nearest_spare inv $or_gate]
}
if {!$spares_used || $inverter eq ""} {
  puts $log "Note: no spare OR2 or inverter in the database, so new cells were placed beside the gate."
  set spares_used 0
  set or_gate [new_cell sg13g2_or2_1 a1_permit_or $gate]
  set inverter [new_cell sg13g2_inv_1 a1_tvalid_inverter $gate]
}

# A1 connection
# Every net whose pins change loses its wires, so the incremental global route takes them again.
set_routing_layers -signal Metal2-Metal5
global_route -start_incremental
a1_connect_hold $gate $or_gate $inverter
set touched [a1_touched_nets]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing -spef_file $out_dir/a1_estimate.spef
write_db $out_dir/a1_whatif.odb

puts $log "Cells used ([expr {$spares_used ? "spares" : "new cells, spares not used"}]):"
foreach {role inst} [list "AND2 (kept)" $gate "OR2" $or_gate "inverter" $inverter \
    "TREADY buffer (kept)" $tready_buffer "TVALID register" $tvalid_register] {
  puts $log [format "  %-22s %-34s %-16s %s" $role [$inst getName] [[$inst getMaster] getName] [at $inst]]
}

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

# parasitics
# Extracted parasitics for every net, then the global-route estimate for the nets that changed.
set names {}
foreach net $touched {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend names [$net getName]
      break
    }
  }
}
set estimate [open $out_dir/a1_estimate.spef]
set patch [open $out_dir/a1_touched.spef w]
set keep 1
set sections 0
while {[gets $estimate line] >= 0} {
  if {[regexp {^\*D_NET (\S+)} $line -> name]} {
    set keep [expr {$name in $names}]
    incr sections $keep
  } elseif {[string match "\*PORTS*" $line]} {
    set keep 0
  }
  if {$keep} {
    puts $patch $line
  }
}
close $estimate
close $patch
if {$sections != [llength $names]} {
  error "the route estimate covers $sections of the [llength $names] changed nets that have loads"
}
# The extracted file still names the old pins of the changed nets, so its warnings (STA-1651)
# on those nets are expected.
read_parasitics $::env(LPC_SPEF)
read_parasitics $out_dir/a1_touched.spef

puts $log ""
puts $log "Changed nets (global-route estimate):"
foreach net $touched {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr length [expr {max([$box dx], [$box dy])}]
  }
  puts $log [format "  %-34s %3d pins  guides about %6.0f um" [$net getName] [llength [$net getITerms]] \
    [expr {double($length) / [$block getDbUnitsPerMicron]}]]
}

# constraints
# The functional mode is timed as sign-off times it, with scan_en held low, on the built tree.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(LPC_SDC_FILE)
set_propagated_clock [all_clocks]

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

proc endpoint_kind {pin} {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match RM_IHPSG13_* $cell]} {
    return "macro [lindex [split $name /] end]"
  }
  if {[string match sg13g2_*lgcp* $cell]} {
    return "clock gate"
  }
  return register
}

# TREADY through the gate to every endpoint of dump_advance
set gate_output [get_pins u_dump/u_dump_advance_gate/u_cell/X]
set tready_port [get_ports m_dump_tready]
set ends [find_timing_paths -path_delay max -from $tready_port -through $gate_output \
  -group_path_count 100000 -endpoint_path_count 1]
if {![llength $ends]} {
  error "no path from m_dump_tready through the gate"
}
set figures {}
foreach end $ends {
  lappend figures [list [expr {[$end slack] * 1e9}] [$end pin] [expr {[$end data_arrival_time] * 1e9}] \
    [expr {[$end data_required_time] * 1e9}]]
}
set rows {}
foreach figure $figures {
  lassign $figure slack pin arrival required
  lappend rows [list $slack [get_full_name $pin] [endpoint_kind $pin] $arrival $required]
}
set rows [lsort -real -index 0 $rows]

# TREADY at its kept buffer and at the gate output, where it is later than dumping
proc late_arrival {pin} {
  set times {}
  foreach edge {rise fall} {
    set time [get_property $pin arrival_max_$edge]
    if {![string is double -strict $time]} {
      error "no arrival at [get_full_name $pin] ($time)"
    }
    lappend times $time
  }
  tcl::mathfunc::max {*}$times
}
set input_arrival [late_arrival [get_pins u_dump/u_tready_buf/u_cell/A]]
set gate_arrival [late_arrival $gate_output]

puts $log ""
puts $log [format "TREADY reaches its kept buffer at %.3f ns and the gate output at %.3f ns (late)." $input_arrival $gate_arrival]
puts $log "Endpoints through the gate: [llength $rows]"
puts $log ""
puts $log [format "%-24s %5s %6s %8s" kind count misses worst]
set kinds {}
foreach row $rows {
  dict lappend kinds [lindex $row 2] $row
}
foreach kind [lsort [dict keys $kinds]] {
  set entries [dict get $kinds $kind]
  set misses 0
  foreach entry $entries {
    if {[lindex $entry 0] < 0} {
      incr misses
    }
  }
  puts $log [format "%-24s %5d %6d %8.3f" $kind [llength $entries] $misses [lindex $entries 0 0]]
}
puts $log ""
puts $log [format "%-8s %8s %8s %8s %8s  %-20s %s" slack arrival required budget beyond kind endpoint]
foreach row $rows {
  lassign $row slack name kind arrival required
  puts $log [format "%8.3f %8.3f %8.3f %8.3f %8.3f  %-20s %s" $slack $arrival $required \
    [expr {$required - $input_arrival}] [expr {$arrival - $gate_arrival}] $kind $name]
}
puts $log "budget is the time from TREADY at the kept buffer to the endpoint's required time, and"
puts $log "beyond the delay from the gate output to the endpoint (the A0 logic behind dump_advance)."

# the same endpoints in A0, from the dumping register through input A
set gate_input [get_pins u_dump/u_dump_advance_gate/u_cell/A]
set a0_ends [find_timing_paths -path_delay max -through $gate_input -through $gate_output \
  -group_path_count 100000 -endpoint_path_count 1]
if {![llength $a0_ends]} {
  error "no path through input A of the gate"
}
set a0_worst [lindex [lsort -real [lmap end $a0_ends { expr {[$end slack] * 1e9} }]] 0]
puts $log ""
puts $log [format "A0 path through input A (dumping), worst slack over %d endpoints: %.3f ns" [llength $a0_ends] $a0_worst]

# hold from TREADY
set hold_ends [find_timing_paths -path_delay min -from $tready_port -group_path_count 100000 -endpoint_path_count 1]
if {![llength $hold_ends]} {
  error "no hold path from m_dump_tready"
}
set hold_worst [lindex [lsort -real [lmap end $hold_ends { expr {[$end slack] * 1e9} }]] 0]
puts $log [format "Hold from TREADY, worst slack over %d endpoints: %.3f ns" [llength $hold_ends] $hold_worst]

puts $log ""
puts $log "Worst A1 path:"
puts $log [path_report -path_delay max -from $tready_port -through $gate_output -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3]
set read_enables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend read_enables {*}[get_pins -quiet [$inst getName]/*_REN]
  }
}
puts $log "Worst path to a macro read enable:"
puts $log [path_report -path_delay max -from $tready_port -through $gate_output -to $read_enables \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3]
close $log

puts [format "A1 what-if, corner %s: worst slack %.3f ns at %s (%s), %d endpoints" $corner {*}[lrange [lindex $rows 0] 0 2] [llength $rows]]
puts [format "Elapsed %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
