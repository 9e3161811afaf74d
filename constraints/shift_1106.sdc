# Datteln-MXU scan shift mode of the 1,105.92 MHz grade (times in ps)

# Scan shift runs at 100 MHz in both grades, so this grade reads the same
# constraints.
source [file join [file dirname [info script]] shift.sdc]
