# Ports, variation and crossings

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {ctl_in_ready ctl_out_valid ctl_out_last ctl_out_data[*] scan_out[*]}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM arcs, which have a typical view only. The slow corner takes the kit's TT to SS
# slowdown of up to 1.5 and the fast corner 0.7, and every corner keeps at least 10% either way.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeregfile_32x46 */fakeram7_64x256}]
set corner_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set corner_role $::env(SIGNOFF_ROLE)
}
set macro_late 1.1
set macro_early 0.9
if {$corner_role eq "slow"} {
  set macro_late 1.5
}
if {$corner_role eq "fast"} {
  set macro_early 0.7
}
set_timing_derate -late $macro_late -cell_delay $macro_cells
set_timing_derate -early $macro_early -cell_delay $macro_cells

# Port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fab_edge [at_mean_arrival fab_clk]

# Samples in, west edge
set sample_in [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core_edge -max 355 $sample_in
set_input_delay {*}$core_edge -min 0 $sample_in

# Symbols out, east edge
set symbol_out [get_ports {sym_valid sym_data[*] sym_onu[*]}]
set_output_delay {*}$core_edge -max 355 $symbol_out
set_output_delay {*}$core_edge -min 0 $symbol_out

# Descriptor, configuration and response streams, south edge
set control_in [get_ports {ctl_in_valid ctl_in_last ctl_in_data[*] ctl_out_ready}]
set control_out [get_ports {ctl_in_ready ctl_out_valid ctl_out_last ctl_out_data[*]}]
set_input_delay {*}$fab_edge -max 1100 $control_in
set_input_delay {*}$fab_edge -min 0 $control_in
set_output_delay {*}$fab_edge -max 1100 $control_out
set_output_delay {*}$fab_edge -min 0 $control_out

# Resets
# Both reset ports are asynchronous and reach only the first stages of their synchronizers, so no
# clock launches them. Bound every path from them to one compute period and drop their hold checks.
set reset_in [get_ports {core_rst_n fab_rst_n}]
set_max_delay -ignore_clock_latency 888 -from $reset_in
set_false_path -hold -from $reset_in

# Bound every synchronizer first stage to one compute period, so that the bits of a Gray pointer
# arrive within one cycle of each other. The clocks are asynchronous, so hold does not apply.
set sync_first [get_pins *sync_first*/D]
set_max_delay -ignore_clock_latency 888 -to $sync_first
set_false_path -hold -to $sync_first

# Bound the FIFO words read across the crossing to one compute period. The read pointer selects
# a word only after its write pointer has passed two synchronizer stages.
# The bound names the reading clock, so that the words' own scan paths keep their hold checks.
set request_storage [get_cells fabric.request_fifo.storage*]
set response_storage [get_cells fabric.response_fifo.storage*]
set_max_delay -ignore_clock_latency 888 -from $request_storage -to [get_clocks core_clk]
set_false_path -hold -from $request_storage -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 888 -from $response_storage -to [get_clocks fab_clk]
set_false_path -hold -from $response_storage -to [get_clocks fab_clk]
