kind = "block"
kit = "asap7"
cells = 106000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0
mode = "func"
corner = "TT"
workload = "test=workload"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.904225
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_pct = [0.0, 50.14]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["opa_*", "opb_*"]
modes = ["func"]
input_pct = [0.0, 45.22]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_pct = [0.0, 45.22]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["reg_*", "rst_n"]
modes = ["func"]
input_pct = [0.0, 39.33]
output_pct = [0.0, 39.33]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 45.22]
output_pct = [0.0, 45.22]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_gram_cycles"
max = 4096

[[goal]]
figure = "bench_bank_read_cycles"
max = 7

[[goal]]
figure = "bench_accumulate_cycles"
max = 7

[[goal]]
figure = "die_area_um2"
min = 28983.5
max = 28983.7

[[goal]]
figure = "power_mw"
max = 108.6
