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

# Read the design at the typical corner with its built tree
if {[catch {
  source $project/checks/views.tcl
  set tree_cells [read_typical_design $project $::env(CHECK_DB)]
} message]} {
  fail "could not read the design: $message"
}
puts "Tree buffers and inverters $tree_cells"

# Annotate the window's activity
if {[catch {read_vcd -scope $::env(CHECK_SCOPE) $::env(CHECK_VCD)} message]} {
  fail "could not read $::env(CHECK_VCD): $message"
}
report_activity_annotation
report_power -digits 4
