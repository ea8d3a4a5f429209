source flow/setup.tcl
set build $::env(BUILD)
set views $build/views
set corner $::env(VIEW_CORNER)
set top $::env(TOP)

# one corner a session, or the model mixes the corners' clock latencies
set ::env(FLOW_CORNERS) $corner
read_db $build/final.odb
read_timing

# parasitics
# The kit's rules file holds a single process corner, so every corner gets the same wires and differs in its cells only.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef_file $views/${top}_$corner.spef
write_spef $spef_file

# read back, and every driver with a load must be annotated
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
read_spef $spef_file
sta::set_path_divider /
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set bare {}
foreach line [split $annotation \n] {
  set pin [get_pins -quiet [string trim $line]]
  if {[llength $pin] != 1} continue
  incr unannotated
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  if {[$net getITermCount] + [$net getBTermCount] > 1} { lappend bare [get_full_name $pin] }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] || $listed != $unannotated} {
  error "report_parasitic_annotation lists drivers that are not found in the design"
}
if {![regexp {Found 0 partially unannotated drivers} $annotation]} { error "$spef_file annotates some nets only in part" }
puts "views: $spef_file read back, $unannotated drivers without parasitics, [llength $bare] of them with a load"
if {[llength $bare]} { error "$spef_file leaves [llength $bare] loaded nets bare, such as the one driven by [lindex $bare 0]" }

# timing model from the functional constraints without port drivers
# The driving cell of the clock ports would be counted into every arc of the model, and the top adds its own.
set ::clock_tree_built 1
read_sdc $views/model/func.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib

# the block's own clock-to-output times, for the model to be checked against
file mkdir $views/checks
set handle [open $views/checks/block_arcs_$corner.txt w]
foreach port {dac_valid cfg_ack enc_tready} {
  set times {}
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -to [get_ports $port]] 0]
    lappend times [get_property [lindex [get_property $path points] end] arrival]
  }
  set clock_port [get_full_name [lindex [get_property [get_property $path startpoint_clock] sources] 0]]
  set load [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e15}]
  puts $handle [format "%s %s %.2f %.1f %.1f" $port $clock_port $load {*}$times]
}
close $handle
