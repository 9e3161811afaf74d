name,figure,value
mxu,bench_accumulate_cycles,4
mxu,bench_bank_read_cycles,6
mxu,bench_gram_cycles,4096
mxu,cell_area_um2,10321.1
mxu,core_area_um2,27501.1
mxu,die_area_um2,28983.6
mxu,excepted_endpoints,0
mxu,exceptions,1
mxu,hold_slack_ns,0.011004
mxu,period_ns,1.01725
mxu,power_mw,101.723
mxu,setup_slack_ns,0.016603
mxu,synth_cells,68207
mxu,timed_endpoints,48604
mxu,wire_length_um,471713
