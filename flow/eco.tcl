source flow/setup.tcl
source flow/skew.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set started [clock seconds]

read_db $build/route.odb
read_timing
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach cell $dont_use_cells { set_dont_use [get_lib_cells $cell] }
set_flow_rc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The extraction reaches the timer only through a file. One process corner serves both timing corners, as in the
# clock check, and each timing corner reads it on its own: read without -corner, it reaches the first corner only.
define_process_corner -ext_model_index 0 X
proc read_routed_parasitics {file} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $file
  foreach corner [flow_corners] { read_spef -corner $corner $file }
}

# Extraction rewrites the encoding of every routed wire in the session that runs it, and the router then reported
# 1.8 million markers on the wires it kept. So a separate process extracts the database and only its SPEF is read.
set extraction [join [list "source flow/setup.tcl" "read_db $build/route.odb" "define_process_corner -ext_model_index 0 X" \
  "extract_parasitics -ext_model_file $platform/rcx_patterns.rules" "write_spef $build/eco_route.spef"] \n]
exec openroad -no_init -exit << $extraction >@ stdout 2>@ stderr
foreach corner [flow_corners] { read_spef -corner $corner $build/eco_route.spef }

# schedule members and the mean arrival of the other sinks; the mean is held while branches are tuned, since
# branches and delay buffers drive only members
set schedule [read_skew_schedule]
set sinks [clock_sink_arrivals]
set members [schedule_members $schedule $sinks]
set means [unscheduled_means $sinks $members]

proc member_errors {pin} {
  global members means
  lassign [dict get $members $pin] group clock planned
  set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock]
  return [dict map {corner time} $arrivals { expr {$time * 1e12 - [dict get $means $clock $corner] - $planned} }]
}

# worst error of a set of members over the corners, plus a little of the mean error so that ties go to the
# centred choice
proc members_cost {pins} {
  sta::worst_slack_cmd max
  set worst 0.0
  set sum 0.0
  set count 0
  foreach pin $pins {
    dict for {corner error} [member_errors $pin] {
      set worst [expr {max($worst, abs($error))}]
      set sum [expr {$sum + abs($error)}]
      incr count
    }
  }
  return [expr {$worst + 0.05 * $sum / $count}]
}

set tolerance 15.0
proc report_members {label} {
  global members reports tolerance
  sta::worst_slack_cmd max
  set handle [open $reports/eco_schedule_$label.txt w]
  puts $handle [format "%-18s %-60s %8s %8s" group pin "SS err" "FF err"]
  set worst {}
  set outside 0
  dict for {pin value} $members {
    set group [lindex $value 0]
    set errors [member_errors $pin]
    puts $handle [format "%-18s %-60s %+8.1f %+8.1f" $group [sta::get_full_name $pin] [dict get $errors SS] [dict get $errors FF]]
    if {max(abs([dict get $errors SS]), abs([dict get $errors FF])) > $tolerance} { incr outside }
    dict for {corner error} $errors {
      if {![dict exists $worst $group $corner] || abs($error) > abs([dict get $worst $group $corner])} {
        dict set worst $group $corner $error
      }
    }
  }
  close $handle
  dict for {group corners} $worst {
    puts [format "eco: %s %-18s worst member error SS %+.1f ps, FF %+.1f ps" $label $group [dict get $corners SS] [dict get $corners FF]]
  }
  puts "eco: $label $outside of [dict size $members] members more than $tolerance ps from plan"
}
report_members before

# worst slack in ps over every path group of one corner
proc worst_slack_of {side corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}
puts "eco: worst setup slack at SS before [worst_slack_of max SS] ps"
foreach corner [flow_corners] { puts "eco: worst hold slack at $corner before [worst_slack_of min $corner] ps" }

