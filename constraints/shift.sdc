set sdc_mode shift
source constraints/holtite_dpd.sdc

# every port is timed on the scan clock while shifting
set scan_arrival [at_mean_arrival scan]
set shift_inputs {}
foreach port [all_inputs] {
  if {[get_property $port name] ni {core_clk obs_clk enc_clk cfg_clk scan_clk scan_mode}} { lappend shift_inputs $port }
}
set_input_delay {*}$scan_arrival -max 4000 $shift_inputs
set_input_delay {*}$scan_arrival -min 0 $shift_inputs
set_output_delay {*}$scan_arrival -max 4000 [all_outputs]
set_output_delay {*}$scan_arrival -min 0 [all_outputs]
