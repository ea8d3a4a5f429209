source flow/setup.tcl
set build $::env(BUILD)
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)

# one mode and corner a session, on the ECO's final extraction
set ::env(FLOW_CORNERS) $corner
read_db $build/final.odb
read_timing
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# worst setup and hold slack of the paths through the new cells' outputs
set cells [get_cells eco_fmt_*]
puts [format "new_paths: %s %s %d ECO cells" $mode $corner [llength $cells]]
foreach side {max min} {
  set worst ""
  set through ""
  foreach cell $cells {
    set pins [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $pins] == 0} continue
    set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
    if {[llength $paths] == 0} continue
    set slack [get_property [lindex $paths 0] slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set through "[get_full_name [get_property [lindex $paths 0] startpoint]] to [get_full_name [get_property [lindex $paths 0] endpoint]]"
    }
  }
  puts [format "new_paths: %s %s %s worst through ECO cells %.1f ps, %s" $mode $corner \
    [expr {$side eq "max" ? "setup" : "hold"}] $worst $through]
}
