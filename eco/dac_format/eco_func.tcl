source flow/setup.tcl
source eco/dac_format/eco_common.tcl
set release $::env(RELEASE_BUILD)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set started [clock seconds]

read_db $release/final.odb
read_timing
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach cell $dont_use_cells { set_dont_use [get_lib_cells $cell] }
set_flow_rc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

# the release's own extraction, one process corner read into each timing corner
foreach corner [flow_corners] { read_spef -corner $corner $release/final.spef }
puts "eco_func: func setup at SS before [worst_slack_at max SS] ps"
foreach corner [flow_corners] { puts "eco_func: func hold at $corner before [worst_slack_at min $corner] ps" }

record_start_state
index_fillers

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental

# CTRL bits in the release: D = OA211(Q, write enable, NAND2(data QN, write enable), not reset), Q from an inverter on QN
set pilots [find_inst {u_adapter.registers/cfg_pilots$_SDFFE_PP0P_}]
set pilots_next [driver_inst [pin_net $pilots D] OA211*]
set write_ctrl [pin_net $pilots_next A2]
set not_reset [pin_net $pilots_next C]
set data_bit [find_inst {u_adapter.registers/request_data\[5\]$_DFFE_PP_}]

# the CTRL address decode: the inputs of the write enable's AND other than request and write flag
set write_gate [driver_inst $write_ctrl AND4*]
set decode {}
foreach pin {A B C D} {
  set net [pin_net $write_gate $pin]
  set cone [fanin_registers $net 2]
  if {[lsearch -glob $cone {u_adapter.registers/request$*}] >= 0} continue
  lappend decode $net
}
if {[llength $decode] != 3} { error "eco_func: expected three CTRL decode nets, found [llength $decode]" }

# DAC_FORMAT register, a scan flop on the leaf net and scan enable of the other CTRL bits
set format [new_inst SDFHx1_ASAP7_75t_L format]
set format_n [new_net format_n]
set format_q [new_net format]
set load_n [new_net load_n]
set next [new_net next]
connect $format CLK [pin_net $pilots CLK]
connect $format SE [pin_net $pilots SE]
connect $format QN $format_n
connect $format D $next
set inverter [new_inst INVx1_ASAP7_75t_L format_q]
connect $inverter A $format_n
connect $inverter Y $format_q
set nand [new_inst NAND2x1_ASAP7_75t_L load_n]
connect $nand A [pin_net $data_bit QN]
connect $nand B $write_ctrl
connect $nand Y $load_n
set oa [new_inst OA211x2_ASAP7_75t_L next]
connect $oa A1 $format_q
connect $oa A2 $write_ctrl
connect $oa B $load_n
connect $oa C $not_reset
connect $oa Y $next
place_near $format [inst_center $pilots]
place_near $inverter [inst_center $format]
place_near $nand [inst_center $format]
place_near $oa [inst_center $format]

# read-back: bit 5 of the read value gains CTRL.DAC_FORMAT under the CTRL decode; the OR of the other sources feeds
# the AND-OR in front of bus_rdata[5]
set rdata [find_inst {u_adapter.registers/bus_rdata\[5\]$_SDFFCE_PP0P_}]
set rdata_gate [driver_inst [pin_net $rdata D] AO22*]
set value_pin ""
foreach pin {A1 A2 B1 B2} {
  set driver [[pin_net $rdata_gate $pin] getFirstOutput]
  if {$driver ne "NULL" && [string match OR* [[[$driver getInst] getMaster] getName]]} { lappend value_pin $pin }
}
if {[llength $value_pin] != 1} { error "eco_func: bus_rdata\[5\] has no single OR input, found '$value_pin'" }
set value [pin_net $rdata_gate $value_pin]
set read [new_inst AND4x1_ASAP7_75t_L read]
set read_term [new_net read]
foreach pin {A B C} net $decode { connect $read $pin $net }
connect $read D $format_q
connect $read Y $read_term
set read_or [new_inst OR2x2_ASAP7_75t_L read_or]
set read_value [new_net read_value]
connect $read_or A $value
connect $read_or B $read_term
connect $read_or Y $read_value
disconnect $rdata_gate $value_pin
connect $rdata_gate $value_pin $read_value
place_near $read [inst_center $rdata_gate]
place_near $read_or [inst_center $rdata_gate]

