name,figure,value
mxu,bench_accumulate_cycles,4
mxu,bench_bank_read_cycles,6
mxu,bench_gram_cycles,4096
mxu,cell_area_um2,10319.2
mxu,core_area_um2,27501.1
mxu,die_area_um2,28983.6
mxu,excepted_endpoints,0
mxu,exceptions,1
mxu,hold_slack_ns,0.008723
mxu,period_ns,1.01725
mxu,power_mw,101.717
mxu,setup_slack_ns,0.001045
mxu,synth_cells,68207
mxu,timed_endpoints,48604
mxu,wire_length_um,471585
