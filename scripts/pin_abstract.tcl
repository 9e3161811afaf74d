# Abstract of a database's pins, for the pin check of the two grades
#
# Reads PIN_ODB and writes its abstract LEF to PIN_LEF.

read_db $::env(PIN_ODB)
write_abstract_lef $::env(PIN_LEF)
puts "pin-abstract: wrote $::env(PIN_LEF) from $::env(PIN_ODB)"
