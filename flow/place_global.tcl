# Global placement

set build $::env(FLOW_BUILD)
read_db $build/scan_swap.odb
source flow/corner.tcl
source flow/wires.tcl
source flow/constraints.tcl
read_mode_constraints constraints/func.sdc

# Spread cells to 60% locally, which leaves the channels and the logic band room for repair
global_placement -density 0.60

write_db $build/place_global.odb
