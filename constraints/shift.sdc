# Scan shift mode

# Compute clock port, 100 MHz from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock port, 100 MHz from the tester
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Select the scan path and open every clock gate for shifting, and let the tester drive the resets.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]

# Reset bypass
# scan_mode takes each reset straight from its port, so in this mode the ports reach ctl_in_ready and
# ctl_out_valid through the bypass without a register. Allow the outputs' own 1,100 ps budget on top
# of the reset bound, since a max delay to an output port counts the output delay as well.
set_max_delay -ignore_clock_latency 1988 -from [get_ports {core_rst_n fab_rst_n}] -to [get_ports {ctl_in_ready ctl_out_valid}]

# Scan chains
set core_chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_edge -max 4000 $core_chain_in
set_input_delay {*}$core_edge -min 0 $core_chain_in
set_output_delay {*}$core_edge -max 4000 $core_chain_out
set_output_delay {*}$core_edge -min 0 $core_chain_out
set_input_delay {*}$fab_edge -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$fab_edge -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fab_edge -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$fab_edge -min 0 [get_ports {scan_out[16]}]
