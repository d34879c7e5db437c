# Supply connection self-test

# Clear the connection rules, so the trunk's cells stay on no supply net
read_db $::env(SUPPLY_SELFTEST_ODB)
clear_global_connect

# Expect the script to stop
if { [catch { source $::env(FH_ROOT)/scripts/connect_supplies.tcl } message] } {
  puts "supply self-test: PASS, the script stopped: $message"
} else {
  puts "supply self-test: FAIL, the script passed a database with open supply pins"
  exit 1
}
