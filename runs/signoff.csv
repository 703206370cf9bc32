name,figure,value
bank,bench_drain_flits_per_kcycle,1000
bank,bench_random_elements_per_kcycle,4000
bank,bench_spread_elements_per_kcycle,4000
bank,bench_write_to_flit_cycles,9
bank,cell_area_um2,3468.09
bank,core_area_um2,5881.46
bank,die_area_um2,6218.31
bank,excepted_endpoints,272
bank,exceptions,6
bank,hold_slack_ns,0.01029
bank,max_delays_ns,0.8888
bank,period_ns,0.8888
bank,power_mw,26.8251
bank,setup_slack_ns,0.020451
bank,synth_cells,19922
bank,timed_endpoints,18084
bank,wire_length_um,148773
packer,bench_drain_flits_per_kcycle,1000
packer,bench_random_elements_per_kcycle,4000
packer,bench_spread_elements_per_kcycle,4000
packer,bench_write_to_flit_cycles,9
packer,cell_area_um2,3488.89
packer,core_area_um2,88249.8
packer,die_area_um2,89616.8
packer,excepted_endpoints,1036
packer,exceptions,8
packer,hold_slack_ns,0.010651
packer,max_delays_ns,0.8888
packer,period_ns,0.8888
packer,power_mw,233.074
packer,setup_slack_ns,0.012281
packer,synth_cells,15786
packer,timed_endpoints,22916
packer,wire_length_um,443684
packer_eco,bench_drain_flits_per_kcycle,1000
packer_eco,bench_random_elements_per_kcycle,4000
packer_eco,bench_spread_elements_per_kcycle,4000
packer_eco,bench_write_to_flit_cycles,9
packer_eco,cell_area_um2,3488.89
packer_eco,core_area_um2,88249.8
packer_eco,die_area_um2,89616.8
packer_eco,excepted_endpoints,1040
packer_eco,exceptions,8
packer_eco,hold_slack_ns,0.010651
packer_eco,max_delays_ns,0.8888
packer_eco,period_ns,0.8888
packer_eco,power_mw,233.08
packer_eco,setup_slack_ns,0.012281
packer_eco,synth_cells,15775
packer_eco,timed_endpoints,22922
packer_eco,wire_length_um,444031
