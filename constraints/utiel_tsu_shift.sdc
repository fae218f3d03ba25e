# units are ps and fF, as in the ASAP7 Liberty

# the crossing bounds count in functional core periods, which differ between the speed grades
if {![info exists ::env(CLK_PERIOD_PS)]} {
  error "constraints: CLK_PERIOD_PS, the functional core period in ps, is not set"
}
set clk_period $::env(CLK_PERIOD_PS)

# clocks, both at the shift rate
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk ring_clk}]
}

# scan_en is held high throughout the shift
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only; a larger hold requirement is the pessimistic side of their checks
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ports on clk, 30% of the shift period each way
set port_delay [expr {0.3 * $shift_period}]
set outside [at_mean_arrival clk]
set clk_inputs [get_ports {pos_valid pos_data* attr_valid attr_data* attr_last res_ready aout_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_outputs [get_ports {pos_ready attr_ready res_valid res_data* res_last aout_valid aout_data* aout_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max $port_delay $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max $port_delay $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# ports on ring_clk
set outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_resp ring_in_write ring_in_hop* ring_in_addr* ring_in_data* ring_out_ready scan_in[15]}]
set ring_outputs [get_ports {ring_out_valid ring_out_resp ring_out_write ring_out_hop* ring_out_addr* ring_out_data* ring_in_ready scan_out[15]}]
set_input_delay {*}$outside -max $port_delay $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max $port_delay $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# resets
# rst_n and ring_rst_n are asynchronous and land only on their reset synchronizers, so they are bounded to one core period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# no hold check on the asynchronous resets, the synchronizer settles them
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# crossings between clk and ring_clk
# single-bit crossings from the ring land on synchronizer first stages, bounded to one core period to keep the skew between bits small
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins -hierarchical *first_stage*/D]
# the ring side launches these crossings, which have no hold relation to clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins -hierarchical *first_stage*/D]
# crossings from the core land on synchronizer first stages in the ring domain
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_pins -hierarchical *first_stage*/D]
# the core side launches these crossings, which have no hold relation to ring_clk
set_false_path -hold -from [get_clocks clk] -to [get_pins -hierarchical *first_stage*/D]

# held words between the domains
set config_copy [get_pins {u_core_link.scissor_*/D u_core_link.cull_mode*/D u_core_link.offset_*/D}]
set snapshot_copy [get_pins {u_ring.u_regs.snapshot[*/D}]
# the ring's holding register stays still from request to acknowledge, so the core's copy needs only a bound of one core period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to $config_copy
# the holding register has no hold relation to clk
set_false_path -hold -from [get_clocks ring_clk] -to $config_copy
# the core holds its counter snapshot from request to acknowledge while the ring loads it, bounded to one core period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $snapshot_copy
# the snapshot has no hold relation to ring_clk
set_false_path -hold -from [get_clocks clk] -to $snapshot_copy
