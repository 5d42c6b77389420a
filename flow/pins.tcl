# Pins by side

set build $::env(FLOW_BUILD)
read_db $build/macros.odb

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_right [expr {double([$die xMax]) / $micron}]
set core_left [expr {double([$core xMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]

# Expand a bus into its bits, lowest first
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Bottom edge of the outermost macro column on one side, which the side pins must stay under
proc outer_macro_floor {block side} {
  set outer NULL
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$outer eq "NULL"} {
      set outer $inst
    } elseif {$side eq "west" && [$box xMin] < [[$outer getBBox] xMin]} {
      set outer $inst
    } elseif {$side eq "east" && [$box xMax] > [[$outer getBBox] xMax]} {
      set outer $inst
    }
  }
  if {$outer eq "NULL"} {
    error "no macro is placed"
  }
  set floor [[$outer getBBox] yMin]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] == [[$outer getBBox] xMin]} {
      set floor [expr {min($floor, [$box yMin])}]
    }
  }
  return [expr {double($floor) / [$block getDbUnitsPerMicron]}]
}

# Spread pins evenly on M4 tracks between two heights of a side edge
proc place_side {names x low high} {
  set pitch 0.048
  set step [expr {$pitch * max(2, floor(($high - $low) / ([llength $names] + 1) / $pitch))}]
  set y [expr {0.012 + $pitch * round(($low + ($high - $low - $step * ([llength $names] - 1)) / 2) / $pitch)}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.3 0.024} -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

# Place samples in on the west edge, under the delay line
set samples [list smp_valid {*}[bits smp_data 64]]
place_side $samples 0.15 [expr {$core_bottom + 2}] [expr {[outer_macro_floor $block west] - 4}]
puts "Placed [llength $samples] pins on the west edge"

# Place symbols out on the east edge, under the tap store
set symbols [list sym_valid {*}[bits sym_data 40] {*}[bits sym_onu 8]]
place_side $symbols [expr {$die_right - 0.15}] [expr {$core_bottom + 2}] [expr {[outer_macro_floor $block east] - 4}]
puts "Placed [llength $symbols] pins on the east edge"

# Place each compute chain's scan pair at the middle of its sixteenth of the core
set taken {}
set chain_width [expr {($core_right - $core_left) / 16}]
for {set chain 0} {$chain < 16} {incr chain} {
  set middle [expr {$core_left + ($chain + 0.5) * $chain_width}]
  foreach {name offset} [list "scan_in\[$chain\]" -0.48 "scan_out\[$chain\]" 0.48] {
    set x [expr {0.012 + 0.048 * round(($middle + $offset) / 0.048)}]
    place_pin -pin_name $name -layer M5 -location [list $x 0.15] -pin_size {0.024 0.3} -force_to_die_boundary
    lappend taken $x
  }
}

# Place the fabric streams, clocks, resets and test pins as one group at the middle of the south edge
set south [list ctl_in_valid ctl_in_last {*}[bits ctl_in_data 32] ctl_in_ready \
  fab_clk fab_rst_n "scan_in\[16\]" "scan_out\[16\]" core_clk core_rst_n scan_en scan_mode \
  ctl_out_valid ctl_out_last {*}[bits ctl_out_data 32] ctl_out_ready]
set step 0.48
set x [expr {0.012 + 0.048 * round(($core_left + $core_right - $step * [llength $south]) / 2 / 0.048)}]
foreach name $south {
  foreach used $taken {
    if {abs($used - $x) < 0.4} {
      set x [expr {$x + $step}]
    }
  }
  place_pin -pin_name $name -layer M5 -location [list $x 0.15] -pin_size {0.024 0.3} -force_to_die_boundary
  set x [expr {$x + $step}]
}
puts "Placed [expr {[llength $south] + 32}] pins on the south edge"

# Check that every port has a pin inside the die
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
      error "pin of [$bterm getName] lies outside the die"
    }
  }
}

write_db $build/pins.odb
