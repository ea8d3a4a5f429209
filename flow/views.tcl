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

# timing model from the functional constraints without port drivers or loads
# A clock port's driving cell would be counted into every arc, on top of the top's own driver. An output load would be
# counted twice, because the arrivals that write_timing_model starts from keep the SDC's load and its table adds the top's.
set ::clock_tree_built 1
read_sdc $views/model/func.sdc
set_propagated_clock [all_clocks]
set nominal_file $views/checks/${top}_${corner}_nominal.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $nominal_file

# an input's worst register checks as write_timing_model defines them, by check and edge: {clock margin span}
# The span, data delay plus capture latency, is what the arc lumps together.
proc input_margins {port} {
  set found {}
  foreach side {max min} {
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {![$path_end is_check] || [$path_end is_path_delay]} continue
        set points [get_property $path_end points]
        set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set latency [sta::time_sta_ui [$path_end target_clk_delay]]
        set check [sta::time_sta_ui [$path_end margin]]
        set margin [expr {$side eq "max" ? $data - $latency + $check : $latency - $data + $check}]
        set key [list [expr {$side eq "max" ? "setup" : "hold"}] $edge]
        if {[dict exists $found $key] && [lindex [dict get $found $key] 1] >= $margin} continue
        dict set found $key [list [get_name [$path_end target_clk]] $margin [expr {$data + $latency}]]
      }
    }
  }
  return $found
}

proc output_arrival {port edge side} {
  set path [lindex [find_timing_paths -${edge}_to $port -path_delay $side] 0]
  if {$path eq ""} { return "" }
  return [get_property [lindex [get_property $path points] end] arrival]
}

# write_timing_model leaves set_timing_derate out of every arc, so each arc is set to the block's derated figure: a
# register check to its derated margin, and a clock-to-output table scaled by the derated arrival over the table's value
# at the port's own wire load. The top must not derate the model again.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set data_inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "input" && $name ni $clock_ports} { lappend data_inputs $name }
  if {$direction eq "output"} { lappend outputs $name }
}
set input_figures {}
foreach name $data_inputs { dict set input_figures $name [input_margins [get_ports $name]] }

# A reset port is bounded by set_max_delay without clock latency, which gives no margin of the model's kind. Its setup
# figure is found with the port's exceptions set aside and an input delay on its own clock for the moment. It has no
# hold check, as in the SDC.
foreach name [lsearch -all -inline $data_inputs *_rst_n] {
  set clock [get_clocks [string range $name 0 end-6]]
  unset_path_exceptions -from [get_ports $name]
  set_input_delay 0 -clock $clock [get_ports $name]
  dict set input_figures $name [dict filter [input_margins [get_ports $name]] key {setup *}]
  unset_input_delay -clock $clock [get_ports $name]
}

set derated_arrivals {}
foreach side {max min} {
  foreach name $outputs {
    foreach edge {rise fall} {
      set arrival [output_arrival [get_ports $name] $edge $side]
      if {$arrival ne ""} { dict set derated_arrivals $side $name $edge $arrival }
    }
  }
}

