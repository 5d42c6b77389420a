# Functional mode

# Compute clock
create_clock -name core_clk -period 888 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Hold scan off, because the functional mode never shifts and the reset synchronizers must stay in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]

# Scan chain ends
# The chains carry no data in this mode. Their ends get the sample ports' budget on the compute clock and
# the stream ports' budget on the fabric clock, so that every endpoint stays checked.
set core_chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_edge -max 355 $core_chain_in
set_input_delay {*}$core_edge -min 0 $core_chain_in
set_output_delay {*}$core_edge -max 355 $core_chain_out
set_output_delay {*}$core_edge -min 0 $core_chain_out
set_input_delay {*}$fab_edge -max 1100 [get_ports {scan_in[16]}]
set_input_delay {*}$fab_edge -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fab_edge -max 1100 [get_ports {scan_out[16]}]
set_output_delay {*}$fab_edge -min 0 [get_ports {scan_out[16]}]
