# Query partition constraints

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "spu_partition.sdc: unknown mode $mode"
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

# The SRAM macros have a typical view only, so they get a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# Drivers and loads
# Views for the top are written with SPU_SDC_VIEW set, because a driving cell
# on the clock ports would be counted into every arc of the abstract.
if {![info exists ::env(SPU_SDC_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port groups
set core_inputs [get_ports {in_valid in_last in_data[*] out_ready}]
set core_outputs [get_ports {in_ready out_valid out_last out_data[*] out_count[*]}]
set ring_inputs [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set ring_test_inputs [get_ports {scan_in[6]}]
set ring_test_outputs [get_ports {scan_out[6]}]

# Port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Spine stop ports on core_clk
# The spine stop register launches and captures these across about 60 um of
# spine, and takes 150 ps in each direction including 50 ps of clock skew.
if {$mode eq "shift"} {
  set core_budget [expr {0.4 * $core_period}]
} else {
  set core_budget 150
}
set_input_delay {*}$core_outside -max $core_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ring stop ports on ring_clk
set ring_budget [expr {0.4 * $ring_period}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Test and static ports
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs
set_input_delay {*}$ring_outside -max $ring_budget $ring_test_inputs
set_input_delay {*}$ring_outside -min 0 $ring_test_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_test_outputs
set_output_delay {*}$ring_outside -min 0 $ring_test_outputs

# Partition number
# partition_id is tied to a constant for each copy in marcasite_spu and never
# changes (the bench asserts it), so it has no launching clock: it is bounded
# to one core period from the port like an asynchronous input, and has no
# hold check. It reaches both clock domains.
set id_ports [get_ports {partition_id[*]}]
set_max_delay $core_period -ignore_clock_latency -from $id_ports
set_false_path -hold -from $id_ports

# Asynchronous resets
# Each reset enters only a reset synchronizer, so it is bounded to one core
# period from the port and has no hold check.
set reset_ports [get_ports {core_rst_n ring_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Ring and core crossings
# The clocks are asynchronous. Every crossing is a synchronizer input or data
# held stable under a synchronized handshake, so it is bounded to one core
# period instead of a single-cycle check, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
