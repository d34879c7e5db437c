# Supply connection on a written database

read_db $::env(SUPPLY_ODB)
source $::env(FH_ROOT)/scripts/connect_supplies.tcl
write_db $::env(SUPPLY_ODB)
