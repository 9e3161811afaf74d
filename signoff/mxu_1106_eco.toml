# Datteln-MXU sign-off of the FAULT register change at 1,105.92 MHz

include = ["signoff/mxu_1106.limits.toml", "signoff/mxu_block.toml"]

# The patched copy that make eco-source writes
design = "build/eco/design_1106.json"

# The gating bench of the patched copy, which reads ID revision 1
[[extra_bench]]
top = "mxu_gating_tb"
files = ["build/eco/src/tb/models/fakeregfile_128x64.sv", "build/eco/src/tests/gating/mxu_gate_probe.sv",
         "build/eco/src/tests/gating/mxu_gating_tb.sv"]
plusargs = ["+test=gating"]

# The metal change's database, and the base's signed-off one that it starts
# from
[vars]
variant = "base_1106_metal"
base = "base_1106_eco"

[[mode]]
name = "func"
sdc = ["constraints/func_1106.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1106.sdc"]

[frozen]
start = "build/flow/results/asap7/mxu/$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "the change is made in metal alone on the spare cells that the base holds"
