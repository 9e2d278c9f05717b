# Dump stage split by rail, before global placement
# The flat clutter store closes the east end of the channel, and no wire crosses it north to south.
# The output registers of the real half, TLAST and TVALID are therefore held beside the north group
# of dump pins, the imaginary half's beside the south group, and the clutter read register under the
# clutter store's read pins. The dump clock gate, whose enable TREADY drives, sits beside TREADY. The
# cells are fixed while the placer spreads the rest around them, and freed again by place_free.tcl
# after global placement, so that repair and detailed placement treat them like any other cell.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $dbu)}]

proc sequential {inst} {
  string match sg13g2_*df* [[$inst getMaster] getName]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The register behind a dump output, through at most two levels of gates. TVALID passes an inverter
# and the NOR with the core reset.
proc output_register {bterm} {
  set first [driver [$bterm getNet]]
  if {$first eq "NULL"} {
    error "dump split: nothing drives [$bterm getName]"
  }
  if {[sequential $first]} {
    return $first
  }
  set found {}
  set level [list $first]
  for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach gate $level {
      foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set source [driver [$iterm getNet]]
        if {$source eq "NULL"} {
          continue
        }
        if {[sequential $source]} {
          if {[string match u_dump/* [$source getName]]} {
            lappend found $source
          }
        } else {
          lappend next $source
        }
      }
    }
    set level $next
  }
  if {[llength [lsort -unique $found]] != 1} {
    error "dump split: [llength [lsort -unique $found]] dump registers behind [$bterm getName], expected one"
  }
  return [lindex $found 0]
}

proc anchor {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus FIRM
  lappend ::dump_anchors [$inst getName]
}

set ::dump_anchors {}
set clutter [$block findInst u_dump/u_clutter_store/u_macro]
if {$clutter eq "NULL"} {
  error "dump split: no clutter store u_dump/u_clutter_store/u_macro"
}
set clutter_box [$clutter getBBox]

# output registers in columns from the east edge, each in the row of its pin
set column_pitch [expr {20 * $dbu}]
foreach half {north south} {
  set rows {}
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {![string match m_dump_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    if {($half eq "north") != ([$box yMin] > [$clutter_box yMax])} {
      continue
    }
    set register [output_register $bterm]
    set row [expr {([$box yMin] - [$core yMin]) / $row_height}]
    dict lappend rows $row $register
  }
  set count 0
  dict for {row registers} $rows {
    set column 0
    foreach register $registers {
      incr column
      anchor $register [expr {[$core xMax] - $column * $column_pitch}] [expr {[$core yMin] + $row * $row_height}]
      incr count
    }
  }
  puts "Dump split: $count output registers beside the $half group of dump pins"
}

# clutter read register, two rows under the read pins
set count 0
foreach iterm [$clutter getITerms] {
  if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
    continue
  }
  set registers {}
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal] && [sequential [$load getInst]]} {
      lappend registers [$load getInst]
    }
  }
  if {[llength $registers] != 1} {
    error "dump split: [llength $registers] registers on [[$iterm getMTerm] getName] of the clutter store, expected one"
  }
  set pin_box [$iterm getBBox]
  set below [expr {1 + $count % 2}]
  set y [expr {[$core yMin] + (([$clutter_box yMin] - [$core yMin]) / $row_height - 2 - $below) * $row_height}]
  anchor [lindex $registers 0] [$pin_box xMin] $y
  incr count
}
puts "Dump split: $count clutter read registers under the clutter store"

# dump clock gate beside TREADY
set tready [$block findBTerm m_dump_tready]
set gate {}
foreach inst [$block getInsts] {
  if {[string match u_dump/u_dump_clock_gate/* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    lappend gate $inst
  }
}
if {$tready eq "NULL" || [llength $gate] != 1} {
  error "dump split: expected the port m_dump_tready and one cell of u_dump/u_dump_clock_gate"
}
anchor [lindex $gate 0] [expr {[$core xMax] - 5 * $column_pitch}] [[$tready getBBox] yMin]
puts "Dump split: [llength $::dump_anchors] cells fixed"
