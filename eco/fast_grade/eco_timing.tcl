source flow/setup.tcl
source eco/dac_format/eco_common.tcl

# A later ECO repairs hold with this script too, under a prefix of its own and without swaps.
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "grade_"}]
set build $::env(BUILD)
set mode $::env(GRADE_MODE)
set input $::env(GRADE_INPUT)
set output $::env(GRADE_OUTPUT)
set label [string trimright $prefix _]_$mode
set reports $build/reports
file mkdir $reports
set started [clock seconds]

# Extraction rewrites the encoding of the routed wires in the session that runs it, so it runs apart and only its
# SPEF is read here. The functional session reads the start's, on which the swaps were chosen, since a swap changes
# no wire.
if {[info exists ::env(GRADE_SPEF)]} {
  set spef $::env(GRADE_SPEF)
} else {
  set spef $build/[file rootname [file tail $output]]_start.spef
  set extraction [join [list "source flow/setup.tcl" "read_db $input" "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $platform/rcx_patterns.rules" "write_spef $spef"] \n]
  exec openroad -no_init -exit << $extraction >@ stdout 2>@ stderr
}

read_db $input
read_timing
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
foreach cell $dont_use_cells { set_dont_use [get_lib_cells $cell] }
set_flow_rc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner [flow_corners] { read_spef -corner $corner $spef }
foreach clock [all_clocks] { puts "$label: clock [get_name $clock] period [get_property $clock period] ps" }
puts "$label: $mode setup at SS before [worst_slack_at max SS] ps"
foreach corner [flow_corners] { puts "$label: $mode hold at $corner before [worst_slack_at min $corner] ps" }

proc cell_of {inst} {
  return [get_cells [$inst getName]]
}

# worst hold slack at FF through the output of each instance
proc hold_through {names} {
  set slacks {}
  foreach name $names {
    set pins [get_pins -quiet -of_objects [cell_of [[ord::get_db_block] findInst $name]] -filter "direction == output"]
    set ends [find_timing_paths -path_delay min -through $pins -scenes FF -group_path_count 1]
    set worst ""
    foreach end $ends {
      if {$worst eq "" || [get_property $end slack] < $worst} { set worst [get_property $end slack] }
    }
    dict set slacks $name $worst
  }
  return $slacks
}

# Setup is repaired in functional mode by the threshold-voltage swaps that swaps.tcl chose. An SL cell has the
# footprint and pin shapes of its L twin, so no cell moves and every wire stays.
set swapped {}
if {$mode eq "func" && [info exists ::env(GRADE_SWAPS)]} {
  set handle [open $::env(GRADE_SWAPS)]
  while {[gets $handle line] >= 0} {
    lassign $line name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} { error "grade: $name is not a $from cell" }
    $inst swapMaster [[ord::get_db] findMaster $to]
    lappend swapped [list $name $from $to]
  }
  close $handle

  set handle [open $reports/${label}_swaps.txt w]
  set worst_hold ""
  dict for {name slack} [hold_through [lmap entry $swapped { lindex $entry 0 }]] {
    set entry [lsearch -inline -index 0 $swapped $name]
    puts $handle [format "%-70s %-22s %-22s %8.1f" $name [lindex $entry 1] [lindex $entry 2] [expr {$slack eq "" ? "nan" : $slack}]]
    if {$slack ne "" && ($worst_hold eq "" || $slack < $worst_hold)} { set worst_hold $slack }
  }
  close $handle
  puts "$label: [llength $swapped] cells swapped to SLVT, worst FF hold through them [format %.1f $worst_hold] ps"
  puts "$label: $mode setup at SS after the swaps [worst_slack_at max SS] ps"
}

# A swap marks its nets for the incremental router, which drops their wires, so the router starts after the swaps.
record_start_state
index_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental

# Hold is repaired in each mode with buffers in filler sites, on the nets of failing endpoints alone. Cells stay
# free, because the resizer cannot place a buffer before a load whose cell is held.
set_dont_touch [get_nets *]
set failing [find_timing_paths -path_delay min -scenes FF -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(GRADE_HOLD_MARGIN)]
foreach end $failing {
  set net [get_nets -quiet -of_objects [get_property $end endpoint]]
  if {[llength $net]} { unset_dont_touch $net }
}
puts "$label: [llength $failing] endpoints under the hold margin of $::env(GRADE_HOLD_MARGIN) ps at FF"
repair_timing -hold -hold_margin $::env(GRADE_HOLD_MARGIN)
unset_dont_touch [get_nets *]
set added [place_repair_cells $mode {}]
puts "$label: $added hold buffers added"
puts "$label: $mode setup at SS after [worst_slack_at max SS] ps"
foreach corner [flow_corners] { puts "$label: $mode hold at $corner after [worst_slack_at min $corner] ps" }
check_placement -verbose

if {$added > 0} {
  global_route -end_incremental -congestion_report_file $reports/congestion_$label.rpt
  route_touched_nets $reports/${label}_drc.rpt
  fill_gaps
  global_connect
  check_placement -verbose
} else {
  puts "$label: no cell added, the routing of $input stands"
}
write_db $output
report_edit $reports/${label}_edit.txt
puts "$label: wrote $output after [expr {([clock seconds] - $started) / 60.0}] minutes"
