name,figure,value
fdic,bench_block_cycles,1920
fdic,bench_block_latency,2246
fdic,cell_area_um2,375129
fdic,core_area_um2,7.17321e+06
fdic,die_area_um2,7.688e+06
fdic,excepted_endpoints,242
fdic,exceptions,16
fdic,hold_slack_ns,0.061974
fdic,max_delays_ns,8.68
fdic,period_ns,8.68
fdic,power_mw,53.1737
fdic,setup_slack_ns,0.88191
fdic,synth_cells,13275
fdic,timed_endpoints,15255
fdic,wire_length_um,1.81385e+06
fdic_eco2,bench_block_cycles,1920
fdic_eco2,bench_block_latency,2246
fdic_eco2,cell_area_um2,375129
fdic_eco2,core_area_um2,7.17321e+06
fdic_eco2,die_area_um2,7.688e+06
fdic_eco2,excepted_endpoints,242
fdic_eco2,exceptions,16
fdic_eco2,hold_slack_ns,0.062359
fdic_eco2,max_delays_ns,8.68
fdic_eco2,period_ns,8.68
fdic_eco2,power_mw,53.181
fdic_eco2,setup_slack_ns,0.76143
fdic_eco2,synth_cells,13279
fdic_eco2,timed_endpoints,15267
fdic_eco2,wire_length_um,1.82858e+06
fdic_part,bench_block_cycles,1920
fdic_part,bench_block_latency,2246
fdic_part,cell_area_um2,324983
fdic_part,core_area_um2,1.26401e+06
fdic_part,die_area_um2,1.31784e+06
fdic_part,excepted_endpoints,0
fdic_part,exceptions,4
fdic_part,hold_slack_ns,0.068936
fdic_part,period_ns,8.68
fdic_part,power_mw,10.4086
fdic_part,setup_slack_ns,0.901531
fdic_part,synth_cells,19707
fdic_part,timed_endpoints,7780
fdic_part,wire_length_um,1.04079e+06
