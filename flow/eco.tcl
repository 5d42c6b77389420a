# Timing ECO on the routed database

set build $::env(FLOW_BUILD)
read_db $build/routed.odb
source flow/corners.tcl
source flow/wires.tcl
source flow/constraints.tcl
source flow/modes.tcl
set ::clock_tree_built 1
read_repair_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# Time the routed wires with the sign-off extraction of each corner
# The flow's own extraction in one session of both corners read 100 ps of setup slack more than
# sign-off on the same wires, so repair works from sign-off's parasitics.
read_spef -corner slow $build/eco_parasitics/SS.spef
read_spef -corner fast $build/eco_parasitics/FF.spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $build/eco_before.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 -format full_clock_expanded >> $build/eco_before.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 -format full_clock_expanded >> $build/eco_before.rpt

# Record each signal net's pins and their places, to find the nets that the ECO touches
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}
set before [net_pins]
set block [ord::get_db_block]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] "[$inst getLocation] [[$inst getMaster] getName]"
}

# Repair slew, setup and hold on the extracted wires, and legalize
# Slew and capacitance keep a margin of 10%, because the new cells' wires are only estimated.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
repair_timing -setup -setup_margin 5 -skip_buffer_removal
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Legalize only the new and resized cells
# Held in place, the cells that the repair left alone keep their wires and their pins' access.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name]
      && [dict get $places_before $name] eq "[$inst getLocation] [[$inst getMaster] getName]"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "held [llength $held] cells for legalization"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or moved, then route those nets again
set after [net_pins]
set touched 0
dict for {name places} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $places} {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "ECO touched $touched nets"

global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt

# Fill the rows ahead of the router, as in the main route
set fill_cells {}
foreach vt {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $build/eco_placed.odb
