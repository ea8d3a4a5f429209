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
set declarations {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(wire|endmodule)\M} $line]} break
  if {![regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;} $line -> direction high low name]} continue
  lappend declarations [list $direction [expr {$high eq "" ? "" : "\[$high:$low\] "}] $name]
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
  foreach {side library} [list max ${top}_$corner min ${top}_${corner}_early] {
    read_liberty -corner $corner -$side $views/$library.lib
    set cell [lindex [get_lib_cells $library/$top] 0]
    set lib_pins [lmap port [get_lib_pins -of_objects $cell] { get_name $port }]
    set arcs 0
    foreach arc_set [$cell timing_arc_sets] { incr arcs }
    set missing [lmap pin $lef_pins { if {$pin in $lib_pins} continue; set pin }]
    judge [expr {![llength $missing]}] "liberty $library: [llength $lib_pins] pins, $arcs timing arc sets, [llength $missing] abstract pins missing"
  }
}

# every port arc of the four interfaces and the resets, timed through each corner's model on a wrapper, against the block's own figures
# The block's figures come from the session that wrote the model, which loaded the routed layout and its parasitics.
set classes {dac {dac_*} obs {obs_*} enc {enc_*} cfg {cfg_*} reset {*_rst_n}}
set block_figures {}
set clock_of {}
set load_of {}
foreach corner $corners {
  set handle [open $views/checks/block_arcs_$corner.txt]
  foreach line [split [string trim [read $handle]] \n] {
    if {[lindex $line 0] eq "output"} {
      lassign $line kind port clock_port load late early
      dict set load_of $port $load
      dict set block_figures $corner output $port [list $late $early]
    } else {
      lassign $line kind port edge clock_port margin span
      dict set block_figures $corner $kind [list $port $edge] [list $margin $span]
    }
    dict set clock_of $port $clock_port
  }
  close $handle
}
set handle [open $views/checks/arc_top.v w]
set clock_ports [lsort -unique [dict values $clock_of]]
puts $handle "module arc_top ([join [lmap declaration $declarations { lindex $declaration 2 }] {, }]);"
foreach declaration $declarations { puts $handle [format "  %s %s%s;" {*}$declaration] }
puts $handle "  $top u_block ([join [lmap declaration $declarations { format ".%s(%s)" [lindex $declaration 2] [lindex $declaration 2] }] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $views/checks/arc_top.v
link_design arc_top

foreach clock_port $clock_ports { create_clock -name $clock_port -period 1000 [get_ports $clock_port] }
dict for {port clock_port} $clock_of {
  if {[dict exists $load_of $port]} {
    set_load [dict get $load_of $port] [get_ports $port]
    set_output_delay 0 -clock $clock_port [get_ports $port]
  } else {
    set_input_delay 0 -clock $clock_port [get_ports $port]
  }
}
# clocks propagated, as the top times them
set_propagated_clock [all_clocks]

# figures of the model, defined as write_timing_model defines them
proc model_margin {port edge kind corner} {
  set side [expr {$kind eq "setup" ? "max" : "min"}]
  set path_end [lindex [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side -corner $corner] 0]
  if {$path_end eq "" || ![$path_end is_check]} { return "" }
  set points [get_property $path_end points]
  set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  set latency [sta::time_sta_ui [$path_end target_clk_delay]]
  set check [sta::time_sta_ui [$path_end margin]]
  return [expr {$side eq "max" ? $data - $latency + $check : $latency - $data + $check}]
}

proc model_arrival {port side corner} {
  set path [lindex [find_timing_paths -path_delay $side -corner $corner -to [get_ports $port]] 0]
  if {$path eq ""} { return "" }
  return [get_property [lindex [get_property $path points] end] arrival]
}

# Each rule covers every pin of a class and is reported at the pin with the least room. A clock-to-output arc may
# undercut the block's late arrival by 2%, since the model lumps the port net into its load table, and a setup arc may
# undercut the block's margin by 2% of the data and clock delays that it lumps. A hold arc may undercut the block's
# margin by rounding only, because a hold miss hidden at the top can't be mended by a slower clock. Late figures must
# also lie nearest the block's at the model's own corner, which a model written with several corners loaded misses.
# The early library, read with -min, must not put an output's early arrival later than the block's by more than
# rounding, for the same reason.
set tolerance 0.02
set rounding 0.5
foreach corner $corners {
  dict for {class pattern} $classes {
    foreach kind {output setup hold} {
      if {![dict exists $block_figures $corner $kind]} continue
      set checked 0
      set worst {}
      set missing {}
      set far 0
      set early_worst {}
      dict for {key figures} [dict get $block_figures $corner $kind] {
        set port [lindex $key 0]
        if {![string match $pattern $port] || ($class ne "reset" && [string match *_rst_n $port])} continue
        incr checked
        if {$kind eq "output"} {
          lassign $figures block block_early
          set model [model_arrival $port max $corner]
          set model_early [model_arrival $port min $corner]
          set allowed [expr {$tolerance * $block}]
        } else {
          lassign $figures block span
          set model [model_margin $port [lindex $key 1] $kind $corner]
          set allowed [expr {$kind eq "setup" ? $tolerance * $span : $rounding}]
        }
        if {$model eq "" || ($kind eq "output" && $model_early eq "")} {
          lappend missing $key
          continue
        }
        set room [expr {$model - $block + $allowed}]
        if {$kind ne "hold"} {
          set nearest [lindex [lsort -real -index 1 [lmap other $corners {
            if {![dict exists $block_figures $other $kind $key]} continue
            list $other [expr {abs($model - [lindex [dict get $block_figures $other $kind $key] 0])}]
          }]] 0 0]
          if {$nearest ne $corner} { incr far }
        }
        if {![llength $worst] || $room < [lindex $worst 0]} {
          set worst [list $room $key $model $block]
        }
        if {$kind eq "output"} {
          set early_room [expr {$block_early - $model_early + $rounding}]
          if {![llength $early_worst] || $early_room < [lindex $early_worst 0]} {
            set early_worst [list $early_room $key $model_early $block_early]
          }
        }
      }
      if {!$checked} continue
      lassign $worst room key model block
      set label [dict get {output "clock to output" setup "setup" hold "hold"} $kind]
      judge [expr {![llength $missing] && $room >= 0 && !$far}] [format \
        "liberty %s: %s %s, %d arc%s, %d missing, %d nearer another corner, least room at %s %s: model %.1f ps, block %.1f" \
        $corner $class $label $checked [expr {$checked == 1 ? "" : "s"}] [llength $missing] $far [join $key " "] [dict get $clock_of [lindex $key 0]] $model $block]
      if {$kind eq "output"} {
        lassign $early_worst room key model block
        judge [expr {![llength $missing] && $room >= 0}] [format \
          "liberty %s: %s early clock to output, %d arc%s, least room at %s %s: model %.1f ps, block %.1f" \
          $corner $class $checked [expr {$checked == 1 ? "" : "s"}] [join $key " "] [dict get $clock_of [lindex $key 0]] $model $block]
      }
    }
  }
}

if {$misses} {
  puts "views_check: FAIL, $misses missed"
  exit 1
}
puts "views_check: PASS"