# Each member hangs on a handle that can be tuned: a macro branch, which is a chain of stages from a macro root, or
# a delay buffer in front of loop registers. Members on one handle move together.
set handles {}
dict for {pin value} $members {
  set driver [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
  set name [$driver getName]
  if {[regexp {^(.+)_stage_[0-9]+$} $name -> tag]} {
    set stages {}
    set inst $driver
    while {$inst ne "NULL" && [string match ${tag}_stage_* [$inst getName]]} {
      set stages [linsert $stages 0 $inst]
      set input [[$inst findITerm A] getNet]
      set inst [expr {$input eq "NULL" || [$input getFirstOutput] eq "NULL" ? "NULL" : [[$input getFirstOutput] getInst]}]
    }
    set key $tag
  } elseif {[string match *_delay_* $name]} {
    set stages [list $driver]
    set key $name
  } else {
    puts "eco: [sta::get_full_name $pin] is driven by $name, neither a branch stage nor a delay buffer, and stays"
    continue
  }
  if {![dict exists $handles $key]} { dict set handles $key [dict create stages $stages pins {}] }
  dict with handles $key { lappend pins $pin }
}

# Each handle takes single steps, one stage at a time to any cell of the ladder, as long as the worst error of its
# members falls. Trial swaps keep the extracted wires, which then miss only the shift of the pins.
set ladder {BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set ladder_masters [lmap cell $ladder { [ord::get_db] findMaster $cell }]
set original {}
set chosen {}
dict for {key handle} $handles {
  set pins [dict get $handle pins]
  foreach inst [dict get $handle stages] { dict set original $inst [$inst getMaster] }
  set start [members_cost $pins]
  set best $start
  for {set round 0} {$round < 10} {incr round} {
    set choice {}
    foreach inst [dict get $handle stages] {
      set current [$inst getMaster]
      foreach master $ladder_masters {
        if {$master eq $current} continue
        $inst swapMaster $master
        set cost [members_cost $pins]
        if {$cost < $best - 0.2} {
          set best $cost
          set choice [list $inst $master]
        }
      }
      $inst swapMaster $current
    }
    if {$choice eq ""} break
    lassign $choice inst master
    $inst swapMaster $master
  }
  foreach inst [dict get $handle stages] { dict set chosen $inst [$inst getMaster] }
  puts [format "eco: %s, %d members, %d stages, cost %.1f ps to %.1f ps" $key [llength $pins] \
    [llength [dict get $handle stages]] $start $best]
}
report_members tuned

# Swaps are undone and done again inside the incremental global route, so that it sees every pin that moves.
dict for {inst master} $original { $inst swapMaster $master }

# placement and connections before the edits, so that only new and resized cells move and only the nets they
# change are routed again
proc placement_of {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc pins_of {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
}
remove_fillers
set before {}
set placed {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  dict set placed [$inst getName] [placement_of $inst]
}
set connections {}
foreach net [$block getNets] { dict set connections [$net getName] [pins_of $net] }

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental

# the tuned branches and delay buffers
set resized 0
dict for {inst master} $chosen {
  if {$master eq [dict get $original $inst]} continue
  $inst swapMaster $master
  incr resized
}
puts "eco: $resized stages resized"

# hold at both corners
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
puts "eco: worst setup slack at SS after hold repair [worst_slack_of max SS] ps"
foreach corner [flow_corners] { puts "eco: worst hold slack at $corner after hold repair [worst_slack_of min $corner] ps" }

# Only new and resized cells may move: every other placed cell is locked while the placer legalizes them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# Only nets with a new, resized or moved cell, or with pins connected or removed, lose their wires. The router
# keeps every other wire as it is.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [placement_of $inst]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [pins_of $net]} { dict set touched $name 1 }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "eco: [dict size $touched] nets touched, $destroyed routed wires removed"

# The router stops when a pin of a kept net has no access point inside its window. That net loses its wires too,
# and the route starts again.
set attempts 0
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  if {$message ne "DRT-1231" || [incr attempts] > 10} { error $message }
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    set slash [string last / $pin]
    set owner [string range $pin 0 [expr {$slash - 1}]]
    set term [string range $pin [expr {$slash + 1}] end]
    if {$owner eq "PIN"} {
      set net [[$block findBTerm $term] getNet]
    } else {
      set net [[[$block findInst $owner] findITerm $term] getNet]
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "eco: [$net getName] rerouted, since $pin has no access point"
  }
}

# the same decap and filler list as the global route stage
set fillers {}
foreach vt {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${name}_ASAP7_75t_$vt }
}
filler_placement $fillers
global_connect
check_placement -verbose
write_db $build/eco.odb
puts "eco: wrote $build/eco.odb after [expr {([clock seconds] - $started) / 60.0}] minutes"

# figures on the routed result, against the new mean of the unscheduled sinks
read_routed_parasitics $build/eco.spef
set means [unscheduled_means [clock_sink_arrivals] $members]
report_members after
puts "eco: worst setup slack at SS [worst_slack_of max SS] ps"
foreach corner [flow_corners] { puts "eco: worst hold slack at $corner [worst_slack_of min $corner] ps" }
set markers 0
if {[file readable $reports/eco_drc.rpt]} {
  set handle [open $reports/eco_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "eco: $markers DRC markers after detailed routing"
