name,figure,value
fdic_part,bench_block_cycles,1920
fdic_part,bench_block_latency,2246
fdic_part,cell_area_um2,319815
fdic_part,core_area_um2,1.26401e+06
fdic_part,die_area_um2,1.31784e+06
fdic_part,excepted_endpoints,0
fdic_part,exceptions,4
fdic_part,hold_slack_ns,0.07211
fdic_part,period_ns,8.68
fdic_part,power_mw,12.334
fdic_part,setup_slack_ns,1.05988
fdic_part,synth_cells,19707
fdic_part,timed_endpoints,7732
fdic_part,wire_length_um,1.04068e+06
