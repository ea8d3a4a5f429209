source flow/setup.tcl
set build $::env(BUILD)

read_db $build/floorplan.odb
read_timing
read_sdc constraints/func.sdc
foreach cell $dont_use_cells { set_dont_use [get_lib_cells $cell] }
set_flow_rc

# ports get buffers next to their pins, then the netlist's own buffers go
buffer_ports -inputs -outputs
remove_buffers

# timing-driven global placement at the target period
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

# scan chains by location, ahead of repair so that their long nets are buffered with the rest
source flow/scan_stitch.tcl
estimate_parasitics -placement

# resizing: slew, capacitance and fanout first, then setup
repair_design
repair_timing -setup -setup_margin 0

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $build/place.odb
source flow/report.tcl
