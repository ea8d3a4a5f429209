source flow/setup.tcl
source eco/dac_format/eco_common.tcl
set prefix eco_fix_
set start $::env(START_BUILD)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set started [clock seconds]

read_db $start/final.odb
read_timing
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach cell $dont_use_cells { set_dont_use [get_lib_cells $cell] }
set_flow_rc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

foreach corner [flow_corners] { read_spef -corner $corner $start/final.spef }
foreach clock [all_clocks] { puts "eco_func: clock [get_name $clock] period [get_property $clock period] ps" }
puts "eco_func: func setup at SS before [worst_slack_at max SS] ps"
foreach corner [flow_corners] { puts "eco_func: func hold at $corner before [worst_slack_at min $corner] ps" }

record_start_state
index_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental

# A clock leaf of its own for a group of new registers: a copy of the leaf buffer that clocks the group's first
# register, on that buffer's parent net, so that no leaf of the start takes more load.
proc new_leaf {name flops} {
  set leaf_buffer [[[pin_net [lindex $flops 0] CLK] getFirstOutput] getInst]
  set buffer [new_inst [[$leaf_buffer getMaster] getName] $name]
  set clock [new_net $name]
  $clock setSigType CLOCK
  connect $buffer A [pin_net $leaf_buffer A]
  connect $buffer Y $clock
  set x 0
  set y 0
  foreach flop $flops {
    lassign [inst_center $flop] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  place_near $buffer [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
  return $clock
}

# one register stage in front of a flop's D pin: a scan flop on the group's leaf and the flop's scan enable, and an
# inverter that turns its QN back into the true value
set new_flops {}
proc stage_before {flop name clock} {
  global new_flops
  set register [new_inst SDFHx1_ASAP7_75t_L $name]
  set inverter [new_inst INVx1_ASAP7_75t_L ${name}_q]
  set stored_n [new_net ${name}_n]
  set stored [new_net $name]
  connect $register CLK $clock
  connect $register SE [pin_net $flop SE]
  connect $register D [pin_net $flop D]
  connect $register QN $stored_n
  connect $inverter A $stored_n
  connect $inverter Y $stored
  disconnect $flop D
  connect $flop D $stored
  place_near $register [inst_center $flop]
  place_near $inverter [inst_center $register]
  lappend new_flops $register
}

# The shift and the overflow mask of an LMS pair are taken in the cycle that its rounding joins the constants, and
# carried two stages to the shift and saturation registers.
set lms u_adapter.lms/
set copies [lmap bit {0 1 2 3 4} { find_inst "${lms}step_copy\\\[$bit\\\]\$_DFF_P_" }]
set masks {}
for {set bit 13} {$bit <= 26} {incr bit} { lappend masks [find_inst "${lms}overflow_mask\\\[$bit\\\]\$_DFF_P_"] }
set step_clock [new_leaf step_clock $copies]
set low_clock [new_leaf mask_low_clock [lrange $masks 0 6]]
set high_clock [new_leaf mask_high_clock [lrange $masks 7 end]]
foreach bit {0 1 2 3 4} copy $copies {
  stage_before $copy step_7_$bit $step_clock
  stage_before [find_inst ${prefix}step_7_$bit] step_6_$bit $step_clock
}
for {set bit 13} {$bit <= 26} {incr bit} {
  set clock [expr {$bit < 20 ? $low_clock : $high_clock}]
  stage_before [lindex $masks [expr {$bit - 13}]] mask_7_$bit $clock
  stage_before [find_inst ${prefix}mask_7_$bit] mask_6_$bit $clock
}

# done toggle of the observation capture, sent one obs edge late through a register with the same synchronous clear
set observation u_adapter.observation/
set done [find_inst "${observation}done_toggle\$_SDFFE_PP0P_"]
set done_n [pin_net $done QN]

# A net traced back through buffers to its source.
proc buffered_source {net} {
  while {[$net getFirstOutput] ne "NULL" && [string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
    set net [pin_net [[$net getFirstOutput] getInst] A]
  }
  return $net
}

# the clear: the input of the trigger synchronizer's first stage gate that does not come from the trigger toggle
set trigger_stage [find_inst "${observation}trigger_synchronizer.stage\\\[0\\\]\$_SDFF_PP0_"]
set trigger_gate [driver_inst [buffered_source [pin_net $trigger_stage D]] AND2*]
set not_clear ""
foreach pin {A B} {
  set cone [fanin_registers [pin_net $trigger_gate $pin] 3]
  if {[lsearch -glob $cone *trigger_toggle*] < 0} { lappend not_clear [pin_net $trigger_gate $pin] }
}
if {[llength $not_clear] != 1} { error "eco_func: trigger stage gate has [llength $not_clear] clear inputs" }

# where the toggle leaves for the core: the input of the done synchronizer's first-stage gate whose source is the
# inverter on done_toggle's QN, taken back through buffers that drive nothing else
set done_stage [find_inst "u_adapter.done_synchronizer.stage\\\[0\\\]\$_SDFF_PP0_"]
set done_gate [driver_inst [buffered_source [pin_net $done_stage D]] *]
set leaving ""
set done_q ""
foreach iterm [$done_gate getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set sink [list $done_gate [[$iterm getMTerm] getName]]
  set net [$iterm getNet]
  while {[$net getFirstOutput] ne "NULL" && [string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]
         && [llength [$net getITerms]] == 2} {
    set buffer [[$net getFirstOutput] getInst]
    set sink [list $buffer A]
    set net [pin_net $buffer A]
  }
  set source [buffered_source $net]
  set driver [$source getFirstOutput]
  if {$driver eq "NULL" || ![string match INV* [[[$driver getInst] getMaster] getName]]} continue
  if {[buffered_source [pin_net [$driver getInst] A]] ne $done_n} continue
  lappend leaving $sink
  set done_q $source
}
if {[llength $leaving] != 1} { error "eco_func: done synchronizer gate has [llength $leaving] inputs from done_toggle" }
lassign [lindex $leaving 0] leaving_inst leaving_pin

set sent [new_inst SDFHx1_ASAP7_75t_L done_sent]
set sent_gate [new_inst AND2x2_ASAP7_75t_L done_sent_d]
set sent_inverter [new_inst INVx1_ASAP7_75t_L done_sent_q]
set sent_d [new_net done_sent_d]
set sent_n [new_net done_sent_n]
set sent_q [new_net done_sent]
connect $sent_gate A $done_q
connect $sent_gate B [lindex $not_clear 0]
connect $sent_gate Y $sent_d
connect $sent CLK [pin_net $done CLK]
connect $sent SE [pin_net $done SE]
connect $sent D $sent_d
connect $sent QN $sent_n
connect $sent_inverter A $sent_n
connect $sent_inverter Y $sent_q
disconnect $leaving_inst $leaving_pin
connect $leaving_inst $leaving_pin $sent_q
place_near $sent [inst_center $done]
place_near $sent_gate [inst_center $sent]
place_near $sent_inverter [inst_center $sent]
lappend new_flops $sent
puts "eco_func: done toggle leaves through [$sent getName] into [$leaving_inst getName]/$leaving_pin"

# A loaded cell that drives a net, found among the loads of one net together with a second input net, both taken
# back through buffers.
proc gate_of {first second pattern} {
  set found {}
  foreach iterm [$first getITerms] {
    if {![$iterm isInputSignal]} continue
    set gate [$iterm getInst]
    if {![string match $pattern [[$gate getMaster] getName]] || [lsearch $found $gate] >= 0} continue
    foreach other [$gate getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL" && [buffered_source [$other getNet]] eq $second} {
        lappend found $gate
        break
      }
    }
  }
  if {[llength $found] != 1} { error "eco_func: [llength $found] $pattern cells join [$first getName] and [$second getName]" }
  return [lindex $found 0]
}

# every load of a net moved to a new net
proc move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    disconnect $inst $pin
    connect $inst $pin $to
  }
}

