source flow/setup.tcl
set build $::env(BUILD)
set views $build/views
set top $::env(TOP)

read_db $build/final.odb

# The die is a polygon, which the database keeps as its bounding box with reserved obstructions on every layer over the
# notch. They are dropped here, and not saved, because the notch belongs to the top: left in, they would cut the DAC
# pins on the notch's faces off from the serializer.
set notch_obstructions 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {![$obstruction isSystemReserved]} continue
  $obstruction setIsSystemReserved 0
  odb::dbObstruction_destroy $obstruction
  incr notch_obstructions
}

# Shapes are obstructed one by one, not whole layers, so the top keeps M9 over the block for its supply straps.
write_abstract_lef $views/$top.lef
puts "views: abstract written to $views/$top.lef, $notch_obstructions reserved obstructions of the outline left out"
