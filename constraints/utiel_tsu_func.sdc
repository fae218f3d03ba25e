# units are ps and fF, as in the ASAP7 Liberty

# clocks
# the core period is a mode variable, 833 ps for the 1.2 GHz grade and 909 ps for the 1.1 GHz grade
if {![info exists ::env(CLK_PERIOD_PS)]} {
  error "constraints: CLK_PERIOD_PS, the core period in ps, is not set"
}
set clk_period $::env(CLK_PERIOD_PS)
set ring_period 5000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk ring_clk}]
}

if {![info exists ::scan_en_free] || !$::scan_en_free} {
  # scan_en is a static test input, held low in functional operation
  set_case_analysis 0 [get_ports scan_en]
} else {
  # the layout flow leaves scan_en free so that shift paths get hold repair; it is static, so one core period bounds it into both domains
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports scan_en]
  # a static input has no hold relation to either clock
  set_false_path -hold -from [get_ports scan_en]
}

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

# position and attribute in, west
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 410 [get_ports {pos_valid pos_data*}]
set_input_delay {*}$outside -min 0 [get_ports {pos_valid pos_data*}]
set_output_delay {*}$outside -max 410 [get_ports pos_ready]
set_output_delay {*}$outside -min 0 [get_ports pos_ready]
set_input_delay {*}$outside -max 365 [get_ports {attr_valid attr_data* attr_last}]
set_input_delay {*}$outside -min 0 [get_ports {attr_valid attr_data* attr_last}]
set_output_delay {*}$outside -max 410 [get_ports attr_ready]
set_output_delay {*}$outside -min 0 [get_ports attr_ready]

# result and attribute out, east
set_output_delay {*}$outside -max 455 [get_ports {res_valid res_data* res_last}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data* res_last}]
set_input_delay {*}$outside -max 410 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 365 [get_ports {aout_valid aout_data* aout_last}]
set_output_delay {*}$outside -min 0 [get_ports {aout_valid aout_data* aout_last}]
set_input_delay {*}$outside -max 410 [get_ports aout_ready]
set_input_delay {*}$outside -min 0 [get_ports aout_ready]

# scan on clk, half the period each way
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max [expr {$clk_period / 2.0}] $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max [expr {$clk_period / 2.0}] $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out
if {[info exists ::scan_en_free] && $::scan_en_free} {
  # while the flow leaves scan_en free it counts from the pin, because its bound above ignores clock latency
  set_input_delay 0 -clock clk [get_ports scan_en]
} else {
  set_input_delay {*}$outside -max [expr {$clk_period / 2.0}] [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# register ring, south
set outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_resp ring_in_write ring_in_hop* ring_in_addr* ring_in_data* ring_out_ready}]
set ring_outputs [get_ports {ring_out_valid ring_out_resp ring_out_write ring_out_hop* ring_out_addr* ring_out_data* ring_in_ready}]
set_input_delay {*}$outside -max 2500 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 2500 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# scan on ring_clk
set_input_delay {*}$outside -max [expr {$ring_period / 2.0}] [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max [expr {$ring_period / 2.0}] [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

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
