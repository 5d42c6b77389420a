# Detailed routing

set build $::env(FLOW_BUILD)
read_db $build/route_global.odb
source flow/corners.tcl
source flow/wires.tcl
source flow/constraints.tcl
source flow/modes.tcl
set ::clock_tree_built 1
read_repair_constraints
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "route_global.odb carries no global routes"
}

# Fill every gap in the rows before routing
# Decap cells carry M1 shapes, so they go in ahead of the router rather than between its wires.
set fill_cells {}
foreach vt {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route on M2 to M7 along the global routes
# M1 pins are reached from M2, as the cells' own rails fill M1.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/route_detail_drc.rpt -save_guide_updates -verbose 1

# Check antennas, although the kit's technology file states no antenna rule
check_antennas -report_file $build/route_detail_antenna.rpt

# Stop on an unrouted net
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
write_db $build/routed.odb

# Time the routed wires at both corners
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/route_detail.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $build/route_detail.rpt
report_check_types -max_slew -max_capacitance -violators >> $build/route_detail.rpt
