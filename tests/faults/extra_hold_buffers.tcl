# deliberate test bug: a buffer in front of the D pin of every scan flop in a copy of the final database, as hold
# repair leaves after a hold margin far too large
set database [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/flow/final.odb"}]
read_db $database
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# numbered after the hold buffers already there
set number 0
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold([0-9]+)$} [$inst getName] -> prefix index]} { set number [expr {max($number, $index)}] }
}

set added 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm D]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  incr number
  set buffer [odb::dbInst_create $block $master hold$number]
  set output [odb::dbNet_create $block hold_net$number]
  $pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $pin connect $output
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
}
puts "fault: $added hold buffers added"

# written beside the database and then renamed, so that no other link to the file sees the change
write_db $database.fault
file rename -force $database.fault $database
