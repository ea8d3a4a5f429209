source flow/setup.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/eco.odb

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

read_timing
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_flow_rc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set stage final
source flow/report.tcl