# Arming skips a frame sent in bypass. The block start into the adapter's control, the AND of the resampler's stage
# valid and block flags, is gated with the bypass flag of the same stage.
set resampler u_tx_path.chip_resampler/
set valid_n [pin_net [find_inst "${resampler}x_valid\$_SDFF_PP0_"] QN]
set block_start_n [pin_net [find_inst "${resampler}block\\\[3\\\]\$_DFF_P_"] QN]
set bypass_n [pin_net [find_inst "${resampler}x_bypass\$_DFF_P_"] QN]
set block_gate [gate_of $block_start_n $valid_n NOR2*]
set block_start [pin_net $block_gate Y]
foreach iterm [$block_start getITerms] {
  if {[$iterm isInputSignal] && ![string match u_adapter.control/* [[$iterm getInst] getName]]} {
    error "eco_func: the block start also drives [[$iterm getInst] getName]"
  }
}
set armed_gate [new_inst AND2x2_ASAP7_75t_L block_start_sent]
set armed_start [new_net block_start_sent]
move_loads $block_start $armed_start
connect $armed_gate A $block_start
connect $armed_gate B $bypass_n
connect $armed_gate Y $armed_start
place_near $armed_gate [inst_center $block_gate]
puts "eco_func: block start [$block_start getName] gated with [$bypass_n getName] in [$armed_gate getName]"

# CAPTURE_OBS stays refused while a done toggle is outstanding. The register port's not-refused term, shared by the
# capture read enables and the refusal flags, is gated with the CAPTURE_OBS decode and the outstanding toggle, the
# XOR of the trigger and done-seen registers. The decode is the input of the obs read enable's gate that the capture
# read enable's gate does not share.
set registers u_adapter.registers/
set obs_gate [driver_inst [buffered_source [pin_net [find_inst "${registers}obs_read\$_SDFF_PP0_"] D]] AND*]
set capture_gate [driver_inst [buffered_source [pin_net [find_inst "${registers}capture_read_a\$_SDFF_PP0_"] D]] AND*]
set shared {}
set obs_hit ""
foreach iterm [$obs_gate getITerms] {
  if {![$iterm isInputSignal]} continue
  set net [$iterm getNet]
  set common 0
  foreach other [$capture_gate getITerms] {
    if {[$other isInputSignal] && [$other getNet] eq $net} { set common 1 }
  }
  if {$common} { lappend shared $net } else { set obs_hit $net }
}
set not_refused ""
foreach net $shared {
  set cone [fanin_registers $net 6]
  if {[lsearch -glob $cone u_adapter.copy/copy_pending*] >= 0 || [lsearch -glob $cone u_adapter.control/state*] >= 0} {
    lappend not_refused $net
  }
}
if {[llength $not_refused] != 1 || $obs_hit eq ""} { error "eco_func: register port gates do not show one not-refused term and one decode" }
set not_refused [lindex $not_refused 0]
set decode_registers [fanin_registers $obs_hit 4]
if {$decode_registers eq ""} { error "eco_func: the CAPTURE_OBS decode reads no register" }
foreach register $decode_registers {
  if {![string match "${registers}request_address*" $register]} { error "eco_func: the CAPTURE_OBS decode reads $register" }
}
set trigger_n [pin_net [find_inst "u_adapter.control/trigger_toggle\$_SDFFE_PP0P_"] QN]
set done_seen_n [pin_net [find_inst "u_adapter.control/done_seen\$_SDFFE_PP0P_"] QN]
set outstanding [pin_net [gate_of $trigger_n $done_seen_n XOR2*] Y]

set owned_gate [new_inst NAND2x1_ASAP7_75t_L obs_owned_n]
set owned_n [new_net obs_owned_n]
set allowed_gate [new_inst AND2x2_ASAP7_75t_L not_refused]
set allowed [new_net not_refused]
move_loads $not_refused $allowed
connect $owned_gate A $obs_hit
connect $owned_gate B $outstanding
connect $owned_gate Y $owned_n
connect $allowed_gate A $not_refused
connect $allowed_gate B $owned_n
connect $allowed_gate Y $allowed
set refused_driver [[$not_refused getFirstOutput] getInst]
place_near $allowed_gate [inst_center $refused_driver]
place_near $owned_gate [inst_center $allowed_gate]
puts "eco_func: not-refused term [$not_refused getName] gated with decode [$obs_hit getName] and outstanding [$outstanding getName]"

# Each new flop follows the nearest flop of the shortest chain of its own domain, the nearest such chain on a tie,
# so that the chains of a domain stay within one flop of each other as the floorplan check requires. Its scan
# input takes the net at the successor's pin, so that a hold buffer of the hop stays in front of it.
proc chain_place {chains flop domain} {
  lassign [inst_center $flop] x y
  set best ""
  dict for {chain entry} $chains {
    if {[dict get $entry domain] ne $domain} continue
    set flops [dict get $entry flops]
    set closest ""
    set position 0
    foreach name $flops {
      lassign [inst_center [find_inst $name]] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$closest eq "" || $distance < [lindex $closest 0]} { set closest [list $distance $chain $position $name] }
      incr position
    }
    set length [llength $flops]
    if {$best eq "" || $length < [lindex $best 0] || ($length == [lindex $best 0] && [lindex $closest 0] < [lindex $best 1 0])} {
      set best [list $length $closest]
    }
  }
  return [lrange [lindex $best 1] 1 end]
}

set chains [read_chains $start/scan_chains.txt]
foreach flop $new_flops {
  set domain [expr {[string match *done_sent [$flop getName]] ? "obs" : "core"}]
  lassign [chain_place $chains $flop $domain] chain position previous
  lassign [scan_successor $chains $chain $position] successor successor_pin
  set scan_net [pin_net $successor $successor_pin]
  if {[buffered_source $scan_net] ne [pin_net [find_inst $previous] QN]} {
    error "eco_func: $previous does not feed [$successor getName]/$successor_pin"
  }
  disconnect $successor $successor_pin
  connect $successor $successor_pin [pin_net $flop QN]
  connect $flop SI $scan_net
  set flops [dict get $chains $chain flops]
  dict set chains $chain flops [linsert $flops [expr {$position + 1}] [$flop getName]]
  puts "eco_func: [$flop getName] in chain $chain after $previous"
}
set handle [open $build/scan_chains.txt w]
dict for {chain entry} $chains {
  set flops [dict get $entry flops]
  set length [llength $flops]
  puts $handle "chain $chain domain [dict get $entry domain] length $length inversion [expr {$length % 2}]"
  set position 0
  foreach flop $flops {
    puts $handle "$position [expr {$position % 2}] $flop"
    incr position
  }
}
close $handle
puts "eco_func: [llength [new_cells]] cells added by the edit, [llength $new_flops] of them scan flops"

# Repair waits for the extracted wires of the next session: unrouted, the new nets carry no parasitics here.
check_placement -verbose

global_route -end_incremental -congestion_report_file $reports/congestion_eco_func.rpt
route_touched_nets $reports/eco_func_drc.rpt
fill_gaps
global_connect
check_placement -verbose
write_db $build/eco_func.odb
report_edit $reports/eco_func_edit.txt
puts "eco_func: wrote $build/eco_func.odb after [expr {([clock seconds] - $started) / 60.0}] minutes"
