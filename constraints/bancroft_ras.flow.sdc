# Bancroft-RAS flow constraints

# Settings
# The core clock's period and the bound on crossings and asynchronous inputs are release 1.2's 8.70 ns,
# unless a speed grade gives CORE_PERIOD_NS and CROSSING_BOUND_NS, as Tcl or environment variables (the
# 125 MHz grade's sign-off configurations and flow give both as 8.0). The bound defaults to the period.
proc setting {name default} {
  if {[info exists ::$name]} {
    return [set ::$name]
  } elseif {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set core_period [setting CORE_PERIOD_NS 8.70]
set crossing_bound [setting CROSSING_BOUND_NS $core_period]

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Leave scan enable free, so that repair also meets hold on the shift paths and times the scan-enable
# net, as the shift mode does. Hold test mode at 0 as in function: the tester sets it before a test and
# keeps it, and in shift both resets are held released, so no mode has an edge of it to time. Left
# free, it gave a recovery path through the reset synchronizer's bypass that no mode has.
set_case_analysis 0 [get_ports test_mode]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]

# Revision B takes tighter stream budgets
set revision A
if {[info exists ::REVISION]} {
  set revision $::REVISION
} elseif {[info exists ::env(REVISION)]} {
  set revision $::env(REVISION)
}
if {$revision eq "B"} {
  set stream_budget 4.3
  set pixel_budget 4.6
} else {
  set stream_budget 3.5
  set pixel_budget 3.5
}

# Trapezoid and mesh streams on clk_core
set stream_inputs [get_ports {trap_tvalid trap_tdata[*] trap_tlast mesh_tvalid mesh_tdata[*] mesh_tlast}]
set stream_outputs [get_ports {trap_tready mesh_tready}]
set_input_delay {*}$core_clock -max $stream_budget $stream_inputs
set_input_delay {*}$core_clock -min 0.0 $stream_inputs
set_output_delay {*}$core_clock -max $stream_budget $stream_outputs
set_output_delay {*}$core_clock -min 0.0 $stream_outputs

# Pixel stream on clk_core
set pixel_inputs [get_ports pix_tready]
set pixel_outputs [get_ports {pix_tvalid pix_tdata[*] pix_tlast}]
set_input_delay {*}$core_clock -max $pixel_budget $pixel_inputs
set_input_delay {*}$core_clock -min 0.0 $pixel_inputs
set_output_delay {*}$core_clock -max $pixel_budget $pixel_outputs
set_output_delay {*}$core_clock -min 0.0 $pixel_outputs

# Register ring on clk_ring
set ring_inputs [get_ports {ring_data_in ring_shift ring_update ring_capture}]
set ring_outputs [get_ports ring_data_out]
set_input_delay {*}$ring_clock -max 20.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 20.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# Scan ports, eight chains on clk_core and one on clk_ring
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 3.5 [concat $core_scan_inputs [get_ports {scan_en test_mode}]]
set_input_delay {*}$core_clock -min 0.0 [concat $core_scan_inputs [get_ports {scan_en test_mode}]]
set_output_delay {*}$core_clock -max 3.5 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_clock -max 3.5 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max 3.5 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[8]}]

# Resets
set_input_delay {*}$core_clock -max 3.5 [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$ring_clock -max 3.5 [get_ports rst_ring_n]
set_input_delay {*}$ring_clock -min 0.0 [get_ports rst_ring_n]
# Both resets assert asynchronously and release through reset_sync, so bound them to one core period
# and drop their removal check, which the synchronizer's second stage makes safe.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# Crossings between clk_core and clk_ring
# The two clocks meet only in the handshakes of config_ring, whose request and acknowledge enter sync_cell
# and whose data is held until acknowledged. Bound every crossing path to one core period and drop its hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Design rules, with slew and capacitance left at the library's limits
set_max_fanout 8 [current_design]
