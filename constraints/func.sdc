# Datteln-MXU functional mode at 983.04 MHz (times in ps)

# Period and port budgets
set period 1017.25
set operation_budget 510
set data_budget 460
set register_budget 400

# Clock, derates, mode, loads and budgets
source [file join [file dirname [info script]] func_common.sdc]
