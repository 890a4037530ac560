# MODE
# SIGNOFF_MODE selects func or shift. The flow runs without it, at the func
# periods with scan_en and test_mode free. Times are in ps and loads in fF.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "cimbalom_mud.sdc: unknown mode $mode"
}

set core_period 941.0
set fft_period 2034.5
set shift_period 10000.0
set crossing_bound 941.0
set scan_share 0.4                    ;# scan ports take 4 ns of the 10 ns shift period

# CLOCKS
if {$mode eq "shift"} {
  set core_period $shift_period
  set fft_period $shift_period
}
create_clock -name clk_core -period $core_period [get_ports core_clk]
create_clock -name clk_fft -period $fft_period [get_ports fft_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CASE ANALYSIS
if {$mode eq "func"} {
  # Functional use holds both test inputs low.
  set_case_analysis 0 [get_ports scan_en]
  # Functional use holds both test inputs low.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Scan shift: every clock gate passes the clock and the flops take SI.
  set_case_analysis 1 [get_ports scan_en]
  # Scan shift: the reset synchronizers are bypassed.
  set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS, LOADS AND DERATES
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_inputs]
set_load 8 [all_outputs]
set_load 4 [get_ports s_axis_*]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl
set fft_outside [at_mean_arrival clk_fft]
set core_outside [at_mean_arrival clk_core]

# FFT STREAM (clk_fft)
set fft_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$fft_outside -max 810 $fft_inputs
set_input_delay {*}$fft_outside -min 0 $fft_inputs
set_output_delay {*}$fft_outside -max 810 [get_ports s_axis_tready]
set_output_delay {*}$fft_outside -min 0 [get_ports s_axis_tready]

# ESTIMATE STREAM (clk_core)
set_input_delay {*}$core_outside -max 425 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
set core_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -max 425 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# SCAN PORTS
# Chains 0 to 13 are on clk_core, 14 and 15 on clk_fft.
set core_scan_delay [expr {$scan_share * $core_period}]
set fft_scan_delay [expr {$scan_share * $fft_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set fft_scan_in [get_ports {scan_in[14] scan_in[15]}]
set fft_scan_out [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max $core_scan_delay $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_delay $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fft_outside -max $fft_scan_delay $fft_scan_in
set_input_delay {*}$fft_outside -min 0 $fft_scan_in
set_output_delay {*}$fft_outside -max $fft_scan_delay $fft_scan_out
set_output_delay {*}$fft_outside -min 0 $fft_scan_out

# CROSSINGS BETWEEN clk_fft AND clk_core
# The write pointer (Gray coded, two-flop synchronizer), the FFT reset state
# (two-flop synchronizer) and the FIFO words, which the core reads only after
# the synchronized pointer shows them written. Each bit must settle within one
# core period so that the Gray code and the word stay consistent. A hold check
# between asynchronous clocks has no meaning.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fft] -to [get_clocks clk_core]
# Asynchronous clocks: no hold relation (the bound above stays).
set_false_path -hold -from [get_clocks clk_fft] -to [get_clocks clk_core]
# The read pointer (Gray coded) and the core reset state, both through
# two-flop synchronizers on clk_fft, with the same one-period bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fft]
# Asynchronous clocks: no hold relation (the bound above stays).
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fft]

# ASYNCHRONOUS INPUTS
# Both resets are asserted asynchronously and released through reset_sync in
# their own domain. The bound keeps the assertion within one core period of
# every register it reaches. The input delay only gives the paths a start
# point: OpenSTA times nothing from an input without one.
set_input_delay 0 -clock clk_core [get_ports core_rst_n]
set_input_delay 0 -clock clk_fft [get_ports fft_rst_n]
set reset_ports [get_ports {core_rst_n fft_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
# Asynchronous assertion: no hold relation to either clock.
set_false_path -hold -from $reset_ports
if {$mode eq "flow"} {
  # The flow leaves scan_en and test_mode free so that repair sees the test
  # paths too. They are static in each mode, so they get the reset's bound.
  set test_ports [get_ports {scan_en test_mode}]
  set_input_delay 0 -clock clk_core $test_ports
  set_max_delay $crossing_bound -ignore_clock_latency -from $test_ports
  # Static inputs: no hold relation to either clock.
  set_false_path -hold -from $test_ports
}
