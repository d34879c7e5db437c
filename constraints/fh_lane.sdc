# Lane partition constraints
# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# Select the mode
# A run that names no mode is the implementation flow. It times func and leaves
# scan_en free, so that hold repair also covers the scan shift paths.
set lane_mode func
set lane_mode_named 0
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set lane_mode $::env(SIGNOFF_MODE)
  set lane_mode_named 1
} elseif {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE ne ""} {
  set lane_mode $::SIGNOFF_MODE
  set lane_mode_named 1
}
if {$lane_mode ni {func shift}} {
  error "fh_lane.sdc: unknown mode $lane_mode"
}

set core_period 1000
set rx_period 2560
if {$lane_mode eq "shift"} {
  set core_period 10000
  set rx_period 10000
}

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# rx_clk
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
set_clock_uncertainty -setup 75 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [get_clocks rx_clk]

# Scan enable
# Shift holds every clock gate open through its test enable.
if {$lane_mode_named} {
  set_case_analysis [expr {$lane_mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Header, payload and configuration toward the top
# Each port path crosses the top to or from a sequencer register. The lane takes
# 400 ps of the core_clk period and the top the other 600 ps.
set core_inputs [get_ports {hdr_ready pld_ready cfg_req cfg_write cfg_addr[*] cfg_wdata[*] time_count[*]}]
set core_outputs [get_ports {hdr_valid hdr_channel[*] hdr_seq[*] hdr_count[*] hdr_length[*] hdr_stamp[*]
                             pld_valid pld_data[*] pld_bytes[*] pld_last pld_error cfg_ack cfg_rdata[*]}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 600 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 600 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Receive stream from the MAC
# The block allows the MAC 1000 ps, and the top's buffer and wire from its pin
# to the lane take up to 100 ps more.
set rx_inputs [get_ports {rx_axis_tdata[*] rx_axis_tkeep[*] rx_axis_tvalid rx_axis_tlast rx_axis_tuser}]
set rx_outside [at_mean_arrival rx_clk]
set_input_delay {*}$rx_outside -max 1100 $rx_inputs
set_input_delay {*}$rx_outside -min 0 $rx_inputs

# Scan ports
# Chain 0 runs on core_clk and chain 1 on rx_clk. Each gets half of its clock's
# period outside the lane.
set core_scan_budget [expr {$core_period / 2}]
set rx_scan_budget [expr {$rx_period / 2}]
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports {scan_in[0]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_outside -max $core_scan_budget [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$rx_outside -max $rx_scan_budget [get_ports {scan_in[1]}]
set_input_delay {*}$rx_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$rx_outside -max $rx_scan_budget [get_ports {scan_out[1]}]
set_output_delay {*}$rx_outside -min 0 [get_ports {scan_out[1]}]

# scan_en is timed against core_clk alone. Its paths into rx_clk flops then
# fall under the crossing bound below, which leaves them half a core period.
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Raw resets
# Each reset enters two-flop synchronizers and is asynchronous to every clock.
# Its input delay only gives the path a start, the bound replaces the setup
# check, and hold is skipped because the synchronizer takes any arrival.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock rx_clk 0 [get_ports rx_rst_n]
set_max_delay 500 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}]

# Crossings between rx_clk and core_clk
# The FIFO pointers, counters and reset handshakes cross as Gray codes or single
# bits into synchronizers, and FIFO words are read only after their pointer has
# crossed. Bound each direction to one core_clk period, the shorter clock, so a
# Gray code's bits arrive within one period of each other.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
