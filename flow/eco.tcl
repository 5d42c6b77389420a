# Timing ECO on the routed database

set build $::env(FLOW_BUILD)
set round $::env(ECO_ROUND)
set parasitics $::env(ECO_PARASITICS)
read_db $::env(ECO_SOURCE)
source flow/corners.tcl
source flow/wires.tcl
source flow/constraints.tcl
source flow/modes.tcl
set ::clock_tree_built 1
set_routing_layers -signal M2-M7 -clock M4-M7

# Time the routed wires with the sign-off extraction of each corner
# The flow's own extraction in one session of both corners read 100 ps of setup slack more than
# sign-off on the same wires, so repair works from sign-off's parasitics.
proc read_signoff_parasitics {parasitics} {
  foreach {corner name} {slow SS typ TT fast FF} {
    read_spef -corner $corner $parasitics/$name.spef
  }
}
# The parasitics go in ahead of the constraints, because the port budgets take their reference
# register from the clock arrivals at the time the constraints are read. Read on the routed database
# without parasitics, round 1 of run r18 took a register that sign-off's extraction put 21 ps later
# than the one sign-off takes at SS, and timed the hold of scan_in[2] at -1.6 ps where sign-off read
# -22.8 ps.
read_signoff_parasitics $parasitics
read_repair_constraints
set_propagated_clock [all_clocks]
foreach clock {core_clk fab_clk} {
  foreach {label pin} [array get ::clock_arrival::chosen $clock,*] {
    set label [lindex [split $label ,] 1]
    puts [format "Port budgets of %s refer to %s" $clock $label]
  }
}
proc report_corner_slack {stage} {
  foreach corner {slow typ fast} {
    set slacks {}
    foreach delay {max min} {
      set path_end [lindex [find_timing_paths -scenes $corner -path_delay $delay -sort_by_slack -group_path_count 1] 0]
      lappend slacks [expr {$path_end eq "" ? "none" : [format %.1f [get_property $path_end slack]]}]
    }
    puts "Corner $corner $stage: worst setup slack [lindex $slacks 0] ps, worst hold slack [lindex $slacks 1] ps"
  }
}
report_corner_slack "before the ECO"
report_tns -digits 1
report_tns -min -digits 1
set report $build/eco${round}_before.rpt
report_check_types -max_slew -max_capacitance -violators > $report
foreach corner {slow typ fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    -format full_clock_expanded >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 1 -format full_clock_expanded >> $report
}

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
set fillers_before [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    dict set fillers_before [$inst getName] "[$inst getLocation] [$master getName]"
  } else {
    dict set places_before [$inst getName] "[$inst getLocation] [$master getName]"
  }
}

# Find the drivers of clock pins over 55 ps at the typical corner
# Sign-off holds clock-pin slew to 60 ps at the typical corner, which neither the tree stage nor
# repair_design times. The drivers are sized up after the repairs, one size of their own kind, or two
# where a pin is over 65 ps, so that no swap comes between the parasitics and the repairs (a swap
# there stopped repair_design with EST-0104).
proc clock_slew_drivers {limit} {
  sta::set_cmd_scene [sta::find_scene typ]
  set drivers [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        set name [[$driver getInst] getName]
        set steps [expr {$slew > $limit + 10 ? 2 : 1}]
        if {![dict exists $drivers $name] || [lindex [dict get $drivers $name] 1] < $steps} {
          dict set drivers $name [list [$driver getInst] $steps]
        }
      }
      puts [format "Clock pin %s at %.1f ps" [get_full_name $pin] $slew]
    }
  }
  return [dict values $drivers]
}
set clock_drivers [clock_slew_drivers 55.0]
puts "[llength $clock_drivers] clock drivers have pins over 55 ps at the typical corner"

