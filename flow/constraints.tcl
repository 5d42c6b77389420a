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
# The reset ports are asynchronous and bounded by set_max_delay alone, so check_setup lists them and
# the first synchronizer stages that only they reach. Those are accepted and every other item stops.
proc require_constrained {} {
  set reset_ports {core_rst_n fab_rst_n}
  tee -variable setup_log {check_setup -verbose}
  set section ""
  set refused {}
  set accepted 0
  foreach line [split $setup_log "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Warning: There (?:are|is) \d+ input ports? missing set_input_delay} $line]} {
      set section inputs
    } elseif {[regexp {^Warning: There (?:are|is) \d+ unconstrained endpoints?} $line]} {
      set section endpoints
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section eq "inputs"} {
      if {$name ni $reset_ports} {
        lappend refused "input without delay: $name"
      } else {
        incr accepted
      }
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section eq "endpoints"} {
      set starts {}
      if {[llength [get_ports -quiet $name]] == 0} {
        foreach start [get_fanin -to [get_pins $name] -startpoints_only -flat] {
          lappend starts [get_full_name $start]
        }
      }
      set from_resets [expr {[llength $starts] > 0}]
      foreach start $starts {
        if {$start ni $reset_ports} {
          set from_resets 0
        }
      }
      if {$from_resets} {
        incr accepted
      } else {
        lappend refused "unconstrained endpoint: $name"
      }
    } else {
      lappend refused "check_setup: [string trim $line]"
      set section ""
    }
  }
  foreach item $refused {
    puts "  $item"
  }
  if {[llength $refused] > 0} {
    error "check_setup found [llength $refused] unconstrained items"
  }
  puts "check_setup is clean but for $accepted reset items bounded by set_max_delay"
}
