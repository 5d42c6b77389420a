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

# Take the units that make report-units traced through the netlist, where given
# Only registers keep their unit's name in the flat netlist, so without the map most logic is other.
set traced [dict create]
if {[info exists ::env(PICTURE_UNITS)] && $::env(PICTURE_UNITS) ne ""} {
  set map [open $::env(PICTURE_UNITS)]
  foreach line [split [read $map] "\n"] {
    if {[llength $line] == 2} {
      dict set traced [lindex $line 0] [lindex $line 1]
    } elseif {[string trim $line] ne ""} {
      error "unreadable line in $::env(PICTURE_UNITS): $line"
    }
  }
  close $map
  puts "picture: [dict size $traced] cells with a traced unit"
}
set categories {
  input_stage input_stage delay_line delay_line acquire acquisition acquire.stokes acquisition
  acquire.rotation acquisition acquire.training acquisition acquire.rls rls filter_unit.filter filter
  filter_unit.lms lms output_stage output_stage sequencer control tap_store control config_regs control
  parser control framer control fabric fabric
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
  set unit [unit_of $inst]
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  if {$unit ne "macro" && [dict size $traced] > 0} {
    if {![dict exists $traced $name]} {
      error "no traced unit for $name"
    }
    set unit other
    if {[dict exists $categories [dict get $traced $name]]} {
      set unit [dict get $categories [dict get $traced $name]]
    }
  }
  puts $out "$unit [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]"
}
close $out
