# Repair and detailed placement

set build $::env(FLOW_BUILD)
read_db $build/scan_stitch.odb
source flow/corner.tcl
source flow/wires.tcl
source flow/constraints.tcl
read_mode_constraints constraints/func.sdc

# Check every endpoint now that the chains are stitched
require_constrained

# Repair slew, capacitance and fanout, the scan enable and chain nets included
estimate_parasitics -placement
repair_design

# Repair setup at the slow corner, then legalize what it moved
repair_timing -setup -setup_margin 0 -verbose
report_worst_slack -max -digits 1
report_tns -digits 1

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check that every cell reaches the grid
global_connect
set block [ord::get_db_block]
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  error "[llength $floating] supply pins are not on VDD or VSS, first [lindex $floating 0]"
}
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/placed.odb
