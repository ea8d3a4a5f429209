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

# figures on the extracted wires, one process corner read into each timing corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner [flow_corners] { read_spef -corner $corner $build/final.spef }
set stage final
source flow/report.tcl
