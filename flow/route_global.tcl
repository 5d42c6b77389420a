# Global routing

set build $::env(FLOW_BUILD)
read_db $build/cts.odb
source flow/corner.tcl
source flow/wires.tcl
source flow/constraints.tcl
set ::clock_tree_built 1
read_mode_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

# Route signals on M2 to M7 and clocks on M4 to M7, under the M8 and M9 grid
# M1 carries only the cells' own pins and rails.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/congestion.rpt -verbose

# Time the routed estimate at the slow corner
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $build/route_global.odb
