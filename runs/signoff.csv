name,figure,value
cimbalom_mud,bench_block_excess_cycles,23
cimbalom_mud,bench_carrier_cycles,28907
cimbalom_mud,bench_idle_begin_ns,27382
cimbalom_mud,bench_idle_end_ns,32468
cimbalom_mud,bench_load_begin_ns,2547
cimbalom_mud,bench_load_end_ns,23346
cimbalom_mud,cell_area_um2,22606
cimbalom_mud,core_area_um2,82196.7
cimbalom_mud,die_area_um2,84703
cimbalom_mud,excepted_endpoints,1174
cimbalom_mud,exceptions,10
cimbalom_mud,hold_slack_ns,0.002057
cimbalom_mud,max_delays_ns,0.941
cimbalom_mud,period_ns,0.941
cimbalom_mud,power_mw,172.457
cimbalom_mud,setup_slack_ns,0.001822
cimbalom_mud,synth_cells,159465
cimbalom_mud,timed_endpoints,83514
cimbalom_mud,wire_length_um,1.3165e+06
