name,figure,value
evm_analyzer,bench_lanes,3
evm_analyzer,bench_peak_from_ns,444573
evm_analyzer,bench_peak_to_ns,457750
evm_analyzer,bench_residual_cycles,1375
evm_analyzer,bench_solve_cycles,1302
evm_analyzer,bench_sums_cycles,1372
evm_analyzer,cell_area_um2,2.48383e+06
evm_analyzer,core_area_um2,5.61843e+06
evm_analyzer,die_area_um2,5.72374e+06
evm_analyzer,excepted_endpoints,11672
evm_analyzer,exceptions,19
evm_analyzer,hold_slack_ns,0.021809
evm_analyzer,max_delays_ns,12
evm_analyzer,period_ns,8.264
evm_analyzer,power_mw,190.533
evm_analyzer,residual_pass_overhead_cycles,9.66667
evm_analyzer,setup_slack_ns,0.04052
evm_analyzer,sums_pass_overhead_cycles,6.66667
evm_analyzer,synth_cells,107036
evm_analyzer,timed_endpoints,80640
evm_analyzer,wire_length_um,7.97198e+06
