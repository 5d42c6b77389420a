# Global routing and repair

set build $::env(FLOW_BUILD)
read_db $build/cts.odb
source flow/corners.tcl
source flow/wires.tcl
source flow/constraints.tcl
source flow/modes.tcl
set ::clock_tree_built 1
read_repair_constraints
set_propagated_clock [all_clocks]

# Route signals on M2 to M7 and clocks on M4 to M7, under the M8 and M9 grid
# M1 carries only the cells' own pins and rails.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/congestion.rpt -verbose

# Time the routed estimate at both corners
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/route_global_before.rpt

# Repair slew and capacitance from the routed wires, then route what moved
# Keep 10% of margin on both, because detailed routing lengthens the wires. Sign-off found 347 pins
# over the slew limit when this repair had none.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_design.rpt

# Repair setup, then hold, from the routed wires, then route what moved
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10
# Let hold repair use the kit's hold buffers, which the general list bars with the other xp cells
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
# Functional hold with 15 ps of margin, scan hops with 5 ps, as in the tree stage (flow/modes.tcl)
repair_hold_by_kind 15 5 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_timing.rpt

# Mend the slews that hold buffers left on long routed wires, then setup again
# Hold repair sizes its buffers on the wires estimated before they were routed, so a weak hold buffer
# can end up driving a long wire to an SRAM pin. Setup repair here removes no buffer, to keep the
# hold fixes.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_final.rpt
check_placement -verbose

# Summarize the slack after repair
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/route_global.rpt
report_check_types -max_slew -max_capacitance -violators >> $build/route_global.rpt

write_db $build/route_global.odb
write_guides $build/route_global.guide
