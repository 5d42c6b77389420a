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
if {[catch {
  source $project/checks/views.tcl
  read_asap7_views TT
  read_db $::env(CHECK_DB)
  read_sdc $project/constraints/func.sdc
} message]} {
  fail "could not read the design: $message"
}
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Annotate the window's activity
if {[catch {read_vcd -scope $::env(CHECK_SCOPE) $::env(CHECK_VCD)} message]} {
  fail "could not read $::env(CHECK_VCD): $message"
}
report_activity_annotation
report_power
