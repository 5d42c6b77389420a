# Macro row

set build $::env(FLOW_BUILD)
read_db $build/floorplan.odb

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]

# Find the macros of one master, in name order
proc macros_of {block master_name count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master_name, found [llength $found]"
  }
  set insts {}
  foreach pair [lsort -index 0 $found] {
    lappend insts [lindex $pair 1]
  }
  return $insts
}

set delay_line [macros_of $block fakeram_256x128 3]
set training [macros_of $block fakeram7_128x64 1]
set rls [macros_of $block fakeregfile_32x46 2]
set tap_store [macros_of $block fakeram7_64x256 2]

# Size the six channels from the row width
set columns [list {*}$delay_line $training [lindex $rls 0] {*}$tap_store]
set macro_width 0.0
foreach inst $columns {
  set macro_width [expr {$macro_width + double([[$inst getMaster] getWidth]) / $micron}]
}
set channel [expr {min(12.0, ($core_right - $core_left - $macro_width) / 6)}]
puts [format "Macro row %.2f um of macros in a %.2f um core, channels %.2f um" \
  $macro_width [expr {$core_right - $core_left}] $channel]
if {$channel < 10.0} {
  error "the core is too narrow for the macro row and 10 um channels"
}

# Place one macro with its top on the core's north edge
# Aim one M4 pitch low, because place_macro snaps the pins to the nearest M4 track and can
# otherwise push the macro past the core edge.
proc place_north {inst x top orientation} {
  set micron [[$inst getBlock] getDbUnitsPerMicron]
  set height [expr {double([[$inst getMaster] getHeight]) / $micron}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$top - $height - 0.048}]] -orientation $orientation
  $inst setPlacementStatus LOCKED
  return [expr {double([[$inst getMaster] getWidth]) / $micron}]
}

# Place the delay line and training memory with pins east
set x $core_left
foreach inst [list {*}$delay_line $training] {
  set x [expr {$x + [place_north $inst $x $core_top MY] + $channel}]
}

# Stack the two RLS register files with pins east
set rls_height [expr {double([[[lindex $rls 0] getMaster] getHeight]) / $micron}]
place_north [lindex $rls 0] $x $core_top MY
set width [place_north [lindex $rls 1] $x [expr {$core_top - $rls_height}] MY]
set x [expr {$x + $width + $channel}]

# Place the tap store with pins west
foreach inst $tap_store {
  set x [expr {$x + [place_north $inst $x $core_top R0] + $channel}]
}

# Check the row is legal
set upright {R0 MY MX R180}
foreach inst [list {*}$columns [lindex $rls 1]] {
  set box [$inst getBBox]
  if {[$inst getOrient] ni $upright} {
    error "[$inst getName] is not upright"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  puts [format "  %-32s %-18s %4s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
}

# Keep cells 2 um off every macro
set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep logic out of each channel mouth, where the channel's wires leave for the logic below.
set mouth_depth 5.0
set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $columns]
for {set index 0} {$index < [llength $row] - 1} {incr index} {
  set left [[lindex $row $index] getBBox]
  set right [[lindex $row [expr {$index + 1}]] getBBox]
  set opening [expr {max([$left yMin], [$right yMin])}]
  if {[lindex $row $index] eq [lindex $rls 0]} {
    set opening [expr {max([[[lindex $rls 1] getBBox] yMin], [$right yMin])}]
  }
  if {[lindex $row [expr {$index + 1}]] eq [lindex $rls 0]} {
    set opening [expr {max([$left yMin], [[[lindex $rls 1] getBBox] yMin])}]
  }
  set blockage [odb::dbBlockage_create $block [$left xMax] [expr {$opening - int($mouth_depth * $micron)}] \
    [$right xMin] $opening]
  $blockage setSoft
}

# Check that no two macros overlap
set placed [list {*}$columns [lindex $rls 1]]
foreach first $placed {
  foreach second $placed {
    if {$first eq $second} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "[$first getName] overlaps [$second getName]"
    }
  }
}
puts "Macro placement is legal"

write_db $build/macros.odb
