# deliberate test bug: unplaced full adders added to a copy of the placed database until its netlist has a fifth
# more standard-cell area, about 60% of the notched core, as a resynthesis that outgrew the frozen outline would
# leave it (FAULT_DB names another database)
set database [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/flow/place.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlist cells only, as the floorplan check counts them
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst getSourceType] eq "TIMING"} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}

set adder [[ord::get_db] findMaster FAx1_ASAP7_75t_R]
set adder_area [expr {double([$adder getWidth]) * [$adder getHeight]}]
set count [expr {int(ceil(0.2 * $area / $adder_area))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $adder grown_adder_$index
}
puts [format "fault: %d full adders added, %.1f um2" $count [expr {$count * $adder_area / $dbu / $dbu}]]

# written beside the database and then renamed, so that no other link to the file sees the change
write_db $database.fault
file rename -force $database.fault $database
