# Clock gates into register enables

# An ICG passes the rising edge exactly when its enable (or test enable) was
# high in the cycle before, so each register behind a gate becomes a
# register on the root clock with that enable.

proc listed {args} {
  set text [yosys tee -q -s result.string select -list {*}$args]
  set names {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    lappend names [lindex [split $line "/"] end]
  }
  return $names
}

yosys dffunmap
yosys cd free_engine_formal
yosys select -assert-none t:\$adff t:\$dffsr t:\$aldff t:\$dlatch t:\$sr t:\$dffe
yosys rename -hide t:ICGx1_ASAP7_75t_R
yosys rename -enumerate -pattern gate_% t:ICGx1_ASAP7_75t_R

set gates [listed t:ICGx1_ASAP7_75t_R]
set root [listed w:clk]
if {[llength $root] != 1} { error "root clock wire not found" }
set converted 0

foreach gate $gates {
  set clock [listed c:$gate %x:+\[GCLK\] c:$gate %d]
  set enable [listed c:$gate %x:+\[ENA\] c:$gate %d]
  set test [listed c:$gate %x:+\[SE\] c:$gate %d]
  if {[llength $clock] != 1 || [llength $enable] != 1} {
    error "$gate: expected one clock and one enable wire, got '$clock' and '$enable'"
  }
  if {[llength $test] != 0} { error "$gate: test enable is not a constant" }

  # Rename both wires, since their flattened names hold brackets
  yosys rename [lindex $clock 0] ${gate}_clock
  yosys rename [lindex $enable 0] ${gate}_enable
  yosys select -assert-none w:${gate}_clock %a %co c:* %i t:\$dff %d
  set registers [listed w:${gate}_clock %a %co:+\[CLK\] t:\$dff %i]
  if {[llength $registers] == 0} { error "$gate: no register behind the gate" }

  foreach register $registers {
    yosys chtype -set \$dffe c:$register
    yosys setparam -set EN_POLARITY 1 c:$register
    yosys connect -port $register EN ${gate}_enable
    yosys connect -port $register CLK [lindex $root 0]
    incr converted
  }
  yosys delete c:$gate
  puts "ungate: $gate, [llength $registers] registers on ${gate}_enable"
}

yosys select -assert-none t:ICGx1_ASAP7_75t_R
yosys cd ..
puts "ungate: $converted registers converted behind [llength $gates] gates"
