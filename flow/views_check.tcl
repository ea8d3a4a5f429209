source flow/setup.tcl
set build $::env(BUILD)
set views $build/views
set top $::env(TOP)
set misses 0

proc judge {passed message} {
  global misses
  if {$passed} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr misses
  }
}

# abstract against the technology
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $views/$top.lef
set master NULL
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $top]
  if {$found ne "NULL"} { set master $found }
}
if {$master eq "NULL"} {
  puts "FAIL $views/$top.lef holds no macro $top"
  exit 1
}
set units [[ord::get_db] getDbuPerMicron]
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
judge [$master isBlock] "abstract: class BLOCK, $width by $height um"

# pins by layer, and no signal pin buried under an obstruction of its own layer
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set lef_pins {}
set pin_layers {}
set buried {}
set supply_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  lappend lef_pins $name
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply_layers $name $layer 1
        continue
      }
      dict incr pin_layers $layer
      set covered 0
      if {[dict exists $obstructions $layer]} {
        foreach rect [dict get $obstructions $layer] {
          lassign $rect x0 y0 x1 y1
          if {$x0 <= [$box xMin] && $y0 <= [$box yMin] && $x1 >= [$box xMax] && $y1 >= [$box yMax]} { set covered 1 }
        }
      }
      if {$covered} { lappend buried $name }
    }
  }
}
set signal_count [expr {[llength $lef_pins] - [dict size $supply_layers]}]
judge [expr {[dict size $pin_layers] && [lsearch -not -inline [dict keys $pin_layers] {M[2-7]}] eq ""}] \
  "abstract: $signal_count signal pins, shapes by layer [join [lmap {layer count} $pin_layers { list $layer $count }] {, }]"
judge [expr {![llength $buried]}] "abstract: [llength $buried] signal pins covered by an obstruction[expr {[llength $buried] ? ", such as [lindex $buried 0]" : ""}]"
foreach net {VDD VSS} {
  set layers [expr {[dict exists $supply_layers $net] ? [dict keys [dict get $supply_layers $net]] : {}}]
  judge [expr {$layers eq "M8"}] "abstract: supply pin $net on [expr {[llength $layers] ? [join $layers {, }] : "no layer"}]"
}
set blocked [lmap layer {M1 M2 M3 M4 M5 M6 M7} { if {[dict exists $obstructions $layer]} continue; set layer }]
judge [expr {![llength $blocked]}] "abstract: obstructions on [llength [$master getObstructions]] shapes, [expr {[llength $blocked] ? "none on [join $blocked {, }]" : "every layer from M1 to M7"}]"

# the top's M9 straps must be able to land on every supply strap
set landed 0
set strap_count 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr strap_count
      set open 1
      foreach rect [expr {[dict exists $obstructions M9] ? [dict get $obstructions M9] : {}}] {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= [$box xMin] && $y0 <= [$box yMin] && $x1 >= [$box xMax] && $y1 >= [$box yMax]} { set open 0 }
      }
      incr landed $open
    }
  }
}
judge [expr {$strap_count && $landed == $strap_count}] "abstract: $landed of $strap_count M8 supply straps left open to M9"

# netlist ports, bit by bit, against the abstract
set handle [open $views/$top.v]
set netlist_ports {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(wire|endmodule)\M} $line]} break
  if {![regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;} $line -> direction high low name]} continue
  if {$high eq ""} {
    lappend netlist_ports $name
  } else {
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { lappend netlist_ports "$name\[$bit\]" }
  }
}
close $handle
set missing [lmap port $netlist_ports { if {$port in $lef_pins} continue; set port }]
judge [expr {![llength $missing] && [llength $netlist_ports] == $signal_count}] \
  "netlist: [llength $netlist_ports] ports, [llength $missing] of them missing from the abstract"

# timing models: each corner read into its own, pins against the abstract
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/${top}_$corner.lib
  set cell [lindex [get_lib_cells ${top}_$corner/$top] 0]
  set lib_pins [lmap port [get_lib_pins -of_objects $cell] { get_name $port }]
  set arcs 0
  foreach arc_set [$cell timing_arc_sets] { incr arcs }
  set missing [lmap pin $lef_pins { if {$pin in $lib_pins} continue; set pin }]
  judge [expr {![llength $missing]}] "liberty $corner: [llength $lib_pins] pins, $arcs timing arc sets, [llength $missing] abstract pins missing"
}

# one clock-to-output arc of each clock's port registers, against the block's own timing at that corner
# The block's figures come from the session that wrote the model, which loaded the routed layout and its parasitics.
set arcs {}
foreach corner $corners {
  set handle [open $views/checks/block_arcs_$corner.txt]
  foreach line [split [string trim [read $handle]] \n] {
    lassign $line port clock_port load late early
    dict set arcs $port [list $clock_port $load]
    dict set block_times $corner $port [list $late $early]
  }
  close $handle
}
set handle [open $views/checks/arc_top.v w]
set ports [concat [lsort -unique [lmap {port value} $arcs { lindex $value 0 }]] [dict keys $arcs]]
puts $handle "module arc_top ([join $ports {, }]);"
foreach {port value} $arcs { puts $handle "  input [lindex $value 0];" }
foreach port [dict keys $arcs] { puts $handle "  output $port;" }
puts $handle "  $top u_block ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $views/checks/arc_top.v
link_design arc_top

foreach {port value} $arcs {
  lassign $value clock_port load
  if {![llength [get_clocks -quiet $clock_port]]} { create_clock -name $clock_port -period 1000 [get_ports $clock_port] }
  set_load $load [get_ports $port]
  set_output_delay 0 -clock $clock_port [get_ports $port]
}
# the model holds each clock's insertion delay as its own arc, which only a propagated clock adds
set_propagated_clock [all_clocks]

# A model may be pessimistic, but not optimistic for setup by more than 2% of the block's arrival, since it lumps the
# port net into its load table. Each corner's model must also lie nearest its own corner's block, which a model written
# with several corners loaded misses. It keeps one table an arc, the late one, so its early arrival is reported only.
set tolerance 0.02
foreach corner $corners {
  foreach port [dict keys $arcs] {
    set model_times {}
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -corner $corner -to [get_ports $port]] 0]
      lappend model_times [get_property [lindex [get_property $path points] end] arrival]
    }
    lassign $model_times model_late model_early
    lassign [dict get $block_times $corner $port] block_late block_early
    set nearest [lindex [lsort -real -index 1 [lmap other $corners {
      list $other [expr {abs($model_late - [lindex [dict get $block_times $other $port] 0])}]
    }]] 0 0]
    judge [expr {$model_late >= (1.0 - $tolerance) * $block_late && $nearest eq $corner}] \
      [format "liberty %s: %s to %s late %.1f ps, block %.1f, nearest the block at %s" \
        $corner [lindex [dict get $arcs $port] 0] $port $model_late $block_late $nearest]
    puts [format "note: liberty %s: %s early %.1f ps, block %.1f, so hold at the top reads %.1f ps optimistic there" \
      $corner $port $model_early $block_early [expr {$model_early - $block_early}]]
  }
}

if {$misses} {
  puts "views_check: FAIL, $misses missed"
  exit 1
}
puts "views_check: PASS"
