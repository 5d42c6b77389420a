# Repair and detailed placement

set build $::env(FLOW_BUILD)
read_db $build/scan_stitch.odb
source flow/corner.tcl
source flow/wires.tcl
source flow/constraints.tcl
read_mode_constraints constraints/func.sdc

# Check every endpoint now that the chains are stitched
require_constrained

# Buffer every data port, so that no port meets logic or a scan chain directly
# buffer_ports leaves out the inputs under case analysis, which get a buffer of their own.
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
  insert_buffer -net $port -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_buffer_$port
}
set block [ord::get_db_block]
set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$net getName] in {core_clk fab_clk}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    lappend bare [$bterm getName]
  }
}
if {[llength $bare] > 0} {
  error "[llength $bare] ports meet logic without a buffer, first [lindex $bare 0]"
}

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
