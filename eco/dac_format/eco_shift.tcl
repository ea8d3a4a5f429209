source flow/setup.tcl
source eco/dac_format/eco_common.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set started [clock seconds]

# Extraction rewrites the encoding of the routed wires in the session that runs it, so it runs apart and only its
# SPEF is read here.
set extraction [join [list "source flow/setup.tcl" "read_db $build/eco_func.odb" "define_process_corner -ext_model_index 0 X" \
  "extract_parasitics -ext_model_file $platform/rcx_patterns.rules" "write_spef $build/eco_func.spef"] \n]
exec openroad -no_init -exit << $extraction >@ stdout 2>@ stderr

read_db $build/eco_func.odb
read_timing
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
foreach cell $dont_use_cells { set_dont_use [get_lib_cells $cell] }
set_flow_rc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner [flow_corners] { read_spef -corner $corner $build/eco_func.spef }
puts "eco_shift: shift setup at SS before [worst_slack_at max SS] ps"
foreach corner [flow_corners] { puts "eco_shift: shift hold at $corner before [worst_slack_at min $corner] ps" }

record_start_state
index_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental

# only the nets of the ECO's cells may be buffered, which holds the scan connections into and out of DAC_FORMAT
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
set ecos 0
foreach inst [$block getInsts] {
  if {![string match $prefix* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND CLOCK}} {
      unset_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
}
repair_timing -hold -hold_margin 5
release_start_design
set added [place_repair_cells]
foreach corner [flow_corners] { puts "eco_shift: shift hold at $corner after repair [worst_slack_at min $corner] ps" }
check_placement -verbose

if {$added > 0} {
  global_route -end_incremental -congestion_report_file $reports/congestion_eco_shift.rpt
  route_touched_nets $reports/eco_shift_drc.rpt
  fill_gaps
  global_connect
  check_placement -verbose
} else {
  puts "eco_shift: no repair needed, the func session's routing stands"
}
write_db $build/eco.odb
report_edit $reports/eco_shift_edit.txt
puts "eco_shift: wrote $build/eco.odb after [expr {([clock seconds] - $started) / 60.0}] minutes"
