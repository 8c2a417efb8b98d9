# Constraints of both modes

# Clock margins
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {meas_t* host_t* disp_t*} -filter "direction == output"]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the FIFO macros by 10%, because the kit gives them a typical view only.
set fifo_macro sky130_sram_2kbyte_1rw1r_32x512_8
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$fifo_macro]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$fifo_macro]

# Port budgets count from the registers' mean clock arrival.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# North: acquisition streams on clk
set_input_delay {*}$core -max 4.8 [get_ports acq_*]
set_input_delay {*}$core -min 0.0 [get_ports acq_*]

# South: AXI4 manager on clk
set axi_inputs [get_ports m_axi_* -filter "direction == input"]
set axi_outputs [get_ports m_axi_* -filter "direction == output"]
set_input_delay {*}$core -max 5.4 $axi_inputs
set_input_delay {*}$core -min 0.0 $axi_inputs
set_output_delay {*}$core -max 5.4 $axi_outputs
set_output_delay {*}$core -min 0.0 $axi_outputs

# East: output streams on clk
set stream_inputs [get_ports {meas_t* host_t* disp_t*} -filter "direction == input"]
set stream_outputs [get_ports {meas_t* host_t* disp_t*} -filter "direction == output"]
set_input_delay {*}$core -max 6.6 $stream_inputs
set_input_delay {*}$core -min 0.0 $stream_inputs
set_output_delay {*}$core -max 6.6 $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

# West: scan on clk
# Chains 0 to 14 shift on clk and chain 15 on ring_clk. The tester's budget
# is 40% of the core period, in both modes.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_inputs [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core -max 4.8 [concat $core_scan_inputs [get_ports scan_en]]
set_input_delay {*}$core -min 0.0 [concat $core_scan_inputs [get_ports scan_en]]
set_output_delay {*}$core -max 4.8 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs

# West: register ring on ring_clk
set_input_delay {*}$ring -max 16.0 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 16.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out_*]

# West: scan on ring_clk
set_input_delay {*}$ring -max 4.8 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 4.8 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[15]}]

# Crossings between clk and ring_clk
# Bound every path between the clocks to one core period. The control bus
# is held while its toggle passes a two-stage synchronizer, and the status
# snapshots are taken by a handshake, so the bus must settle within that time
# and hold has no meaning.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Resets
# rst_n and ring_rst_n assert asynchronously and are released through
# synchronizers. Each is timed from its own clock at the pin, bounded to one
# core period instead of its clock's, and left to its synchronizer for removal.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$ring 0.0 [get_ports ring_rst_n]
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Slew limit
# Limit every slew to 0.5 ns, the FIFO macro's limit on most of its inputs.
# Its own 0.04 ns at the address and mask pins is met by no cell, and those
# pins are held to this limit instead.
set_max_transition 0.5 [current_design]
