source flow/setup.tcl
set build $::env(BUILD)

read_db $build/floorplan.odb
read_timing
read_sdc constraints/func.sdc
foreach cell $dont_use_cells { set_dont_use [get_lib_cells $cell] }
set_flow_rc

# synthesis leaves one tie cell of each kind for the whole block, so each tied pin gets its own, beside it
foreach tie_pin {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  set library [get_name [get_property [lindex [get_lib_cells */[file dirname $tie_pin]] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$tie_pin
}

# the netlist's own buffers go, then ports get buffers next to their pins; in the other order, the loads of a
# removed buffer land on the port's net
remove_buffers
buffer_ports -inputs -outputs

# The notch's placement blockage goes for global placement and comes back after it. The placer charges every
# blockage to every region, so the notch alone leaves each lane region a negative free area (GPL-0302, then
# GPL-0305). The notch has no rows, which keeps cells out of it without the blockage.
set notch_blockages {}
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSystemReserved]} continue
  set box [$blockage getBBox]
  lappend notch_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $blockage setIsSystemReserved 0
  odb::dbBlockage_destroy $blockage
}

# timing-driven global placement at the target period
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

foreach box $notch_blockages { [odb::dbBlockage_create [ord::get_db_block] {*}$box] setIsSystemReserved 1 }

# scan chains by location, ahead of repair so that their long nets are buffered with the rest
source flow/scan_stitch.tcl

# buffer_ports leaves inputs under case analysis (scan_en, scan_mode, the chains' ends), resets and outputs that
# also feed logic bare, so each of those gets a buffer of its own at the pin, once the chains are stitched
proc is_buffer {iterm} {
  return [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [string match *_clk $port]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
  }
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $loads] == 0} { error "input $port reaches nothing" }
    if {[llength $loads] == 1 && [is_buffer [lindex $loads 0]]} continue
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_R -location $location -buffer_name ${port}_port_buffer
    puts "place: port buffer on input $port ([llength $loads] loads)"
    continue
  }
  if {[llength $loads]} {
    set pins {}
    foreach iterm $loads { lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${port}_feedback_buffer
    puts "place: logic on output $port moved behind a buffer"
  }
  if {$driver ne "" && ![is_buffer $driver]} {
    insert_buffer -net [$net getName] -load_pins [get_ports $port] -buffer_cell BUFx4_ASAP7_75t_R -location $location \
      -buffer_name ${port}_port_buffer
    puts "place: port buffer on output $port"
  }
}
estimate_parasitics -placement

# resizing: slew, capacitance and fanout first, then setup
repair_design
repair_timing -setup -setup_margin 0

# The groups go ahead of legalization, and the boxes stay as a record. The detailed placer keeps every
# non-member out of a region whatever its type, and it falls back to brick placement of a whole group when one
# member finds no site. Without the groups each cell moves only a short way from where global placement put it.
foreach group [[ord::get_db_block] getGroups] { odb::dbGroup_destroy $group }

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $build/place.odb
source flow/report.tcl