# each lane: bit 9 of both DAC registers through an XNOR with the inverted format, and the clock gate held open while
# dac_i[9] differs from the format
foreach lane {0 1 2 3} {
  set path [string map [list @ $lane] {u_tx_path.lanes\[@\].predistorter/}]
  set gate [find_inst "${path}clock_gate.u_icg"]

  # the enable's source: the gate's ENA traced back through the wire buffers
  set enable [pin_net $gate ENA]
  while {[string match BUF* [[[[$enable getFirstOutput] getInst] getMaster] getName]]} {
    set enable [pin_net [[$enable getFirstOutput] getInst] A]
  }
  set enable_driver [[$enable getFirstOutput] getInst]

  foreach part {i q} {
    set flop [find_inst "${path}dac_${part}\\\[9\\\]\$_SDFF_PP0_"]
    set gate_9 [new_inst XNOR2x1_ASAP7_75t_L lane${lane}_${part}9]
    set d_9 [new_net lane${lane}_${part}9]
    connect $gate_9 A [pin_net $flop D]
    connect $gate_9 B $format_n
    connect $gate_9 Y $d_9
    disconnect $flop D
    connect $flop D $d_9
    place_near $gate_9 [inst_center $flop]
    if {$part eq "i"} { set flop_i $flop }
  }

  set differs [new_inst XOR2x1_ASAP7_75t_L lane${lane}_differs]
  set differs_net [new_net lane${lane}_differs]
  connect $differs A [pin_net $flop_i QN]
  connect $differs B $format_n
  connect $differs Y $differs_net
  place_near $differs [inst_center $flop_i]

  # The new term joins the valid[10] input of the enable's OR, since the reset input already carries the block's
  # tightest functional path.
  set valid_pin ""
  foreach iterm [$enable_driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set cone [fanin_registers [$iterm getNet] 2]
    if {[llength $cone] == 1 && [string first "${path}valid\\\[10\\\]" [lindex $cone 0]] == 0} {
      lappend valid_pin [[$iterm getMTerm] getName]
    }
  }
  if {[llength $valid_pin] != 1} { error "eco_func: lane $lane enable has no single valid\[10\] input, found '$valid_pin'" }
  set or [new_inst OR2x2_ASAP7_75t_L lane${lane}_enable]
  set enable_net [new_net lane${lane}_enable]
  connect $or A [pin_net $enable_driver $valid_pin]
  connect $or B $differs_net
  connect $or Y $enable_net
  disconnect $enable_driver $valid_pin
  connect $enable_driver $valid_pin $enable_net
  place_near $or [inst_center $enable_driver]
}

# into the scan chain of the nearest core flop, after it
set chains [read_chains $release/scan_chains.txt]
set nearest [nearest_chain_flop $chains $format core]
lassign $nearest chain position previous
set previous_inst [find_inst $previous]
set successor_pin [scan_successor $chains $chain $position]
set scan_net [pin_net $previous_inst QN]
if {$successor_pin ne ""} {
  lassign $successor_pin inst pin
  if {[pin_net $inst $pin] ne $scan_net} { error "eco_func: $previous does not feed [$inst getName]/$pin" }
  disconnect $inst $pin
  connect $inst $pin $format_n
}
connect $format SI $scan_net
write_chains $chains $chain $position [$format getName] $build/scan_chains.txt
puts "eco_func: [$format getName] in chain $chain after $previous"
puts "eco_func: [llength [new_cells]] cells added by the edit"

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
