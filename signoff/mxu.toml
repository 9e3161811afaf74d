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
