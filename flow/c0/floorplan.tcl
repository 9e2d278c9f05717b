# Floorplan of derivative C0: A0's on the compact outline, with the clutter store lying flat and the
# pins of A0's map re-spaced to the shorter edges
source [file join [file dirname [info script]] .. floorplan.tcl]

# spans for the west and east pins
set block [ord::get_db_block]
set die [$block getDieArea]
set channel_y0 [$die yMin]
set channel_y1 [$die yMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_1024x32_c2_bm_bist"} {
    if {[$box yMin] < [$die yMax] / 2} {
      set channel_y0 [expr {max($channel_y0, [$box yMax])}]
    } else {
      set channel_y1 [expr {min($channel_y1, [$box yMin])}]
    }
  }
}
set clutter [$block findInst u_dump/u_clutter_store/u_macro]
if {$clutter eq "NULL"} {
  error "floorplan: no clutter store u_dump/u_clutter_store/u_macro"
}
set clutter_box [$clutter getBBox]

# Pins keep 10 um from the keep-out and from the clutter store's outline.
set clearance [ord::microns_to_dbu 10]
set keepout [ord::microns_to_dbu 150]
set spans [list \
  --die [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]] \
  --west [ord::dbu_to_microns [expr {$keepout + $clearance}]] [ord::dbu_to_microns $channel_y1] \
  --east-north [ord::dbu_to_microns [expr {[$clutter_box yMax] + $clearance}]] [ord::dbu_to_microns $channel_y1] \
  --east-south [ord::dbu_to_microns $channel_y0] [ord::dbu_to_microns [expr {[$clutter_box yMin] - $clearance}]]]
set pin_map $::env(OBJECTS_DIR)/pin_map.lef
puts [exec python3 [file join [file dirname [info script]] pin_map.py] --reference $::env(LPC_PIN_A0) \
  {*}$spans --out $pin_map]

set ::env(LPC_PIN_REFERENCE) $pin_map
source [file join [file dirname [info script]] .. b0 floorplan_pins.tcl]
