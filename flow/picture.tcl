# Cell boxes for the layout picture

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Name the unit of each cell from its instance path
proc unit_of {inst} {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  foreach {pattern unit} {
    filter_unit.filter.* filter filter_unit.lms.* lms acquire.rls* rls acquire.* acquisition
    delay_line.* delay_line input_stage.* input_stage output_stage.* output_stage fabric.* fabric
    sequencer.* control tap_store.* control config_regs.* control parser.* control framer.* control
  } {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  return other
}

# Write one line a placed cell
set out [open $::env(PICTURE_BOXES) w]
set box [$block getDieArea]
puts $out "die [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]"
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts $out "[unit_of $inst] [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]"
}
close $out
