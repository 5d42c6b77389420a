# Clock tree

set build $::env(FLOW_BUILD)
read_db $build/placed.odb
source flow/corners.tcl
source flow/wires.tcl
source flow/constraints.tcl
source flow/modes.tcl
read_repair_constraints

# Buffer the scan enable and every other net that breaks a slew or capacitance limit
estimate_parasitics -placement
repair_design
puts "scan_en drives [llength [[[ord::get_db_block] findNet scan_en] getITerms]] pins"

# Take the SRAM clock pins off their nets
# The tree builder would hang them on a macro tree of their own, clocked apart from the registers
# that talk to them. They go back on the register tree once it is built.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend macro_clock_pins $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
puts "Took [expr {[llength $macro_clock_pins] / 2}] SRAM clock pins off the clock nets"

# Estimate the tree's wires on M5, where its trunks run
# The platform's default of 51 ohm/um is the resistance of the lower layers, and M5 has 19.
set_wire_rc -clock -layer M5

# Build both trees with large LVT buffers at the roots
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

set_propagated_clock [all_clocks]

# Shorten the tree builder's delay chains
# The builder balances the gated branches with chains of delay buffers and overshoots. With every
# chain kept, the ungated registers were clocked 200 ps after the acquisition unit's, so the port
# registers missed hold at the fast corner by more than setup could give. Buffers are taken out of the
# chain whose registers lie furthest above the mean of the registers that no chain feeds, one chain a
# round, until every chain is within 20 ps of that mean.
proc register_latencies {} {
  sta::worst_slack_cmd max
  set latencies [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
    if {$path ne "NULL"} {
      dict set latencies [get_full_name $pin] [expr {[$path arrival] * 1e12}]
    }
  }
  return $latencies
}

proc registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|ICG)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master_name]} {
        lappend found [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $found
}

proc delay_chains {} {
  set chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "delaybuf_*" [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match "delaybuf_*" [[$driver getInst] getName]]} {
      continue
    }
    set chain [list $inst]
    while {1} {
      set output [[[lindex $chain end] findITerm Y] getNet]
      set next ""
      foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal] && [string match "delaybuf_*" [[$iterm getInst] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq "" || [llength [$output getITerms]] != 2} {
        break
      }
      lappend chain $next
    }
    lappend chains $chain
  }
  return $chains
}

proc remove_chain_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

set removed 0
for {set round 0} {$round < 20} {incr round} {
  estimate_parasitics -placement
  set latencies [register_latencies]
  set chains [delay_chains]
  set chained [dict create]
  set means {}
  foreach chain $chains {
    set below {}
    foreach pin [registers_below [[[lindex $chain end] findITerm Y] getNet]] {
      if {[dict exists $latencies $pin]} {
        lappend below $pin
        dict set chained $pin 1
      }
    }
    set sum 0.0
    foreach pin $below {
      set sum [expr {$sum + [dict get $latencies $pin]}]
    }
    lappend means [expr {$sum / max(1, [llength $below])}]
  }
  set free_sum 0.0
  set free_count 0
  dict for {pin latency} $latencies {
    if {![dict exists $chained $pin]} {
      set free_sum [expr {$free_sum + $latency}]
      incr free_count
    }
  }
  if {$free_count == 0} {
    error "every register lies below a delay chain, so no target latency exists"
  }
  set target [expr {$free_sum / $free_count}]
  set worst ""
  set worst_excess 0.0
  foreach chain $chains mean $means {
    if {$mean - $target > $worst_excess} {
      set worst $chain
      set worst_excess [expr {$mean - $target}]
    }
  }
  puts [format "Round %d: %d chains, worst %.1f ps above the free registers' mean" $round [llength $chains] $worst_excess]
  if {$worst_excess < 20.0} {
    break
  }
  set count [expr {min([llength $worst], max(1, int($worst_excess / 18.0)))}]
  foreach buffer [lrange $worst 0 [expr {$count - 1}]] {
    remove_chain_buffer $buffer
    incr removed
  }
}
puts "Removed $removed delay buffers"
detailed_placement

