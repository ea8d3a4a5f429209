source flow/setup.tcl
set build $::env(BUILD)
set stage $::env(FLOW_STAGE)
set reports $build/reports
file mkdir $reports

# The other stages repair with the func constraints, which hold scan_en low, so its net and the paths that only
# shifting times are left alone there. This pass reads the shift constraints alone on the same database.
read_db $build/$stage.odb
read_timing
if {$stage ne "place"} { set ::clock_tree_built 1 }
read_sdc constraints/shift.sdc
foreach cell $dont_use_cells { set_dont_use [get_lib_cells $cell] }
set_flow_rc
if {$stage ne "place"} { set_propagated_clock [all_clocks] }
estimate_parasitics -placement

# before the tree: the scan enable's buffer tree and the other shift-only slew and load limits;
# after it: hold between the domains' trees, which shifting clocks from one port
if {$stage eq "place"} {
  repair_design
} else {
  repair_timing -hold -hold_margin 8 -max_buffer_percent 5

  # The scan and reset inputs are timed from the mean scan arrival, which moved by up to 20 ps from this
  # estimate to the routed wires, so their paths get 25 ps of hold margin from delay buffers behind the port buffer.
  set port_margin 25.0
  foreach port [get_ports {scan_in[*] *_rst_n}] {
    set name [get_name $port]
    for {set round 0} {$round < 4} {incr round} {
      set worst ""
      foreach corner [flow_corners] {
        foreach path [find_timing_paths -path_delay min -from $port -scenes $corner -group_path_count 1] {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
      }
      if {$worst eq "" || $worst >= $port_margin} break
      set port_buffer [[[[ord::get_db_block] findBTerm $name] getNet] getITerms]
      set inner [[[lindex $port_buffer 0] getInst] findITerm Y]
      insert_buffer -net [[$inner getNet] getName] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name "[regsub -all {[^A-Za-z0-9]} $name _]_hold_$round"
      estimate_parasitics -placement
      puts [format "%s: %s hold slack %.1f ps, delay buffer %d added" $stage $name $worst [expr {$round + 1}]]
    }
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_db $build/$stage.odb

report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_shift_electrical.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/${stage}_shift_hold.txt
foreach corner [flow_corners] {
  puts "$stage: shift mode at $corner, setup [worst_slack_at max $corner] ps, hold [worst_slack_at min $corner] ps"
}
set handle [open $reports/${stage}_shift_electrical.txt]
set over [regexp -all -line {VIOLATED} [read $handle]]
close $handle
puts "$stage: shift mode, $over pins over their slew or load limit"
