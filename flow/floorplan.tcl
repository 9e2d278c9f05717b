# Macro sites, keep-out and pin regions
# floorplan.py reads this database and writes plain commands, which are kept beside the
# results for review.
set floorplan_dir [file dirname [info script]]
set query_db $::env(OBJECTS_DIR)/floorplan_query.odb
set commands $::env(OBJECTS_DIR)/floorplan_commands.tcl
write_db $query_db
set clutter_facing left
if {[info exists ::env(LPC_CLUTTER_FACING)]} {
  set clutter_facing $::env(LPC_CLUTTER_FACING)
}
exec $::env(OPENROAD_EXE) -python -no_init -exit $floorplan_dir/floorplan.py place \
  --odb $query_db --out $commands --clutter-facing $clutter_facing 2>@1
source $commands
file delete $query_db

# scan flops
# Every flop becomes its scan twin here, before the grid, since scan_replace fails on IHP once
# the grid exists. The chains are stitched by placement later.
scan_replace