# Give each SRAM a clock buffer of its own on the register tree
# Each SRAM clock pin loads 25 fF, as much as thirty flops, so a shared leaf would slow its registers.
# The SRAM is clocked 30 ps ahead of the earliest register that drives its inputs, because its 50 ps
# hold time otherwise took two hold buffers an input at the fast corner, on nets that also carry
# setup paths. The new BUFx12f stands beside the pins and is driven from the input of the tree buffer
# below the SRAM's former net, with no clock gate between, whose arrival suits that target best.
proc pin_arrival {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

set micron [$block getDbUnitsPerMicron]
set added 0
set macros [dict create]
foreach {iterm root_name} $macro_clock_pins {
  dict lappend macros [[$iterm getInst] getName] $iterm
  dict set roots [[$iterm getInst] getName] $root_name
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set buffer_delay 45.0
set lead 30.0
dict for {macro_name iterms} $macros {
  set root_name [dict get $roots $macro_name]
  set pin_box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Find the earliest register that drives the SRAM
  set data_pins [get_pins -of_objects [get_cells $macro_name] -filter "direction == input"]
  set earliest ""
  foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
    if {![string match */CLK [get_full_name $start]]} {
      continue
    }
    set arrival [pin_arrival $start]
    if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
      set earliest $arrival
    }
  }
  if {$earliest eq ""} {
    error "no register drives $macro_name"
  }
  set target [expr {$earliest - $lead - $buffer_delay}]

  # Pick the tree buffer below the former net whose input arrives latest without passing the target
  set nets [list [$block findNet $root_name]]
  set best_driver ""
  set best_arrival 0.0
  set first_driver ""
  set first_arrival 0.0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match "BUF*" [[$inst getMaster] getName]]} {
        continue
      }
      lappend nets [[$inst findITerm Y] getNet]
      set arrival [pin_arrival [get_pins [$inst getName]/A]]
      if {$arrival eq ""} {
        continue
      }
      if {$first_driver eq "" || $arrival < $first_arrival} {
        set first_driver $inst
        set first_arrival $arrival
      }
      if {$arrival <= $target && ($best_driver eq "" || $arrival > $best_arrival)} {
        set best_driver $inst
        set best_arrival $arrival
      }
    }
  }
  if {$best_driver eq ""} {
    if {$first_driver eq ""} {
      error "no tree buffer below $root_name for $macro_name"
    }
    set best_driver $first_driver
    set best_arrival $first_arrival
  }

  # Place the copy beside the pins, on the channel side of the macro
  set trunk [[$best_driver findITerm A] getNet]
  set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$added"]
  set leaf [odb::dbNet_create $block "clknet_macro_$added"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $leaf
  foreach iterm $iterms {
    $iterm connect $leaf
  }
  set macro_box [[lindex $iterms 0] getInst]
  set macro_box [$macro_box getBBox]
  set offset [expr {3 * $micron}]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set offset [expr {-$offset - [$buffer_master getWidth]}]
  }
  $buffer setLocation [expr {$pin_x + $offset}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s on %s from %s, input at %.0f ps for a target of %.0f, earliest driving register at %.0f" \
    $macro_name [$buffer getName] [$trunk getName] $best_arrival $target $earliest]
  incr added
}
global_connect

# Estimate the wires again before the clock-net repair, which stops on the stale estimate (EST-0104)
estimate_parasitics -placement
repair_clock_nets
detailed_placement
set_propagated_clock [all_clocks]


# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_repair_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -digits 1 -format full_clock_expanded > $build/cts_before_repair.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 -format full_clock_expanded >> $build/cts_before_repair.rpt

# Count the hold misses before repair by kind of endpoint and by the clock gates at each end
proc gate_above {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return root
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver_inst getName]
    }
    set input [$driver_inst findITerm A]
    if {$input eq "NULL"} {
      return root
    }
    set net [$input getNet]
  }
  return root
}
proc db_inst_of {pin} {
  if {[catch {get_cells -of_objects $pin} cells] || [llength $cells] != 1} {
    return NULL
  }
  return [sta::sta_to_db_inst $cells]
}
proc count_hold_misses {block corner} {
  set counts [dict create]
  foreach path_end [find_timing_paths -corner $corner -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max 0] {
    set end_pin [get_property $path_end endpoint]
    set start_pin [get_property $path_end startpoint]
    set end_name [get_full_name $end_pin]
    set kind [expr {[string match */SI $end_name] ? "scan" : "data"}]
    set end_inst [db_inst_of $end_pin]
    set start_inst [db_inst_of $start_pin]
    if {$end_inst eq "NULL" || $start_inst eq "NULL" || [$end_inst findITerm CLK] eq "NULL"
        || [$start_inst findITerm CLK] eq "NULL"} {
      set branches port
    } else {
      set end_gate [gate_above $end_inst]
      set start_gate [gate_above $start_inst]
      if {$end_gate eq $start_gate} {
        set branches same
      } elseif {$start_gate eq "root" || $end_gate eq "root"} {
        set branches "gated and free"
      } else {
        set branches "two gates"
      }
    }
    dict incr counts "$kind, $branches"
  }
  dict for {key count} $counts {
    puts [format "Hold misses before repair at %s: %5d %s" $corner $count $key]
  }
}
foreach corner {typ fast} {
  if {[catch {count_hold_misses $block $corner} message]} {
    puts "Hold misses before repair at $corner not counted: $message"
  }
}

# Repair setup, then hold with margin, against propagated clocks at both corners
repair_timing -setup -setup_margin 0
# Let hold repair use the kit's hold buffers, which the general list bars with the other xp cells
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
# Repair functional hold with 15 ps of margin, then the scan hops with 5 ps (flow/modes.tcl)
repair_hold_by_kind 15 5 40
detailed_placement
check_placement -verbose

# Summarize the tree and the slack
report_clock_skew
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $build/cts.odb
