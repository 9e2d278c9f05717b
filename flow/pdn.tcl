# Power grid
# supply nets, the SRAMs' pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}

# global_connect skips dont_touch cells, so the kept cells are released while it runs.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept [$inst getName]
  }
}
unset_dont_touch [get_cells $kept]
global_connect
set_dont_touch [get_cells $kept]

set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# bank macros: Metal5 straps across their Metal4 supply stripes
# The pitch puts two straps of each net over the periphery band (47 um at the pin edge), where
# VDD! has stripes of its own.
define_pdn_grid -name banks -macro -cells RM_IHPSG13_2P_1024x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -spacing 2.0 -pitch 30.0 -offset 10.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

# The clutter store is turned, so its Metal4 stripes run east-west under the TopMetal1 straps.
# Lying flat (LPC_CLUTTER_FACING bottom) its stripes run north-south beside them, and it gets Metal5
# straps like the banks'. The offset puts two straps of each net over its VDD! band (38.8 um at the
# pin edge, the macro's south side).
define_pdn_grid -name clutter -macro -cells RM_IHPSG13_1P_1024x64_c2_bm_bist -grid_over_boundary
if {[info exists ::env(LPC_CLUTTER_FACING)] && $::env(LPC_CLUTTER_FACING) eq "bottom"} {
  add_pdn_stripe -grid clutter -layer Metal5 -width 2.0 -spacing 2.0 -pitch 30.0 -offset 1.0
  add_pdn_connect -grid clutter -layers {Metal4 Metal5}
  add_pdn_connect -grid clutter -layers {Metal5 TopMetal1}
} else {
  add_pdn_connect -grid clutter -layers {Metal4 TopMetal1}
}
