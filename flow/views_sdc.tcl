source flow/setup.tcl
source flow/skew.tcl
set build $::env(BUILD)
set views $build/views
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set top $::env(TOP)
set source_sdc constraints/$mode.sdc
set written_sdc $views/${top}_${mode}_$corner.sdc

# VIEW_READ_BACK=1 times the written file in place of the committed one
set read_back [expr {[info exists ::env(VIEW_READ_BACK)] && $::env(VIEW_READ_BACK)}]

# One corner a session, as the sign-off times it. at_mean_arrival picks the register nearest the mean of the
# loaded corners, and that register differs from corner to corner, so each corner gets a file of its own.
set ::env(FLOW_CORNERS) $corner
read_db $build/final.odb
read_timing
set spef_file $views/${top}_$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
read_spef $spef_file
sta::set_path_divider /

set ::clock_tree_built 1
if {$read_back} {
  with_output_to_variable read_messages [list read_sdc $written_sdc]
  puts $read_messages
  if {[regexp {does not match library} $read_messages]} { error "$written_sdc states units other than the libraries'" }
} else {
  read_sdc $source_sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 3 $written_sdc

  # units stated for the reader, as the kit's libraries give them
  set handle [open $written_sdc]
  set text [read $handle]
  close $handle
  set handle [open $written_sdc w]
  puts -nonewline $handle [regsub -line {^current_design .*$} $text "&\nset_units -time ps -capacitance fF -resistance kohm -voltage V -current mA"]
  close $handle
}

# figures that both readings must give alike; the timer's messages stay in the log
set figures $views/checks/sdc_${mode}_${corner}_[expr {$read_back ? "written" : "source"}].txt
set handle [open $figures w]
foreach clock [all_clocks] {
  puts $handle "clock [get_name $clock] period [get_property $clock period] propagated [get_property $clock is_propagated]"
}
with_output_to_variable setup_report { check_setup -verbose }
with_output_to_variable path_report { report_checks -path_delay min_max -group_path_count 5 -endpoint_path_count 1 -format end -digits 2 }
with_output_to_variable slack_report {
  report_tns -digits 2
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
}
if {![regexp {\((MET|VIOLATED)\)} $path_report]} { error "no timed path with $mode constraints" }
foreach text [list $setup_report $path_report $slack_report] {
  puts $handle [join [lsearch -all -inline -not -regexp [split $text \n] {^\[(INFO|WARNING) }] \n]
}

# Arrival at every input and slack at every output, early and late. The worst paths above miss a budget or a load
# that has slack to spare, and a changed one must show here.
set top_instance [sta::top_instance]
set pins [$top_instance pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  set direction [sta::pin_direction $pin]
  set values {}
  foreach side {max min} {
    foreach vertex [$pin vertices] {
      if {$direction eq "input"} {
        set path [sta::vertex_worst_arrival_path $vertex $side]
        set property arrival
      } else {
        set path [sta::vertex_worst_slack_path $vertex $side]
        set property slack
      }
      if {$path eq "NULL"} {
        lappend values -
      } else {
        lappend values [format %.2f [sta::time_sta_ui [$path $property]]]
      }
    }
  }
  puts $handle "port [get_full_name $pin] $direction $values"
}
$pins finish
close $handle
puts "views: $mode constraints at $corner [expr {$read_back ? "read back from $written_sdc" : "written to $written_sdc"}]"

# Insertion delay of each clock at its register and macro clock pins, midway between early and late, and the
# register that the port budgets count from. The mean is over registers only, as at_mean_arrival takes it.
if {!$read_back} {
  set handle [open $views/checks/insertion_${mode}_$corner.txt w]
  set references {}
  foreach name [array names ::clock_arrival::chosen] {
    regexp {^([^,]+),} $name -> clock
    dict set references $clock $::clock_arrival::chosen($name)
  }
  dict for {clock pins} [clock_sink_arrivals] {
    set times [lmap {pin corners} $pins { dict get $corners $corner }]
    set mean [mean_clock_arrival $clock]
    set reference -
    set offset -
    if {[dict exists $references $clock]} {
      set pin [dict get $references $clock]
      set reference [get_full_name $pin]
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock $corner]
      set offset [format %+.1f [expr {$arrival * 1e12 - $mean}]]
    }
    puts $handle [format "%-5s %-5s %-6s %6d %8.1f %8.1f %8.1f %8s  %s" $clock $mode $corner [llength $times] \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] $offset $reference]
  }
  close $handle
}
