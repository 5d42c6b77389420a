# Standard-cell power of one activity window

proc fail {message} {
  puts "check-idle-power: FAIL $message"
  exit 1
}

foreach name {CHECK_DB CHECK_VCD CHECK_SCOPE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set project [file normalize [file join [file dirname [info script]] ..]]

# Read the design at the typical corner
set ::env(SIGNOFF_ROLE) typical
if {[catch {
  source $project/checks/views.tcl
  read_asap7_views TT
  read_db $::env(CHECK_DB)
  read_sdc $project/constraints/func.sdc
} message]} {
  fail "could not read the design: $message"
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Count the clock tree's buffers and inverters
set tree_cells 0
foreach cell [get_cells -filter "is_buffer || is_inverter" *] {
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $input clocks]] > 0} {
      incr tree_cells
    }
  }
}
puts "Tree buffers and inverters $tree_cells"

# Propagate the clocks through a built tree only
# Before the tree is built, each clock port drives thousands of clock pins on one net. Its propagated
# slew would be several ns and would multiply the registers' internal power, so the clocks stay ideal.
if {$tree_cells > 0} {
  set_propagated_clock [all_clocks]
}

# Annotate the window's activity
if {[catch {read_vcd -scope $::env(CHECK_SCOPE) $::env(CHECK_VCD)} message]} {
  fail "could not read $::env(CHECK_VCD): $message"
}
report_activity_annotation
report_power -digits 4
