# Slow-corner timing report

set build $::env(FLOW_BUILD)
set mode $::env(FLOW_MODE)
read_db $build/placed.odb
source flow/corner.tcl
source flow/wires.tcl
source flow/constraints.tcl
read_mode_constraints constraints/$mode.sdc

# Stop on unconstrained endpoints in the functional mode only. In the shift mode the timer passes no
# edge through a clock gate whose test enable is held at 1, so every gated flop reads as unclocked here;
# the sign-off timing run clocks them.
if {$mode eq "func"} {
  require_constrained
}

# Time the placed netlist with ideal clocks
estimate_parasitics -placement
set report_file $build/timing_$mode.rpt
report_checks -path_delay max -group_path_count 20 -format end > $report_file
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 20 -format end >> $report_file

# Summarize slack
puts "Mode $mode at the slow corner"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -format end

# Count cells, Vt flavours and area
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set used 0.0
set cells 0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
puts [format "Cells %d (LVT %d, RVT %d, SLVT %d = %.1f%%)" $cells [dict get $flavours L] [dict get $flavours R] \
  [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $cells}]]
puts [format "Utilization %.1f%% (%.0f of %.0f um2, macros included)" [expr {100 * $used / $core_area}] $used $core_area]
puts "Paths in $report_file"
