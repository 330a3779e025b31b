name,figure,value
fdic,bench_block_cycles,1920
fdic,bench_block_latency,2246
fdic,cell_area_um2,382071
fdic,core_area_um2,7.17321e+06
fdic,die_area_um2,7.688e+06
fdic,excepted_endpoints,772
fdic,exceptions,17
fdic,hold_slack_ns,0.081357
fdic,max_delays_ns,11.68
fdic,period_ns,8.68
fdic,power_mw,52.7078
fdic,setup_slack_ns,0.385046
fdic,synth_cells,13403
fdic,timed_endpoints,15655
fdic,wire_length_um,1.79533e+06
fdic_part,bench_block_cycles,1920
fdic_part,bench_block_latency,2246
fdic_part,cell_area_um2,325032
fdic_part,core_area_um2,1.26401e+06
fdic_part,die_area_um2,1.31784e+06
fdic_part,excepted_endpoints,0
fdic_part,exceptions,4
fdic_part,hold_slack_ns,0.064882
fdic_part,period_ns,8.68
fdic_part,power_mw,10.4128
fdic_part,setup_slack_ns,0.888035
fdic_part,synth_cells,19707
fdic_part,timed_endpoints,7780
fdic_part,wire_length_um,1.0394e+06
