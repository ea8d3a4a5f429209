source flow/setup.tcl
source eco/dac_format/eco_common.tcl
set build $::env(BUILD)
set mode $::env(ECO_MODE)
set input $build/$::env(ECO_INPUT).odb
set output $build/$::env(ECO_OUTPUT).odb
set label eco_$mode
set reports $build/reports
file mkdir $reports
set started [clock seconds]

# Extraction rewrites the encoding of the routed wires in the session that runs it, so it runs apart and only its
# SPEF is read here.
set spef [file rootname $input].spef
set extraction [join [list "source flow/setup.tcl" "read_db $input" "define_process_corner -ext_model_index 0 X" \
  "extract_parasitics -ext_model_file $platform/rcx_patterns.rules" "write_spef $spef"] \n]
exec openroad -no_init -exit << $extraction >@ stdout 2>@ stderr

read_db $input
read_timing
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
foreach cell $dont_use_cells { set_dont_use [get_lib_cells $cell] }
set_flow_rc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner [flow_corners] { read_spef -corner $corner $spef }
puts "$label: $mode setup at SS before [worst_slack_at max SS] ps"
foreach corner [flow_corners] { puts "$label: $mode hold at $corner before [worst_slack_at min $corner] ps" }

record_start_state
index_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental

# Only the nets of the ECO's cells may be buffered or their new cells sized: these are the nets that the edit
# created or changed, the scan connections into and out of DAC_FORMAT among them.
set_dont_touch [get_cells *]
unset_dont_touch [get_cells $prefix*]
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
set masters [eco_masters]
if {$mode eq "func"} {
  repair_design
  repair_timing -setup -skip_pin_swap -skip_gate_cloning
}
repair_timing -hold -hold_margin 5
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set added [place_repair_cells $mode $masters]
puts "$label: $added cells added or resized by repair"
puts "$label: $mode setup at SS after repair [worst_slack_at max SS] ps"
foreach corner [flow_corners] { puts "$label: $mode hold at $corner after repair [worst_slack_at min $corner] ps" }
check_placement -verbose

if {$added > 0} {
  global_route -end_incremental -congestion_report_file $reports/congestion_$label.rpt
  route_touched_nets $reports/${label}_drc.rpt
  fill_gaps
  global_connect
  check_placement -verbose
} else {
  puts "$label: no repair needed, the routing of $input stands"
}
write_db $output
report_edit $reports/${label}_edit.txt
puts "$label: wrote $output after [expr {([clock seconds] - $started) / 60.0}] minutes"