proc table_value {indices values load} {
  set last [expr {[llength $indices] - 1}]
  set upper 1
  while {$upper < $last && [lindex $indices $upper] < $load} { incr upper }
  set lower [expr {$upper - 1}]
  lassign [lrange $indices $lower $upper] x0 x1
  lassign [lrange $values $lower $upper] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# The model's tables hold one delay an arc, so the early arrivals go into a library of their own, which the top reads
# with read_liberty -min. Without it the top would time hold against the late clock-to-output.
set handle [open $nominal_file]
set nominal_lines [split [read $handle] \n]
close $handle
set model_lines [list "/* generated by make views from the routed layout, $corner corner, late arrivals */"]
set early_lines [list "/* generated by make views from the routed layout, $corner corner, early arrivals for read_liberty -min */"]
set pin ""
set pin_load 0.0
set timing_type ""
set table ""
set set_checks 0
set kept_checks {}
set scaled_tables 0
foreach line $nominal_lines {
  set early_line $line
  if {[regexp {^library \((\w+)\) \{$} $line -> library]} { set early_line "library (${library}_early) \{" }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set timing_type "" }
  regexp {^\s*capacitance : ([-0-9.e]+);} $line -> pin_load
  regexp {^\s*timing_type : (\w+);} $line -> timing_type
  if {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} { set table constraint }
  if {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} { set table delay }
  if {[regexp {^\s*(rise|fall)_transition\(} $line]} { set table "" }
  if {$table eq "delay"} { regexp {^\s*index_1\("([^"]+)"\)} $line -> index_text }
  if {$table ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head text tail]} {
    if {$table eq "constraint" && [regexp {^(setup|hold)_} $timing_type -> kind]} {
      if {[dict exists $input_figures $pin [list $kind $edge]]} {
        set line "$head[format %.5f [lindex [dict get $input_figures $pin [list $kind $edge]] 1]]$tail"
        set early_line $line
        incr set_checks
      } else {
        lappend kept_checks "$pin $kind $edge"
      }
    }
    if {$table eq "delay" && [regexp {_edge$} $timing_type] && [dict exists $derated_arrivals max $pin $edge]} {
      set indices [lmap value [split $index_text ,] { string trim $value }]
      set values [lmap value [split $text ,] { string trim $value }]
      set nominal [table_value $indices $values $pin_load]
      foreach side {max min} {
        set ratio [expr {[dict get $derated_arrivals $side $pin $edge] / $nominal}]
        set scaled($side) "$head[join [lmap value $values { format %.5f [expr {$value * $ratio}] }] ,]$tail"
      }
      set line $scaled(max)
      set early_line $scaled(min)
      incr scaled_tables
    }
    set table ""
  }
  lappend model_lines $line
  lappend early_lines $early_line
}
foreach {model_file lines} [list $views/${top}_$corner.lib $model_lines $views/${top}_${corner}_early.lib $early_lines] {
  set handle [open $model_file w]
  puts -nonewline $handle [join $lines \n]
  close $handle
}
puts "views: $views/${top}_$corner.lib and ${top}_${corner}_early.lib written, $set_checks register checks at their derated margin, $scaled_tables clock-to-output tables scaled to the derated late and early arrivals"
if {[llength $kept_checks]} { error "no derated figure for [llength $kept_checks] register checks of the model, such as [lindex $kept_checks 0]" }

# the block's own figures at the functional port loads, for the model to be checked against
# Parasitics are read again, because the reduced port nets keep the load they were first timed with. The input figures
# are the ones found above, since output loads don't reach them.
foreach line [split [exec cat constraints/holtite_dpd.sdc] \n] {
  if {[regexp {^\s*set_load } $line]} { eval $line }
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
read_spef $spef_file
sta::set_path_divider /

set handle [open $views/checks/block_arcs_$corner.txt w]
foreach name $outputs {
  set late [lmap edge {rise fall} { output_arrival [get_ports $name] $edge max }]
  if {[join $late ""] eq ""} continue
  set path [lindex [find_timing_paths -to [get_ports $name] -path_delay max] 0]
  set clock_port [get_full_name [lindex [get_property [get_property $path startpoint_clock] sources] 0]]
  set early [get_property [lindex [get_property [lindex [find_timing_paths -to [get_ports $name] -path_delay min] 0] points] end] arrival]
  set load [expr {[sta::port_ext_pin_cap [get_ports $name] max] * 1e15}]
  puts $handle [format "output %s %s %.2f %.2f %.2f" $name $clock_port $load [tcl::mathfunc::max {*}[lsearch -all -inline -not -exact $late ""]] $early]
}
foreach name $data_inputs {
  dict for {key value} [dict get $input_figures $name] {
    lassign $key kind edge
    lassign $value clock margin span
    set clock_port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    puts $handle [format "%s %s %s %s %.2f %.2f" $kind $name $edge $clock_port $margin $span]
  }
}
close $handle
