# Clock tree

set build $::env(FLOW_BUILD)
read_db $build/placed.odb
source flow/corner.tcl
source flow/wires.tcl
source flow/constraints.tcl
read_mode_constraints constraints/func.sdc

# Estimate the tree's wires on M5, where its trunks run
# The platform's default of 51 ohm/um is the resistance of the lower layers, and M5 has 19.
set_wire_rc -clock -layer M5

# Build both trees with large LVT buffers at the roots
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_mode_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold with 10 ps of margin, against propagated clocks
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# Summarize the tree and the slack
report_clock_skew
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $build/cts.odb
