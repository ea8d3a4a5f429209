name,figure,value
holtite_dpd,bench_chip_to_dac_cycles,12
holtite_dpd,bench_dac_samples_per_kcycle,4000
holtite_dpd,cell_area_um2,9505.99
holtite_dpd,core_area_um2,25436.9
holtite_dpd,die_area_um2,26873.9
holtite_dpd,excepted_endpoints,488
holtite_dpd,exceptions,8
holtite_dpd,hold_slack_ns,0.004775
holtite_dpd,max_delays_ns,14.947
holtite_dpd,period_ns,0.947
holtite_dpd,power_mw,76.2343
holtite_dpd,setup_slack_ns,0.019197
holtite_dpd,synth_cells,54736
holtite_dpd,timed_endpoints,45420
holtite_dpd,wire_length_um,357087
holtite_dpd_adapter_fix,bench_chip_to_dac_cycles,12
holtite_dpd_adapter_fix,bench_dac_samples_per_kcycle,4000
holtite_dpd_adapter_fix,cell_area_um2,9526.56
holtite_dpd_adapter_fix,core_area_um2,25436.9
holtite_dpd_adapter_fix,die_area_um2,26873.9
holtite_dpd_adapter_fix,excepted_endpoints,488
holtite_dpd_adapter_fix,exceptions,8
holtite_dpd_adapter_fix,hold_slack_ns,0.001361
holtite_dpd_adapter_fix,max_delays_ns,14.947
holtite_dpd_adapter_fix,period_ns,0.947
holtite_dpd_adapter_fix,power_mw,76.2419
holtite_dpd_adapter_fix,setup_slack_ns,0.097908
holtite_dpd_adapter_fix,synth_cells,54941
holtite_dpd_adapter_fix,timed_endpoints,45620
holtite_dpd_adapter_fix,wire_length_um,358998
holtite_dpd_adapter_fix_fast_grade,bench_chip_to_dac_cycles,12
holtite_dpd_adapter_fix_fast_grade,bench_dac_samples_per_kcycle,4000
holtite_dpd_adapter_fix_fast_grade,cell_area_um2,9526.56
holtite_dpd_adapter_fix_fast_grade,core_area_um2,25436.9
holtite_dpd_adapter_fix_fast_grade,die_area_um2,26873.9
holtite_dpd_adapter_fix_fast_grade,excepted_endpoints,488
holtite_dpd_adapter_fix_fast_grade,exceptions,8
holtite_dpd_adapter_fix_fast_grade,hold_slack_ns,0.001361
holtite_dpd_adapter_fix_fast_grade,max_delays_ns,14.86
holtite_dpd_adapter_fix_fast_grade,period_ns,0.86
holtite_dpd_adapter_fix_fast_grade,power_mw,83.344
holtite_dpd_adapter_fix_fast_grade,setup_slack_ns,0.010908
holtite_dpd_adapter_fix_fast_grade,synth_cells,54941
holtite_dpd_adapter_fix_fast_grade,timed_endpoints,45620
holtite_dpd_adapter_fix_fast_grade,wire_length_um,358998
holtite_dpd_dac_format,bench_chip_to_dac_cycles,12
holtite_dpd_dac_format,bench_dac_samples_per_kcycle,4000
holtite_dpd_dac_format,cell_area_um2,9509.54
holtite_dpd_dac_format,core_area_um2,25436.9
holtite_dpd_dac_format,die_area_um2,26873.9
holtite_dpd_dac_format,excepted_endpoints,488
holtite_dpd_dac_format,exceptions,8
holtite_dpd_dac_format,hold_slack_ns,0.004775
holtite_dpd_dac_format,max_delays_ns,14.947
holtite_dpd_dac_format,period_ns,0.947
holtite_dpd_dac_format,power_mw,76.2378
holtite_dpd_dac_format,setup_slack_ns,0.019198
holtite_dpd_dac_format,synth_cells,54991
holtite_dpd_dac_format,timed_endpoints,45425
holtite_dpd_dac_format,wire_length_um,357652
holtite_dpd_fast_grade,bench_chip_to_dac_cycles,12
holtite_dpd_fast_grade,bench_dac_samples_per_kcycle,4000
holtite_dpd_fast_grade,cell_area_um2,9509.54
holtite_dpd_fast_grade,core_area_um2,25436.9
holtite_dpd_fast_grade,die_area_um2,26873.9
holtite_dpd_fast_grade,excepted_endpoints,488
holtite_dpd_fast_grade,exceptions,8
holtite_dpd_fast_grade,hold_slack_ns,0.004775
holtite_dpd_fast_grade,max_delays_ns,14.86
holtite_dpd_fast_grade,period_ns,0.86
holtite_dpd_fast_grade,power_mw,83.3408
holtite_dpd_fast_grade,setup_slack_ns,0.010646
holtite_dpd_fast_grade,synth_cells,54991
holtite_dpd_fast_grade,timed_endpoints,45425
holtite_dpd_fast_grade,wire_length_um,357652