# Leave a clean database as it is
# A later round starts from the routed result of the one before, so it finds nothing to do once the
# fresh extraction meets every check.
set setup_worst [sta::worst_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
set slew_violators [sta::max_slew_violation_count]
set cap_violators [sta::max_capacitance_violation_count]
puts [format "Round %d starts at setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violators" $round \
  [expr {$setup_worst * 1e12}] [expr {$hold_worst * 1e12}] $slew_violators $cap_violators]
if {$setup_worst >= 0 && $hold_worst >= 0 && $slew_violators == 0 && $cap_violators == 0
    && [llength $clock_drivers] == 0} {
  puts "Round $round has nothing to repair"
  set channel [open $build/eco${round}_nets.txt w]
  close $channel
  write_db $::env(ECO_OUTPUT)
  return
}

# Repair slew, setup and hold on the extracted wires at every corner
# Slew and capacitance keep a margin of 10% and setup one of 15 ps, because the new cells' wires are
# only estimated; the routed result is timed again on a fresh extraction by the next round.
remove_fillers
global_route -start_incremental
# The placement estimate goes under sign-off's parasitics, so that a net that a repair changes is
# estimated from its placement again. Without a source the resizer fell back to wire load models
# (EST-0027), and in run r13 a new buffer's wire came out 126 ps slower at sign-off than the round had
# timed it. Estimated at the start of the round, ahead of the reports and the filler removal, the
# first repair stopped with EST-0104.
estimate_parasitics -placement
read_signoff_parasitics $parasitics
report_corner_slack "on sign-off's parasitics over the placement estimate"
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 15
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
# Functional hold and scan hops with 10 ps of margin each
# The earlier stages repair scan hops with 5 ps (flow/modes.tcl), which left 3 to 6 scan inputs
# 10 to 23 ps short at sign-off in run r18. Here the wires that are already there carry sign-off's
# extraction and only the new cells' wires are estimated, so one margin serves both kinds; the round
# found 26 scan hops to repair at 5 ps.
repair_hold_by_kind 10 10 10
repair_timing -setup -setup_margin 15 -skip_buffer_removal
report_corner_slack "after repair, new wires estimated"

# Size up the clock drivers found above
set ladders {
  {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
}
foreach driver $clock_drivers {
  lassign $driver inst steps
  set name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_\w+)$} $name -> size suffix]} {
    error "clock driver [$inst getName] is a $name"
  }
  set next ""
  foreach ladder $ladders {
    set index [lsearch -exact $ladder $size]
    if {$index >= 0} {
      set next [lindex $ladder [expr {min($index + $steps, [llength $ladder] - 1)}]]
    }
  }
  if {$next eq "" || $next eq $size} {
    error "clock driver [$inst getName] ($name) has no larger size"
  }
  $inst swapMaster [[ord::get_db] findMaster ${next}_$suffix]
  puts "Clock driver [$inst getName] from $name to ${next}_$suffix"
}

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

# Fill the rows again, and find the cells that changed, with the fill that is new
# The placer names each fill cell by its row and site and fills a gap the same way each time, so
# only the fill beside a change is new. Such fill puts decap M1 shapes beside cells that the ECO left
# alone, and the router then found pins of those cells without access (DRT-1231, run r12).
set micron [$block getDbUnitsPerMicron]
set fill_cells {}
foreach vt {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
set changed {}
set new_fill 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place "[$inst getLocation] [[$inst getMaster] getName]"
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    if {![dict exists $fillers_before $name] || [dict get $fillers_before $name] ne $place} {
      lappend changed [$inst getBBox]
      incr new_fill
    }
  } elseif {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    lappend changed [$inst getBBox]
  }
}
puts "[expr {[llength $changed] - $new_fill}] cells and $new_fill fill cells are new or changed"

# Take the wires off every net whose pins changed or moved
set after [net_pins]
set cleared [dict create]
dict for {name places} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $places} {
    dict set cleared $name 1
  }
}
puts "ECO touched [dict size $cleared] nets"

# Take the wires off the nets of each cell beside a changed one as well
# Such a cell's pins are given new access points, which the old wires at its other pins can block.
set reach [expr {int(0.5 * $micron)}]
set by_row [dict create]
foreach box $changed {
  dict lappend by_row [$box yMin] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $by_row [$box yMin]]} {
    continue
  }
  foreach span [dict get $by_row [$box yMin]] {
    if {[lindex $span 0] < [$box xMax] && [lindex $span 1] > [$box xMin]} {
      incr neighbours
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set cleared [$net getName] 1
        }
      }
      break
    }
  }
}
puts "$neighbours cells stand beside them"
set channel [open $build/eco${round}_nets.txt w]
foreach name [dict keys $cleared] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $channel $name
}
close $channel
puts "Took the wires off [dict size $cleared] nets"

global_route -end_incremental -congestion_report_file $build/congestion_eco$round.rpt
check_placement -verbose
write_db $::env(ECO_OUTPUT)
