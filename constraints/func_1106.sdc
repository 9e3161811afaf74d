# Datteln-MXU functional mode at 1,105.92 MHz (times in ps)

# Period and port budgets
# The budgets keep their share of the period: 50.14% for the operation port,
# 45.22% for operands, results and the other ports, and 39.33% for the
# register port and rst_n. The register budget is rounded up, since 355.6 ps
# falls 0.03 ps short of its share.
set period 904.225
set operation_budget 453.4
set data_budget 408.9
set register_budget 355.7

# Clock, derates, mode, loads and budgets
source [file join [file dirname [info script]] func_common.sdc]
