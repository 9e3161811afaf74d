# Datteln-MXU functional mode of either speed grade (times in ps, loads in fF)
#
# The grade's own file sets period and the budgets of the operation, data
# and register ports, then reads this one.

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has a typical view only, so its delays and its setup and
# hold times carry 10% in the pessimistic direction. OpenSTA keeps checks apart
# from delays, and applies the early factor to hold, so 1.10 lengthens both.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# Mode
# Functional operation holds scan_en low, which selects D on every scan flop
# and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The hand-off views are written without drivers, because a timing model
# would add the clock port's driver to every arc.
if { ![info exists ::mxu_views] } {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Operation port
set operation [get_ports {op_valid op_data[*]}]
set_input_delay {*}$outside -max $operation_budget $operation
set_input_delay {*}$outside -min 0 $operation

# Operand ports
set operands [get_ports {opa_data[*] opb_data[*]}]
set_input_delay {*}$outside -max $data_budget $operands
set_input_delay {*}$outside -min 0 $operands

# Result port
set result [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -max $data_budget $result
set_output_delay {*}$outside -min 0 $result

# Register port and reset
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] rst_n}]
set_input_delay {*}$outside -max $register_budget $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -max $register_budget $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $data_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $data_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
