name,figure,value
mxu,bench_accumulate_cycles,4
mxu,bench_bank_read_cycles,6
mxu,bench_gram_cycles,4096
mxu,cell_area_um2,10263
mxu,core_area_um2,27501.1
mxu,die_area_um2,28983.6
mxu,excepted_endpoints,0
mxu,exceptions,1
mxu,hold_slack_ns,0.010153
mxu,period_ns,1.01725
mxu,power_mw,96.4376
mxu,setup_slack_ns,0.017928
mxu,synth_cells,69837
mxu,timed_endpoints,49691
mxu,wire_length_um,462811
mxu_1106,bench_accumulate_cycles,4
mxu_1106,bench_bank_read_cycles,6
mxu_1106,bench_gram_cycles,4096
mxu_1106,cell_area_um2,10497
mxu_1106,core_area_um2,27501.1
mxu_1106,die_area_um2,28983.6
mxu_1106,excepted_endpoints,0
mxu_1106,exceptions,1
mxu_1106,hold_slack_ns,0.010946
mxu_1106,period_ns,0.904225
mxu_1106,power_mw,102.371
mxu_1106,setup_slack_ns,0.009841
mxu_1106,synth_cells,69837
mxu_1106,timed_endpoints,49691
mxu_1106,wire_length_um,464995
