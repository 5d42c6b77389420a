# Constraint reader

# Read a mode's constraints, and stop on any name that matches nothing, because such a line
# silently drops its constraint.
proc read_mode_constraints {sdc_file} {
  tee -variable sdc_log [list read_sdc $sdc_file]
  set missing [regexp -all -inline -line {^.*not found.*$} $sdc_log]
  if {[llength $missing] > 0} {
    foreach line $missing {
      puts "  $line"
    }
    error "$sdc_file names [llength $missing] objects that do not exist"
  }
  puts "Read $sdc_file with every name matched"
}

# Stop on an endpoint without a check or a port without a budget
proc require_constrained {} {
  if {![check_setup -verbose]} {
    error "check_setup found unconstrained paths"
  }
  puts "check_setup is clean"
}
