# Vt swap on the routed database

# Closes the setup misses that the last ECO round leaves by giving cells on the failing paths the
# SLVT flavour of their own size. In ASAP7 the RVT, LVT and SLVT cells of one size have the same
# outline and the same pin shapes and differ only in their Vt implant shape, so every wire and every
# access point stays as routed and nothing is routed again. The wires' parasitics are sign-off's
# extraction of this very routing, so the figures that the stage ends on are what sign-off reads,
# apart from the input capacitance of the swapped pins, which the timing below already carries.
set build $::env(FLOW_BUILD)
read_db $::env(ECO_SOURCE)
source flow/corners.tcl
source flow/wires.tcl
source flow/constraints.tcl
source flow/modes.tcl
set ::clock_tree_built 1

# Sign-off's parasitics go in ahead of the constraints, as in flow/eco.tcl, so that the port budgets
# take their reference register from extracted arrivals
foreach {corner name} {slow SS typ TT fast FF} {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$name.spef
}
read_repair_constraints
set_propagated_clock [all_clocks]

# Setup is closed with 5 ps to spare at the slow corner. A swap makes the cell faster at every
# corner, so hold is checked at each corner afterwards, and a swap on a path that then has less than
# 5 ps of hold is undone.
set setup_margin 5.0
set hold_margin 5.0
set block [ord::get_db_block]
set db [ord::get_db]

proc worst_slack {corner delay} {
  set path_end [lindex [find_timing_paths -scenes $corner -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  if {$path_end eq ""} {
    error "no $delay path at the $corner corner"
  }
  return [get_property $path_end slack]
}
proc report_state {label} {
  foreach corner {slow typ fast} {
    puts [format "Corner %s %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner $label \
      [worst_slack $corner max] [worst_slack $corner min]]
  }
  puts [format "%s: %d slew and %d capacitance violators" $label [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}
report_state "before the swaps"
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]

# The instances on a path's data part with the delay of their stage, the clock network left out
# A path's points may begin in the clock network, so they are taken from the startpoint on.
proc data_stages {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set stages {}
  set started 0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {!$started} {
      if {[get_full_name $pin] ne $start} {
        continue
      }
      set started 1
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && $previous ne "" && [$iterm isOutputSignal]} {
      lappend stages [list [$iterm getInst] [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  if {!$started} {
    error "path to [get_full_name [get_property $path_end endpoint]] does not pass its startpoint $start"
  }
  return $stages
}

# The SLVT master of an RVT or LVT cell, or NULL
proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $name -> base vt]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

# Swap one cell at a time on the worst path left, the slowest stage first, until every endpoint at
# the slow corner has the margin or has no cell left to swap
set swapped [dict create]
set stuck [dict create]
set start_time [clock seconds]
while {1} {
  set chosen ""
  foreach path_end [find_timing_paths -scenes slow -path_delay max -slack_max $setup_margin -sort_by_slack \
                      -group_path_count 500 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {![dict exists $stuck $endpoint]} {
      set chosen $path_end
      break
    }
  }
  if {$chosen eq ""} {
    break
  }
  set best ""
  set best_delay -1
  foreach stage [data_stages $chosen] {
    lassign $stage inst delay
    if {[faster_master $inst] ne "NULL" && $delay > $best_delay} {
      set best $inst
      set best_delay $delay
    }
  }
  if {$best eq ""} {
    dict set stuck $endpoint [get_property $chosen slack]
    continue
  }
  set old [[$best getMaster] getName]
  dict set swapped [$best getName] $old
  $best swapMaster [faster_master $best]
  if {[dict size $swapped] >= 2000} {
    error "2000 swaps did not close setup at the slow corner"
  }
}
puts [format "Swapped %d cells to SLVT in %d s" [dict size $swapped] [expr {[clock seconds] - $start_time}]]
dict for {endpoint slack} $stuck {
  puts [format "No cell left to swap on the path to %s at %.1f ps" $endpoint $slack]
}

# Undo the swaps on each path that has less than the hold margin at some corner
# The cells are collected at every corner before any swap is undone, because an undo changes the
# timing that the paths were found on.
set undo [dict create]
foreach corner {slow typ fast} {
  foreach path_end [find_timing_paths -scenes $corner -path_delay min -slack_max $hold_margin -sort_by_slack \
                      -group_path_count 1000 -endpoint_path_count 1] {
    foreach stage [data_stages $path_end] {
      set name [[lindex $stage 0] getName]
      if {[dict exists $swapped $name] && ![dict exists $undo $name]} {
        dict set undo $name 1
        puts [format "Undoing the swap of %s for hold to %s at the %s corner, %.1f ps" $name \
          [get_full_name [get_property $path_end endpoint]] $corner [get_property $path_end slack]]
      }
    }
  }
}
set undone [dict size $undo]
foreach name [dict keys $undo] {
  [$block findInst $name] swapMaster [$db findMaster [dict get $swapped $name]]
  dict unset swapped $name
}
puts "Undid $undone swaps for hold"

# Record the swaps, and hold slew and capacitance to what they were
set channel [open $build/eco_vt_swaps.txt w]
foreach name [lsort [dict keys $swapped]] {
  puts $channel "$name [dict get $swapped $name] [[[$block findInst $name] getMaster] getName]"
}
close $channel
report_state "after the swaps"
report_tns -digits 1
report_tns -min -digits 1
if {[sta::max_slew_violation_count] > $slew_before || [sta::max_capacitance_violation_count] > $cap_before} {
  error "the swaps added slew or capacitance violators"
}
report_checks -scenes slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  -format full_clock_expanded > $build/eco_vt_after.rpt
write_db $::env(ECO_OUTPUT)
