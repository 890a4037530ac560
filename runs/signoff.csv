name,figure,value
cimbalom_mud,bench_carrier_cycles,28911
cimbalom_mud,bench_idle_begin_ns,27382
cimbalom_mud,bench_idle_end_ns,32468
cimbalom_mud,bench_load_begin_ns,2543
cimbalom_mud,bench_load_end_ns,23346
cimbalom_mud,synth_cells,157600
