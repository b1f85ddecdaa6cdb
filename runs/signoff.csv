name,figure,value
bonito_hcf,bench_chain_cycles,3
bonito_hcf,bench_cycles,5260
bonito_hcf,bench_event_cycles,5260
bonito_hcf,cell_area_um2,2.43187e+06
bonito_hcf,core_area_um2,5.41391e+06
bonito_hcf,die_area_um2,5.51401e+06
bonito_hcf,excepted_endpoints,10
bonito_hcf,exceptions,6
bonito_hcf,hold_slack_ns,0.014548
bonito_hcf,max_delays_ns,7.14
bonito_hcf,period_ns,7.14
bonito_hcf,power_mw,164.314
bonito_hcf,setup_slack_ns,0.131025
bonito_hcf,synth_cells,102377
bonito_hcf,timed_endpoints,76247
bonito_hcf,wire_length_um,7.76271e+06
bonito_pair,cell_area_um2,14994.2
bonito_pair,core_area_um2,1.1547e+07
bonito_pair,die_area_um2,1.15897e+07
bonito_pair,excepted_endpoints,16
bonito_pair,exceptions,6
bonito_pair,hold_slack_ns,0.107405
bonito_pair,max_delays_ns,7.14
bonito_pair,period_ns,7.14
bonito_pair,power_mw,414.023
bonito_pair,setup_slack_ns,0.047534
bonito_pair,synth_cells,0
bonito_pair,timed_endpoints,1644
bonito_pair,wire_length_um,62005.1
