# deliberate test bug: every LVT cell swapped for its SLVT twin in a copy of the final database, as timing repair
# does when the SLVT cells are left free to use
set database [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/flow/final.odb"}]
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} continue
  set master [$db findMaster $twin]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  incr swapped
}
puts "fault: $swapped cells swapped to SLVT"

# written beside the database and then renamed, so that no other link to the file sees the change
write_db $database.fault
file rename -force $database.fault $database
