# Register names of the rotation unit's pivot pair delay lines

# Map the delay lines to registers before synthesis
# Left as memories, the memory passes merge the eight 24-bit stages of
# pair_a and pair_b into two 96-bit words and number the bits anew, so that
# the netlist's pair_a[0][25] would be the RTL's pair_a[1][1]. Mapped here,
# one word a stage, each register keeps its RTL name. The Tcl command proc
# hides the pass of that name, hence the yosys prefix.
yosys proc mxu_rotation*
memory_collect */m:pair_a */m:pair_b
memory_map */pair_a */pair_b
select -assert-none */m:pair_a */m:pair_b
tee -o $::env(REPORTS_DIR)/synth_names.txt select -list */m:*
