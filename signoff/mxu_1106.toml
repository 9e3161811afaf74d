# Datteln-MXU sign-off at 1,105.92 MHz

include = ["signoff/mxu_1106.limits.toml", "signoff/mxu_block.toml"]

design = "design_1106.json"

[vars]
variant = "base_1106"

[[mode]]
name = "func"
sdc = ["constraints/func_1106.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1106.sdc"]

# The gating bench of the frozen design, which reads ID revision 0
[[extra_bench]]
top = "mxu_gating_tb"
files = ["tb/models/fakeregfile_128x64.sv", "tests/gating/mxu_gate_probe.sv", "tests/gating/mxu_gating_tb.sv"]
plusargs = ["+test=gating"]
