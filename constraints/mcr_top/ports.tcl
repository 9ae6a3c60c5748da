# ----------------------------------------------------------------------------
# ports.tcl  Top port budgets, drivers and loads
# ----------------------------------------------------------------------------

# ============================================================================
# Drivers and loads
# ============================================================================
# Timing views are written with skip_port_drivers set, because the view
# writer would add the driver's delay to every arc of the block.
if {![info exists skip_port_drivers]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set outside_tck [at_mean_arrival tck]

# ============================================================================
# Ingress streams
# ============================================================================
set ingress_in  [get_ports ing* -filter "direction == input"]
set ingress_out [get_ports ing* -filter "direction == output"]
set_input_delay  {*}$outside -max 530 $ingress_in
set_input_delay  {*}$outside -min 0   $ingress_in
set_output_delay {*}$outside -max 530 $ingress_out
set_output_delay {*}$outside -min 0   $ingress_out

# ============================================================================
# Copy outputs
# ============================================================================
set copy_in  [get_ports copy* -filter "direction == input"]
set copy_out [get_ports copy* -filter "direction == output"]
set_input_delay  {*}$outside -max 470 $copy_in
set_input_delay  {*}$outside -min 0   $copy_in
set_output_delay {*}$outside -max 470 $copy_out
set_output_delay {*}$outside -min 0   $copy_out

# ============================================================================
# Header-vector bus
# ============================================================================
set_input_delay  {*}$outside -max 590 [get_ports hv_in_*]
set_input_delay  {*}$outside -min 0   [get_ports hv_in_*]
set_output_delay {*}$outside -max 590 [get_ports hv_out_*]
set_output_delay {*}$outside -min 0   [get_ports hv_out_*]

# ============================================================================
# Scan and test
# ============================================================================
# scan_budget comes from the mode. The tester drives and samples these pins
# only while shifting, so the at-speed modes give them a nominal 10 ps,
# which keeps them timed and hold-checked. A lockup latch changes scan_out
# half a cycle late, so a shift-sized budget could not be met at speed.
set test_in [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$outside -max $scan_budget $test_in
set_input_delay  {*}$outside -min 0            $test_in
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0            [get_ports scan_out*]

# ============================================================================
# TAP
# ============================================================================
set tap_budget [expr {0.4 * 40000}]
set_input_delay  {*}$outside_tck -max $tap_budget [get_ports {tms tdi}]
set_input_delay  {*}$outside_tck -min 0           [get_ports {tms tdi}]
set_output_delay {*}$outside_tck -max $tap_budget [get_ports tdo]
set_output_delay {*}$outside_tck -min 0           [get_ports tdo]

# The zero input delay only gives the timer a clock for the pin.
set_input_delay {*}$outside_tck 0 [get_ports trst_n]
# trst_n is asynchronous and clears the TAP's flops directly, so its
# recovery paths are bounded to one core cycle.
set_max_delay 1176 -ignore_clock_latency -from [get_ports trst_n]
# The TAP is reset with tck stopped, so removal is not checked.
set_false_path -hold -from [get_ports trst_n]

# ============================================================================
# Core reset
# ============================================================================
# The zero input delay only gives the timer a clock for the pin. It counts
# from the clock's source, not from the registers' mean arrival: with the
# reference pin the bound below took in the tree's latency as well, which
# left the test-mode reset path 400 ps of its cycle.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
# core_rst_n is asynchronous. It reaches the top's core through its two-flop
# synchronizer, or through the bypass in test mode, so its paths are bounded
# to one core cycle.
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n]
# Hold is left to the synchronizer, and the tester holds the pin steady
# around every capture in test mode.
set_false_path -hold -from [get_ports core_rst_n]

# Each slice synchronizes core_rst_n itself, so the wire to its pin is
# bounded to one core cycle.
set_max_delay 1176 -ignore_clock_latency -to [get_pins u_slice*/core_rst_n]
# Hold at the slice's pin is left to the slice's own synchronizer.
set_false_path -hold -to [get_pins u_slice*/core_rst_n]
