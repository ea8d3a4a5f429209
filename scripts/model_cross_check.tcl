source flow/setup.tcl
set build $::env(BUILD)
set views $build/views
set top $::env(TOP)
set corner $::env(XCHECK_CORNER)
set side $::env(XCHECK_SIDE)
set out $::env(XCHECK_OUT)
set block_file $out/block_$corner.txt

# The model is timed against the routed block on the same plain port constraints: every clock ideal at its port and
# propagated inside, input and output delays of 0, no uncertainty and the view check's output loads. The block side
# times the whole netlist, so its slacks come from none of the figures that wrote the model.

# ports, their clock ports and loads as the view check wraps them
set clock_of {}
set load_of {}
set handle [open $views/checks/block_arcs_$corner.txt]
foreach line [split [string trim [read $handle]] \n] {
  set port [lindex $line 1]
  if {[string match *_rst_n $port]} continue
  if {[lindex $line 0] eq "output"} {
    dict set clock_of $port [lindex $line 2]
    dict set load_of $port [lindex $line 3]
  } else {
    dict set clock_of $port [lindex $line 3]
  }
}
close $handle

proc clock_at {clock_port} {
  foreach clock [all_clocks] {
    if {[get_full_name [lindex [get_property $clock sources] 0]] eq $clock_port} { return $clock }
  }
  error "no clock at port $clock_port"
}

proc plain_port_constraints {} {
  global clock_of load_of
  dict for {port clock_port} $clock_of {
    set clock [clock_at $clock_port]
    if {[dict exists $load_of $port]} {
      catch { unset_output_delay -clock $clock [get_ports $port] }
      set_output_delay 0 -clock $clock [get_ports $port]
      set_load [dict get $load_of $port] [get_ports $port]
    } else {
      catch { unset_input_delay -clock $clock [get_ports $port] }
      set_input_delay 0 -clock $clock [get_ports $port]
    }
  }
  foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
  }
}

# worst slack of the register checks from an input, or at an output, with the data arrival of that path
proc worst {port kind} {
  set side [expr {$kind in {setup late} ? "max" : "min"}]
  set direction [expr {$kind in {setup hold} ? "-from" : "-to"}]
  set found ""
  foreach path_end [find_timing_paths $direction [get_ports $port] -path_delay $side -group_path_count 20 -endpoint_path_count 1] {
    if {[$path_end is_path_delay]} continue
    if {$kind in {setup hold} && ![$path_end is_check]} continue
    set slack [sta::time_sta_ui [$path_end slack]]
    set arrival [get_property [lindex [get_property $path_end points] end] arrival]
    if {$found eq "" || $slack < [lindex $found 0]} { set found [list $slack $arrival] }
  }
  return $found
}

proc all_figures {} {
  global clock_of load_of
  set figures {}
  dict for {port clock_port} $clock_of {
    set kinds [expr {[dict exists $load_of $port] ? {late early} : {setup hold}}]
    foreach kind $kinds {
      set figure [worst $port $kind]
      if {$figure ne ""} { dict set figures [list $port $kind] $figure }
    }
  }
  return $figures
}

if {$side eq "block"} {
  set ::env(FLOW_CORNERS) $corner
  read_db $build/final.odb
  read_timing
  set spef_file $views/${top}_$corner.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
  read_spef $spef_file
  sta::set_path_divider /
  set ::clock_tree_built 1
  read_sdc $views/model/func.sdc
  set_propagated_clock [all_clocks]
  plain_port_constraints

  # parasitics read again, since the reduced port nets keep the load that they were first read with
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
  read_spef $spef_file
  sta::set_path_divider /

  set handle [open $block_file w]
  foreach clock [all_clocks] {
    puts $handle [list clock [get_full_name [lindex [get_property $clock sources] 0]] [get_property $clock period]]
  }
  dict for {key figure} [all_figures] { puts $handle [list {*}$key {*}$figure] }
  close $handle
  puts "model_cross_check $corner: block figures written to $block_file"
  exit 0
}

# the model pair of the corner on a wrapper, as the view check links it
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $views/$top.lef
read_liberty -max $views/${top}_$corner.lib
read_liberty -min $views/${top}_${corner}_early.lib
read_verilog $views/checks/arc_top.v
link_design arc_top

set block_figures {}
set handle [open $block_file]
foreach line [split [string trim [read $handle]] \n] {
  if {[lindex $line 0] eq "clock"} {
    create_clock -name [lindex $line 1] -period [lindex $line 2] [get_ports [lindex $line 1]]
  } else {
    dict set block_figures [lrange $line 0 1] [lrange $line 2 3]
  }
}
close $handle
set_propagated_clock [all_clocks]
plain_port_constraints
set model_figures [all_figures]

# A late figure may read up to 2% of the block's arrival better in the model, since the model lumps the port net and
# the data and clock delays of an input. A hold or early figure may read better by 0.5 ps of rounding only. Hold checks
# come from the early model, which the top reads with -min.
set misses 0
foreach kind {setup hold late early} {
  set checked 0
  set missing {}
  set worst {}
  set gains {}
  dict for {key figure} $block_figures {
    if {[lindex $key 1] ne $kind} continue
    incr checked
    if {![dict exists $model_figures $key]} {
      lappend missing [lindex $key 0]
      continue
    }
    lassign $figure block_slack block_arrival
    set model_slack [lindex [dict get $model_figures $key] 0]
    set gain [expr {$model_slack - $block_slack}]
    lappend gains $gain
    set allowed [expr {$kind in {setup late} ? 0.02 * abs($block_arrival) : 0.5}]
    set room [expr {$allowed - $gain}]
    if {![llength $worst] || $room < [lindex $worst 0]} {
      set worst [list $room [lindex $key 0] $model_slack $block_slack $allowed]
    }
  }
  if {!$checked || ![llength $gains]} {
    puts "FAIL $corner $kind: no port timed in both"
    incr misses
    continue
  }
  lassign $worst room port model_slack block_slack allowed
  set passed [expr {![llength $missing] && $room >= 0}]
  if {!$passed} { incr misses }
  puts [format "%s %s %s: %d ports, %d missing in the model, model slack minus block slack %.1f to %.1f ps, least room at %s: model %.1f ps, block %.1f, %.1f allowed" \
    [expr {$passed ? "PASS" : "FAIL"}] $corner $kind $checked [llength $missing] [tcl::mathfunc::min {*}$gains] \
    [tcl::mathfunc::max {*}$gains] $port $model_slack $block_slack $allowed]
}
if {$misses} {
  puts "model_cross_check $corner: FAIL, $misses missed"
  exit 1
}
puts "model_cross_check $corner: PASS"
