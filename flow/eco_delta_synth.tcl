# Synthesis of a metal change's added logic onto the spare cell types
#
# Run as: yosys -c flow/eco_delta_synth.tcl with ECO_DELTA (the delta module
# and the patched RTL modules it uses), ECO_DELTA_TOP, ECO_SPARE_LIB and
# ECO_PATCH_NETLIST set.

yosys -import

# Read the delta and the patched modules it instantiates
puts "eco-synth: reading $::env(ECO_DELTA)"
read_slang --top $::env(ECO_DELTA_TOP) {*}$::env(ECO_DELTA)
hierarchy -check -top $::env(ECO_DELTA_TOP)

# Synthesize flat, keeping the register names
synth -top $::env(ECO_DELTA_TOP) -flatten
splitnets
yosys rename -wire t:*DFF*

# Turn enables and resets into logic, since the spare flops have neither
dfflegalize -cell {$_DFF_P_} 01
dfflibmap -liberty $::env(ECO_SPARE_LIB)

# Map the logic onto the spare types alone
abc -liberty $::env(ECO_SPARE_LIB)
opt_clean -purge
setundef -zero
tee -o $::env(ECO_PATCH_NETLIST).stat stat -liberty $::env(ECO_SPARE_LIB)

# Write the patch
write_verilog -noattr -noexpr $::env(ECO_PATCH_NETLIST)
puts "eco-synth: patch netlist in $::env(ECO_PATCH_NETLIST)"
