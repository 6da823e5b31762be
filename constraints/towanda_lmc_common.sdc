# The mode file sets mode (func, mbist, scan_shift or scan_capture) before
# sourcing this one. Times are in ps and loads in fF.
set test_mode [expr {$mode in {scan_shift scan_capture}}]

# CLOCKS
if {$test_mode} {
  set core_period 10000
} else {
  set core_period 1000
}
create_clock -name clk -period $core_period [get_ports clk]

# The register clock is divided from the core clock's source and arrives
# rising-edge aligned, so it is defined on its own port as a generated clock
# and every path between the two domains is timed. The tester drives both
# clocks at the same 100 MHz in the scan modes.
if {$test_mode} {
  create_generated_clock -name s_axi_aclk -source [get_ports clk] -divide_by 1 [get_ports s_axi_aclk]
} else {
  create_generated_clock -name s_axi_aclk -source [get_ports clk] -divide_by 2 [get_ports s_axi_aclk]
}

# The test clock is held still while scan runs, but stays defined in every mode.
create_clock -name tap_tck -period 20000 [get_ports tap_tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# TEST MODE CONTROLS
set scan_mode_pin [get_pins -hierarchical *scan_mode*/QN]
if {$test_mode} {
  # Scan mode is a TAP register that stays still while a mode is in use, so
  # it is held here on the register's inverted output.
  set_case_analysis 0 $scan_mode_pin
} else {
  # Scan mode is off outside the scan modes. The TAP register that holds it
  # stays still while a mode is in use.
  set_case_analysis 1 $scan_mode_pin
}

if {$mode eq "scan_shift"} {
  # The tester holds the scan enable high through the shift.
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "func" || $mode eq "mbist"} {
  # The chains are unused, so the scan enable is low.
  set_case_analysis 0 [get_ports scan_en]
}
# In scan_capture the scan enable is left free, so its 4 ns input delay
# times the tree from the port to every SE pin, for the fall before the
# capture edge and the rise before the first shift edge alike.

# PORT GROUPS
set reset_ports [get_ports {rst_n s_axi_aresetn tap_trst_n}]
set quantizer_inputs [get_ports {q_valid q_header q_data*}]
set quantizer_outputs [get_ports {q_credit q_link_up}]
set coder_inputs [get_ports ac_ready]
set coder_outputs [get_ports {ac_valid ac_data* ac_last ac_link_up}]
set register_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set register_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set test_inputs [get_ports {tap_tms tap_tdi}]
set test_outputs [get_ports tap_tdo]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival s_axi_aclk]
set test_outside [at_mean_arrival tap_tck]

# CORE CLOCK INTERFACES
if {$test_mode} {
  # The tester gives every port 4 ns in the scan modes.
  set core_inputs [concat $quantizer_inputs $coder_inputs $scan_inputs]
  set core_outputs [concat $quantizer_outputs $coder_outputs $scan_outputs]
  set_input_delay {*}$core_outside -min 0 $core_inputs
  set_input_delay {*}$core_outside -max 4000 $core_inputs
  set_output_delay {*}$core_outside -min 0 $core_outputs
  set_output_delay {*}$core_outside -max 4000 $core_outputs
} else {
  set_input_delay {*}$core_outside -min 0 $quantizer_inputs
  set_input_delay {*}$core_outside -max 450 $quantizer_inputs
  set_output_delay {*}$core_outside -min 0 $quantizer_outputs
  set_output_delay {*}$core_outside -max 450 $quantizer_outputs

  set_input_delay {*}$core_outside -min 0 $coder_inputs
  set_input_delay {*}$core_outside -max 400 $coder_inputs
  set_output_delay {*}$core_outside -min 0 $coder_outputs
  set_output_delay {*}$core_outside -max 400 $coder_outputs
}

# REGISTER CLOCK INTERFACE
if {$test_mode} {
  set register_budget 4000
} else {
  set register_budget 1000
}
set_input_delay {*}$register_outside -min 0 $register_inputs
set_input_delay {*}$register_outside -max $register_budget $register_inputs
set_output_delay {*}$register_outside -min 0 $register_outputs
set_output_delay {*}$register_outside -max $register_budget $register_outputs

# TEST CLOCK INTERFACE
set_input_delay {*}$test_outside -min 0 $test_inputs
set_input_delay {*}$test_outside -max 8000 $test_inputs
set_output_delay {*}$test_outside -min 0 $test_outputs
set_output_delay {*}$test_outside -max 8000 $test_outputs

# IDLE SCAN PORTS
if {!$test_mode} {
  # The chains idle outside the scan modes, with the scan enable low, and
  # their ports have no budget there. They are bounded by half the period,
  # which covers a wire the length of the strip.
  set_max_delay -ignore_clock_latency -from $scan_inputs 500
  # The last flop of each chain drives its scan output, which nothing reads
  # outside the scan modes. Bounded like the inputs.
  set_max_delay -ignore_clock_latency -to $scan_outputs 500
  # The tester drives no scan port outside the scan modes, so neither side
  # has a hold relation.
  set_false_path -hold -from $scan_inputs
  # Likewise for the scan outputs.
  set_false_path -hold -to $scan_outputs
}

# RESETS
# The three resets assert asynchronously and release through synchronizers,
# and the TAP's flops take theirs directly, as IEEE 1149.1 asks. Each reset
# is bounded by one core period from its port.
set_max_delay -ignore_clock_latency -from $reset_ports $core_period
# An asynchronous reset has no hold relation to any clock.
set_false_path -hold -from $reset_ports

# The reset guards take each port's handshake outputs low at the assertion
# itself. The port's output budget is the outside's, so such a path is given
# one core period inside the block on top of it.
if {$test_mode} {
  set quantizer_budget 4000
  set coder_budget 4000
} else {
  set quantizer_budget 450
  set coder_budget 400
}
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {q_credit q_link_up}] \
  [expr {$core_period + $quantizer_budget}]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {ac_valid ac_link_up}] \
  [expr {$core_period + $coder_budget}]
set_max_delay -ignore_clock_latency -from [get_ports s_axi_aresetn] \
  -to [get_ports {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid}] \
  [expr {$core_period + $register_budget}]

# TEST CLOCK CROSSINGS
# The BIST request enters the core through a two-flop synchronizer. The
# crossing is bounded by one core period.
set_max_delay -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks clk] $core_period
# The BIST status is held still until the next start and enters the test
# clock through two-flop synchronizers. Bounded by one core period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tap_tck] $core_period
# The test clock is asynchronous to the core clock, so neither crossing has a
# hold relation.
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk]
# Hold is likewise meaningless from the core clock into the test clock.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tap_tck]
