name,figure,value
fdic,bench_block_cycles,1920
fdic,bench_block_latency,2246
fdic,cell_area_um2,385166
fdic,core_area_um2,7.17321e+06
fdic,die_area_um2,7.688e+06
fdic,excepted_endpoints,772
fdic,exceptions,17
fdic,hold_slack_ns,0.100222
fdic,max_delays_ns,11.68
fdic,period_ns,8.68
fdic,power_mw,52.7611
fdic,setup_slack_ns,0.561553
fdic,synth_cells,13474
fdic,timed_endpoints,15625
fdic,wire_length_um,1.86971e+06
fdic_122m,bench_block_cycles,1920
fdic_122m,bench_block_latency,2246
fdic_122m,cell_area_um2,385166
fdic_122m,core_area_um2,7.17321e+06
fdic_122m,die_area_um2,7.688e+06
fdic_122m,excepted_endpoints,772
fdic_122m,exceptions,17
fdic_122m,hold_slack_ns,0.100222
fdic_122m,max_delays_ns,10.867
fdic_122m,period_ns,8.138
fdic_122m,power_mw,56.2439
fdic_122m,setup_slack_ns,0.290553
fdic_122m,synth_cells,13474
fdic_122m,timed_endpoints,15625
fdic_122m,wire_length_um,1.86971e+06
fdic_part,bench_block_cycles,1920
fdic_part,bench_block_latency,2246
fdic_part,cell_area_um2,327020
fdic_part,core_area_um2,1.26401e+06
fdic_part,die_area_um2,1.31784e+06
fdic_part,excepted_endpoints,0
fdic_part,exceptions,4
fdic_part,hold_slack_ns,0.052731
fdic_part,period_ns,8.68
fdic_part,power_mw,10.3789
fdic_part,setup_slack_ns,0.414142
fdic_part,synth_cells,19903
fdic_part,timed_endpoints,7780
fdic_part,wire_length_um,1.01651e+06
fdic_part_122m,bench_block_cycles,1920
fdic_part_122m,bench_block_latency,2246
fdic_part_122m,cell_area_um2,327020
fdic_part_122m,core_area_um2,1.26401e+06
fdic_part_122m,die_area_um2,1.31784e+06
fdic_part_122m,excepted_endpoints,0
fdic_part_122m,exceptions,4
fdic_part_122m,hold_slack_ns,0.052731
fdic_part_122m,period_ns,8.138
fdic_part_122m,power_mw,11.0646
fdic_part_122m,setup_slack_ns,0.366238
fdic_part_122m,synth_cells,19903
fdic_part_122m,timed_endpoints,7780
fdic_part_122m,wire_length_um,1.01651e+06
