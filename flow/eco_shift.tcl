source flow/setup.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set started [clock seconds]

# The first ECO session repairs with the func constraints. This one reads the shift constraints on the same
# routed database, at the typical corner too, since sign-off holds clock-pin slew there.
set ::env(FLOW_CORNERS) {SS TT FF}
read_db $build/eco.odb
read_timing
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
foreach cell $dont_use_cells { set_dont_use [get_lib_cells $cell] }
set_flow_rc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
proc read_routed_parasitics {file} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $file
  foreach corner [flow_corners] { read_spef -corner $corner $file }
}
read_routed_parasitics $build/eco_shift_route.spef

proc worst_register_clock_slew {} {
  sta::worst_slack_cmd max
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return [format %.1f $worst]
}
foreach corner [flow_corners] { puts "eco_shift: shift hold at $corner before [worst_slack_at min $corner] ps" }
puts "eco_shift: worst register clock pin slew over the corners before [worst_register_clock_slew] ps"

remove_fillers
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental

# worst slew at a pin at the typical corner, where sign-off holds register clock pins to 60 ps
proc typical_slew {pin} {
  sta::redirect_string_begin
  report_slews -scenes TT $pin
  set text [sta::redirect_string_end]
  set worst 0.0
  foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] { set worst [expr {max($worst, $value)}] }
  return $worst
}

# Clock nets whose register pins see more than 55 ps of slew at TT get a second driver: the half of their
# registers farther from the driver moves to a new buffer placed among them. Macro clock pins are left alone,
# since their branches carry the skew schedule.
sta::worst_slack_cmd max
set over {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getInst] isBlock] || [get_property $pin slew_max] <= 55.0} continue
  if {[typical_slew $pin] > 55.0} { dict set over [[$iterm getNet] getName] 1 }
}
set split 0
foreach name [dict keys $over] {
  set net [$block findNet $name]
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] isBlock]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
  }
  set sinks [lsort -real -decreasing -index 0 $sinks]
  set far [lrange $sinks 0 [expr {[llength $sinks] / 2 - 1}]]
  if {[llength $far] == 0} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $far {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  set location [list [ord::dbu_to_microns [expr {round($sum_x / [llength $far])}]] \
    [ord::dbu_to_microns [expr {round($sum_y / [llength $far])}]]]
  set pins [lmap sink $far { get_pins "[[[lindex $sink 3] getInst] getName]/[[[lindex $sink 3] getMTerm] getName]" }]
  insert_buffer -net $name -load_pins $pins -buffer_cell BUFx8_ASAP7_75t_SL -location $location \
    -buffer_name eco_clock_split_$split
  [[lindex $far 0 3] getNet] setSigType CLOCK
  puts "eco_shift: $name split, [llength $far] of [llength $sinks] registers on a new buffer"
  incr split
}

# Slew and load limits on the routed wires, then hold in shift mode at every corner. The margin is wide because
# the nets are all routed again below, clock nets too, which moved shift hold by up to 16 ps on a trial.
repair_design
repair_timing -hold -hold_margin 15 -max_buffer_percent 5
foreach corner [flow_corners] { puts "eco_shift: shift hold at $corner after repair [worst_slack_at min $corner] ps" }

# only new cells may move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_eco_shift.rpt

# Unlike the first session, every signal wire goes and the nets are routed again from their guides. With the other
# wires kept, the router stopped on DRT-1231 and, once restarted, held 250 markers (181 shorts) through 64 passes.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -output_drc $reports/eco_shift_drc.rpt -droute_end_iter 64 -verbose 1

set fillers {}
foreach vt {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${name}_ASAP7_75t_$vt }
}
filler_placement $fillers
global_connect
check_placement -verbose
write_db $build/eco.odb
puts "eco_shift: wrote $build/eco.odb after [expr {([clock seconds] - $started) / 60.0}] minutes"

read_routed_parasitics $build/eco_shift.spef
foreach corner [flow_corners] { puts "eco_shift: shift hold at $corner [worst_slack_at min $corner] ps" }
puts "eco_shift: worst register clock pin slew over the corners [worst_register_clock_slew] ps"
