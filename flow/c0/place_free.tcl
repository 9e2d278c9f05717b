# Spares and scan chains as in B0, once the dump split's cells are freed
set block [ord::get_db_block]
foreach name $::dump_anchors {
  [$block findInst $name] setPlacementStatus PLACED
}
puts "Dump split: [llength $::dump_anchors] cells freed"
source [file join [file dirname [info script]] .. b0 place_dft.tcl]
