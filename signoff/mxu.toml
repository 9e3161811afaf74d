# Datteln-MXU sign-off at 983.04 MHz

include = ["signoff/mxu.limits.toml", "signoff/mxu_block.toml"]

design = "design.json"

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The gating bench of the frozen design, which reads ID revision 0
[[extra_bench]]
top = "mxu_gating_tb"
files = ["tb/models/fakeregfile_128x64.sv", "tests/gating/mxu_gate_probe.sv", "tests/gating/mxu_gating_tb.sv"]
plusargs = ["+test=gating"]
