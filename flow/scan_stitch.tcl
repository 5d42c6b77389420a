# Scan chain stitching

set build $::env(FLOW_BUILD)
read_db $build/place_global.odb

set block [ord::get_db_block]

# Find the clock port behind a flop, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Tell whether a clock gate lies between a flop and its clock port
proc clock_gated {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Sort the scan flops by clock domain
set domains [dict create core_clk {} fab_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "[$inst getName] is clocked from '$port', which is neither core_clk nor fab_clk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $x $y $inst]
}
puts "Scan flops: [llength [dict get $domains core_clk]] on core_clk, [llength [dict get $domains fab_clk]] on fab_clk"

# Order one chain as a loop that starts and ends at the south edge: up the west half, down the east half.
# A synchronizer's first stage never ends a chain, because its output would then reach a port untimed.
# The chain ends on a flop without a clock gate where one is near the end, because the last flop counts
# among the port registers, and a gated one was clocked 60 ps ahead of their mean (run r11).
proc chain_order {flops} {
  set by_x [lsort -integer -index 0 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
  set order {}
  foreach flop [concat $up $down] {
    lappend order [lindex $flop 2]
  }
  set index ""
  set length [llength $order]
  for {set candidate [expr {$length - 1}]} {$candidate > 0 && $candidate >= $length - 200} {incr candidate -1} {
    set flop [lindex $order $candidate]
    if {![string match *sync_first* [$flop getName]] && ![clock_gated [[$flop findITerm CLK] getNet]]} {
      set index $candidate
      break
    }
  }
  if {$index eq ""} {
    for {set index [expr {$length - 1}]} {$index > 0} {incr index -1} {
      if {![string match *sync_first* [[lindex $order $index] getName]]} {
        break
      }
    }
  }
  set last [lindex $order end]
  lset order end [lindex $order $index]
  lset order $index $last
  if {[string match *sync_first* [[lindex $order end] getName]]} {
    error "chain of [llength $order] flops can only end on a synchronizer first stage"
  }
  return $order
}

# Get a driven net on an output pin, creating one if the pin is open
proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Remove a net that nothing reads any more, with the tie cells and buffers that drove only it
# The RTL ties each scan_out low through a port buffer, and that buffer would otherwise stay as a
# second driver of a net with the port's name.
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      error "scan_out driver [$inst getName] ($master) is neither a tie cell nor a buffer"
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

# Stitch one chain between its ports, removing the tie cell that held the output low
proc stitch {block order number} {
  set scan_in [$block findBTerm "scan_in\[$number\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$number\]"]
    $scan_in connect $net
  }
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [output_net $block [$flop findITerm QN]]
  }
  set scan_out [$block findBTerm "scan_out\[$number\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL"} {
    remove_dead_drivers $old
  }
  $scan_out connect $net
}

# Split the compute flops into sixteen chains by position, west to east
set core_flops [lsort -integer -index 0 [dict get $domains core_clk]]
set count [llength $core_flops]
for {set chain 0} {$chain < 16} {incr chain} {
  set first [expr {$chain * $count / 16}]
  set last [expr {($chain + 1) * $count / 16 - 1}]
  set order [chain_order [lrange $core_flops $first $last]]
  stitch $block $order $chain
  set end [lindex $order end]
  puts "  chain $chain core_clk [llength $order] flops, ends on [$end getName], gated [clock_gated [[$end findITerm CLK] getNet]]"
}

# Put every fabric flop on chain 16
set order [chain_order [dict get $domains fab_clk]]
stitch $block $order 16
puts "  chain 16 fab_clk [llength $order] flops, ends on [[lindex $order end] getName]"

write_db $build/scan_stitch.odb
