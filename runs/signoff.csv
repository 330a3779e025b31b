name,figure,value
fdic,bench_block_cycles,1920
fdic,bench_block_latency,2246
fdic,cell_area_um2,364005
fdic,core_area_um2,7.17321e+06
fdic,die_area_um2,7.688e+06
fdic,excepted_endpoints,226
fdic,exceptions,16
fdic,hold_slack_ns,0.083232
fdic,max_delays_ns,8.68
fdic,period_ns,8.68
fdic,power_mw,51.9013
fdic,setup_slack_ns,1.04347
fdic,synth_cells,13187
fdic,timed_endpoints,15131
fdic,wire_length_um,1.77211e+06
fdic_eco1,bench_block_cycles,1920
fdic_eco1,bench_block_latency,2246
fdic_eco1,cell_area_um2,365104
fdic_eco1,core_area_um2,7.17321e+06
fdic_eco1,die_area_um2,7.688e+06
fdic_eco1,excepted_endpoints,242
fdic_eco1,exceptions,16
fdic_eco1,hold_slack_ns,0.083232
fdic_eco1,max_delays_ns,8.68
fdic_eco1,period_ns,8.68
fdic_eco1,power_mw,51.9267
fdic_eco1,setup_slack_ns,1.04347
fdic_eco1,synth_cells,13257
fdic_eco1,timed_endpoints,15183
fdic_eco1,wire_length_um,1.77966e+06
fdic_part,bench_block_cycles,1920
fdic_part,bench_block_latency,2246
fdic_part,cell_area_um2,321428
fdic_part,core_area_um2,1.26401e+06
fdic_part,die_area_um2,1.31784e+06
fdic_part,excepted_endpoints,0
fdic_part,exceptions,4
fdic_part,hold_slack_ns,0.072169
fdic_part,period_ns,8.68
fdic_part,power_mw,10.2532
fdic_part,setup_slack_ns,1.08713
fdic_part,synth_cells,19707
fdic_part,timed_endpoints,7732
fdic_part,wire_length_um,1.04216e+06
