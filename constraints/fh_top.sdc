# Block top constraints
# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# Select the mode
# A run that names no mode is the implementation flow. It times func and leaves
# scan_en free, so that hold repair also covers the scan shift paths.
set top_mode func
set top_mode_named 0
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set top_mode $::env(SIGNOFF_MODE)
  set top_mode_named 1
} elseif {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE ne ""} {
  set top_mode $::SIGNOFF_MODE
  set top_mode_named 1
}
if {$top_mode ni {func shift}} {
  error "fh_top.sdc: unknown mode $top_mode"
}

set core_period 1000
set rx_period 2560
set apb_period 10000
if {$top_mode eq "shift"} {
  set core_period 10000
  set rx_period 10000
}
set lanes {0 1 2 3}

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# rx_clk0 to rx_clk3
foreach lane $lanes {
  create_clock -name rx_clk$lane -period $rx_period [get_ports rx_clk$lane]
  set_clock_uncertainty -setup 75 [get_clocks rx_clk$lane]
  set_clock_uncertainty -hold 10 [get_clocks rx_clk$lane]
}

# apb_clk
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# Scan enable
# Shift holds every clock gate open through its test enable.
if {$top_mode_named} {
  set_case_analysis [expr {$top_mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they carry 10% instead of 5%
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Event stream and time count
set core_outside [at_mean_arrival core_clk]
set event_outputs [get_ports {evt_axis_tdata[*] evt_axis_tkeep[*] evt_axis_tlast evt_axis_tid[*]
                              evt_axis_tuser evt_axis_tvalid}]
set_output_delay {*}$core_outside -max 500 $event_outputs
set_output_delay {*}$core_outside -min 0 $event_outputs
set_input_delay {*}$core_outside -max 500 [get_ports evt_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports evt_axis_tready]
set_input_delay {*}$core_outside -max 400 [get_ports {time_count[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {time_count[*]}]

# MAC receive streams
# The MAC's budget counts from the rx_clkN edge at the block's pin, so these
# ports and the receive chains' scan ports take the clock alone. The mean
# arrival would put the reference on a lane's receive register wherever the
# lanes are netlists, as in flat timing, and move it by the lane's tree.
foreach lane $lanes {
  set rx_inputs [get_ports "rx${lane}_axis_tdata\[*\] rx${lane}_axis_tkeep\[*\] rx${lane}_axis_tvalid
                            rx${lane}_axis_tlast rx${lane}_axis_tuser"]
  set rx_outside($lane) [list -clock rx_clk$lane]
  set_input_delay {*}$rx_outside($lane) -max 1000 $rx_inputs
  set_input_delay {*}$rx_outside($lane) -min 0 $rx_inputs
}

# APB
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports
# Lane n holds chains 2n (core_clk) and 2n + 1 (rx_clkn), chains 8 to 10 run on
# core_clk and chain 11 on apb_clk. Each gets half of its clock's period outside.
proc scan_delays {bit outside period} {
  set budget [expr {$period / 2}]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$bit\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$bit\]"]
}
foreach lane $lanes {
  scan_delays [expr {2 * $lane}] $core_outside $core_period
  scan_delays [expr {2 * $lane + 1}] $rx_outside($lane) $rx_period
}
foreach bit {8 9 10} {
  scan_delays $bit $core_outside $core_period
}
scan_delays 11 $apb_outside $apb_period

# scan_en is timed against core_clk alone. Its paths into other domains then
# fall under the crossing bounds below.
set_input_delay {*}$core_outside -max [expr {$core_period / 2}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# scan_en also reaches the scan muxes of the lanes' receive registers. It
# changes only between shift and capture, several slow cycles apart, so bound
# it like a crossing and skip hold. Only the flow leaves scan_en free; the
# sign-off modes hold it by case analysis, and then no such path exists. The
# bound is one receive period, since the lane's own view of the path already
# spends up to half a core period and its receive tree on it.
if {!$top_mode_named} {
  set rx_clocks [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
  set_max_delay 2560 -ignore_clock_latency -from [get_ports scan_en] -to $rx_clocks
  set_false_path -hold -from [get_ports scan_en] -to $rx_clocks
}

# Raw resets
# Each reset enters two-flop synchronizers, here and in the lanes, and is
# asynchronous to every clock. Its input delay only gives the path a start, the
# bound replaces the setup check, and hold is skipped because the synchronizer
# takes any arrival. The bound covers the trip across the die to a lane.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]
foreach lane $lanes {
  set_input_delay -clock rx_clk$lane 0 [get_ports rx_rst_n$lane]
}
set raw_resets [get_ports {core_rst_n apb_rst_n rx_rst_n*}]
set_max_delay 1000 -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# Crossings between apb_clk and core_clk
# The register bridge hands requests and acknowledges over single-bit
# synchronizers, and its address, data and read result are held until the
# handshake has crossed. Bound each direction to one core_clk period.
# The rx_clk crossings lie inside the lanes and are constrained there.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
