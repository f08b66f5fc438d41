# Cluster top constraints

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "marcasite_spu.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
  set core_period 10000
  set ring_period 10000
} else {
  set core_period 943
  set ring_period 4000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
if {$mode eq "shift"} {
  # Clock gates held open for the shift
  set_case_analysis 1 [get_ports test_mode]
  # Scan flops shifting from SI
  set_case_analysis 1 [get_ports scan_en]
} elseif {![info exists ::env(SPU_SCAN_FREE)]} {
  # Clock gates under their functional enables
  set_case_analysis 0 [get_ports test_mode]
  # Scan flops capturing from D
  set_case_analysis 0 [get_ports scan_en]
}

# Flow-only cut of the test control setup
# The implementation flow sets SPU_SCAN_FREE and leaves scan_en and test_mode
# free, so that the shift paths into the scan flops get hold repair with the
# functional ones, and so that the resizer buffers both nets, which it skips
# while they are held constant (test_mode reached the clock gates with slews
# of up to 24 ns). Both change only at the tester's rate and are constant in
# both sign-off modes, so their setup at the core period is cut in the flow
# alone.
if {[info exists ::env(SPU_SCAN_FREE)] && $mode eq "func"} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# Views for the integrator are written with SPU_SDC_VIEW set, because a
# driving cell on the clock ports would be counted into every arc.
if {![info exists ::env(SPU_SDC_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Slew limit at the partition pins
# The partition views carry no slew limit on their pins, so the long spine
# nets into them were left unbuffered (1.5 ns at u_partition_7/scan_in[0]).
# The kit's own limit is set on the whole design.
set_max_transition 320 [current_design]

# Scan pins by clock
# Pins 0-9 are the top's own chains, 0-8 on core_clk and 9 on ring_clk. Pin
# 10 + 7p + j is chain j of partition p, where chain 6 shifts on ring_clk.
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set bit 0} {$bit < 66} {incr bit} {
  if {$bit == 9 || ($bit >= 10 && ($bit - 10) % 7 == 6)} {
    lappend ring_scan_in "scan_in\[$bit\]"
    lappend ring_scan_out "scan_out\[$bit\]"
  } else {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
  }
}

# Port groups
set host_inputs [get_ports {host_rx_valid[*] host_rx_last[*] host_rx_tag[*] host_rx_data[*] host_tx_credit}]
set host_outputs [get_ports {host_rx_credit host_rx_link_up host_tx_valid[*] host_tx_last[*] host_tx_tag[*] host_tx_count[*] host_tx_data[*] host_tx_link_up}]
set ring_inputs [get_ports {ring_in_valid ring_in_write ring_in_addr[*] ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_error ring_out_data[*]}]
set test_inputs [get_ports [concat test_mode scan_en $core_scan_in]]
set test_outputs [get_ports $core_scan_out]
set ring_test_inputs [get_ports $ring_scan_in]
set ring_test_outputs [get_ports $ring_scan_out]

# Port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Host links on core_clk
if {$mode eq "shift"} {
  set host_budget [expr {0.4 * $core_period}]
  set ring_budget [expr {0.4 * $ring_period}]
} else {
  set host_budget 425
  set ring_budget 1600
}
set_input_delay {*}$core_outside -max $host_budget $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max $host_budget $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# Register ring on ring_clk
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Test ports
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs
set_input_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] $ring_test_inputs
set_input_delay {*}$ring_outside -min 0 $ring_test_inputs
set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] $ring_test_outputs
set_output_delay {*}$ring_outside -min 0 $ring_test_outputs

# Asynchronous resets
# Each reset enters only reset synchronizers, in the top and in each
# partition, so it is bounded to one core period from the port and has no
# hold check.
set reset_ports [get_ports {core_rst_n ring_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Core to ring crossings
# The clocks are asynchronous. The top's only crossings carry core status
# into ring_clk synchronizers, so they are bounded to one core period instead
# of a single-cycle check, and have no hold check. The top has no register
# path the other way: the ring reaches core logic only inside the partitions.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
