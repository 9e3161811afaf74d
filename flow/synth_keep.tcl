# Unit hierarchy: keep each unit's module so that its cells carry its name

# Mark the unit modules
setattr -mod -set keep_hierarchy 1 mxu_sequencer* mxu_regs* mxu_rotation* mxu_staging* mxu_cmac* \
  mxu_crossbar* mxu_bank* mxu_result*
tee -o $::env(REPORTS_DIR)/synth_keep.txt ls A:keep_hierarchy=1

# Keep the rotation unit's register names
source $::env(MXU_FLOW)/synth_names.tcl
