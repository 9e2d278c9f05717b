# Hold ECO on the routed lpc database, metal layers and new cells only

set step $::env(ECO_STEP)
set work $::env(ECO_WORK)
set label $::env(ECO_LABEL)
set mode $::env(SIGNOFF_MODE)
set corners $::env(ECO_CORNERS)

# Extraction as sign-off does it: the kit's flow rules at nominal, its via resistances, then the
# capacitance scaled by 1.12 for the slow corner and 0.88 for the fast one. The resistance is not
# scaled. Run it only after the database is written, since extraction drops the router's patches.
proc extract {prefix} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $prefix.spef
  set file [open $prefix.spef]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      error "$prefix.spef has no capacitance unit of 1 PF"
    }
    set file [open $prefix.$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
  puts "eco parasitics in $prefix.spef"
}

proc read_parasitics {prefix} {
  foreach corner $::corners {
    read_spef -corner $corner $prefix.$corner.spef
  }
}

# The copies get the time of copying, so that make sees the session's result as new.
proc keep_source {} {
  exec cp $::env(ECO_ODB) $::work/$::label.odb
  foreach suffix {spef slow.spef fast.spef} {
    exec cp $::env(ECO_SPEF_STEM).$suffix $::work/$::label.$suffix
  }
}

read_db $::env(ECO_ODB)

if {$step eq "extract"} {
  extract $work/$label
  exit
}

# C0's routed wires load its east end beyond what the global router allows itself, so there the
# incremental routes may end with overflow, which the detailed route below must clear. The antenna
# repair routes its diodes again, so it is told the same.
set congestion {}
if {[info exists ::env(LPC_ECO_ALLOW_CONGESTION)]} {
  set congestion -allow_congestion
}

# antenna pass
# scripts/diode_join.py lists the nets into a macro whose Metal2 wiring reaches neither a diode nor a
# driver below Metal3 while the macro's own ratio and that Metal2 come within 10 of the limit of
# 200. They are routed again on Metal4 and Metal5 alone, as A1's respin repairs an antenna, so that
# only the pin's access stays on Metal2 and the diode joins the gate by Metal4. LPC_REROUTE_NETS names
# further nets to route again so, where sign-off's drc found a fault in the router's wiring.
if {$step eq "antenna"} {
  set block [ord::get_db_block]
  set file [open $::env(ECO_ANTENNA_NETS)]
  set names [split [string trim [read $file]] "\n"]
  close $file
  if {[info exists ::env(LPC_REROUTE_NETS)]} {
    lappend names {*}$::env(LPC_REROUTE_NETS)
  }
  set names [lsort -unique [lsearch -all -inline -not -exact $names {}]]
  if {![llength $names]} {
    puts "eco antenna: no net to route again, database kept"
    keep_source
    exit
  }
  source [file join [file dirname [info script]] fastroute.tcl]
  set_routing_layers -signal Metal4-Metal5
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco antenna: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    grt::add_net_to_route $net
  }
  global_route {*}$congestion
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -output_drc $work/${label}_drc.rpt -droute_end_iter 64 -verbose 1
  set drvs [drt::detailed_route_num_drvs]
  set antennas [check_antennas]
  puts "eco antenna: routed again on Metal4 and Metal5: [join $names {, }]"
  puts "eco antenna router violations: $drvs, antenna violations: $antennas"
  write_db $work/$label.odb
  extract $work/$label
  if {$drvs || $antennas} {
    error "the router left $drvs violations and $antennas antenna violations"
  }
  exit
}

# libraries by corner
define_corners {*}$corners
foreach corner $corners {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}

# constraints of one mode, with propagated clocks
# The SDC's port budgets count from the registers' mean clock arrival, which needs the parasitics,
# and the timer keeps the net models that the arrival used, so the SPEF is read before and again after.
read_parasitics $::env(ECO_SPEF_STEM)
set ::clock_tree_built 1
source $::env(ECO_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_parasitics $::env(ECO_SPEF_STEM)

# slack at one corner
# With both corners in one session, the divided register clock gets a mix of their latencies, which
# shows hold misses of up to 0.7 ns at its ports that sign-off does not see. Slack is therefore
# judged one corner a session, as sign-off does, and the repair session is not judged.
if {$step eq "check"} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco %s %s %s setup %.4f hold %.4f" $label $mode $corners $setup $hold]
  if {$setup < 0 || $hold < 0} {
    report_checks -path_delay min_max -slack_max 0 -group_path_count 50 -format end
    if {$label eq "after"} {
      error "timing is not met in mode $mode at corner $corners"
    }
  }
  exit
}

# Shift is repaired only where it misses. Its endpoints under the margin are timed in func too, where
# the func sessions left them, and on r06 another pass over them lowered func hold at the slow corner
# from +0.0597 to +0.0569 ns through the reroute.
if {$mode eq "shift" && [sta::time_sta_ui [sta::worst_slack_cmd min]] >= 0} {
  puts "eco shift has no hold miss, database kept"
  keep_source
  exit
}

# hold repair in one mode
set block [ord::get_db_block]
remove_fillers
source [file join [file dirname [info script]] fastroute.tcl]
global_route -start_incremental

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
# A hold buffer ahead of a macro input or behind a macro output leaves that pin or gate without
# its diode (route_diodes.tcl), so the new nets get theirs here and count as changed below.
source [file join [file dirname [info script]] route_diodes.tcl]
lpc_macro_diodes

# changed cells and their nets
set changed {}
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
puts "eco $mode cells added or resized: [llength $changed], nets rerouted: [dict size $nets]"

# A repair that changed nothing keeps the routing, since even an empty detailed route takes minutes
# on this block.
if {![llength $changed]} {
  puts "eco $mode has nothing to repair, database kept"
  keep_source
  exit
}

# legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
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
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental {*}$congestion
detailed_route -output_drc $work/${label}_drc.rpt -droute_end_iter 64 -verbose 1

# Rerouted nets can break the antenna rules again, so diodes are added and the router runs again.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas {*}$congestion
  detailed_route -output_drc $work/${label}_drc.rpt -droute_end_iter 64 -verbose 1
  incr rounds
}
set drvs [drt::detailed_route_num_drvs]
set antennas [check_antennas]
puts "eco $mode router violations: $drvs, antenna violations: $antennas"

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
write_db $work/$label.odb
extract $work/$label
if {$drvs || $antennas} {
  error "the router left $drvs violations and $antennas antenna violations"
}
