source flow/setup.tcl
source flow/skew.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/place.odb
read_timing
read_sdc constraints/func.sdc
foreach cell $dont_use_cells { set_dont_use [get_lib_cells $cell] }
set_flow_rc

# macro clock pins come off before the tree and are hung on it afterwards at their scheduled depth
set schedule [read_skew_schedule]
set macro_pins {}
foreach row $schedule {
  foreach iterm [schedule_iterms $row] {
    if {![[$iterm getInst] isBlock]} continue
    dict set macro_pins [iterm_name $iterm] [list $iterm [[$iterm getNet] getName] $row]
    $iterm disconnect
  }
}
puts "cts: [dict size $macro_pins] macro clock pins taken off the tree"

# Clock muxes and gates are SLVT from here on, and the gates four times stronger, since each gate drives the
# root of a subtree of up to 1,100 registers and every picosecond before it counts into the insertion delay.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_clock_mux\.u_mux$} [$inst getName]]} {
    $inst swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
  } elseif {[string match ICGx1_ASAP7_75t_* $master]} {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
  }
}

# A strong buffer right inside each functional clock pin drives the long wire to its mux, which the placer
# has put near the middle of its registers; the port's own driver then sees only a few microns of wire.
foreach port {core_clk obs_clk enc_clk cfg_clk} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -net $port -buffer_cell BUFx16f_ASAP7_75t_SL -location [list $x $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port
}
detailed_placement

# Each clock gate moves beside the mux that drives it, so its subtree starts at the middle of the domain and
# the gates need no tree of their own ahead of them.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![regexp {_clock_mux\.u_mux$} [[$driver getInst] getName]]} continue
  lassign [[$driver getInst] getLocation] mux_x mux_y
  $inst setLocation $mux_x [expr {$mux_y + 1080}]
}
detailed_placement

# tree from SLVT buffers, clock wires estimated on M5 where the trunks run
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set_routing_layers -clock M4-M7
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# trunks: the nets of the first two levels below each root get double spacing; double width would leave
# non-rectangular joins at default-width vias, which the M4 to M6 rules forbid
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set master [[$driver getInst] getName]
  if {[string match clkbuf_0_* $master] || [string match clkbuf_1_* $master]} { lappend trunk_nets [$net getName] }
}
foreach name $trunk_nets { assign_ndr -ndr clock_trunk -net $name }
puts "cts: [llength $trunk_nets] trunk nets with the double rule"

# macro pins stay off until the schedule stage hangs them; their old nets are kept as properties
foreach {name value} $macro_pins {
  lassign $value iterm old_net row
  odb::dbStringProperty_create [$iterm getInst] "clock_net_[[$iterm getMTerm] getName]" $old_net
}
write_db $build/cts_tree.odb

