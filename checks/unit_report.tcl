# Instances, nets and power for the unit report

proc fail {message} {
  puts "report-units: FAIL $message"
  exit 1
}

foreach name {CHECK_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set project [file normalize [file join [file dirname [info script]] ..]]

# Read the design at the typical corner with its built tree
if {[catch {
  source $project/checks/views.tcl
  set tree_cells [read_typical_design $project $::env(CHECK_DB)]
} message]} {
  fail "could not read the design: $message"
}
puts "Tree buffers and inverters $tree_cells"

# Write every instance and every signal net
# An instance is on the clock network when all of its outputs carry a clock, which is the rule that
# report_power uses for its Clock group. Its clock inputs name the pins whose internal power is traced.
if {[info exists ::env(CHECK_GRAPH)] && $::env(CHECK_GRAPH) ne ""} {
  set out [open $::env(CHECK_GRAPH) w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $out "INST [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus]"
  }
  foreach cell [get_cells *] {
    set on_clock 1
    set clock_inputs {}
    foreach pin [get_pins -of_objects $cell] {
      set direction [get_property $pin direction]
      if {$direction eq "output" && ![sta::is_clock $pin]} {
        set on_clock 0
      } elseif {$direction eq "input" && [sta::is_clock $pin]} {
        lappend clock_inputs [get_property $pin lib_pin_name]
      }
    }
    puts $out "CELL [get_full_name $cell] $on_clock [join $clock_inputs ,]"
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[$iterm getIoType]:[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "PORT_[$bterm getIoType]:[$bterm getName]"
    }
    puts $out "NET [$net getName] [join $pins]"
  }
  close $out
  puts "Wrote the instances and nets to $::env(CHECK_GRAPH)"
}

if {![info exists ::env(CHECK_VCD)] || $::env(CHECK_VCD) eq ""} {
  exit 0
}

# Annotate the window's activity
if {[catch {read_vcd -scope $::env(CHECK_SCOPE) $::env(CHECK_VCD)} message]} {
  fail "could not read $::env(CHECK_VCD): $message"
}
report_activity_annotation

# Trace the internal power of every pin while the design's power is found
# The trace is the only place where the clock pin of a register shows its own part of the register's
# internal power, so it is parsed for those pins. Its lines begin with "power: ".
sta::set_debug power 2
set design [sta::design_power [sta::cmd_scene]]
sta::set_debug power 0

# Write the power of the design and of every instance
set out [open $::env(CHECK_POWER) w]
puts $out "DESIGN $design"
foreach cell [get_cells *] {
  puts $out "POWER [get_full_name $cell] [sta::instance_power $cell [sta::cmd_scene]]"
}
close $out
report_power -digits 4
