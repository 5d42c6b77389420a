# Clock insertion delay and skew

proc fail {message} {
  puts "check-clock-tree: FAIL $message"
  exit 1
}

# Read inputs
foreach name {CHECK_DB CHECK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(CHECK_DB)
set corner $::env(CHECK_CORNER)
if {![file exists $database]} {
  fail "$database not found"
}
if {[lsearch {SS TT FF} $corner] < 0} {
  fail "corner $corner is not one of SS TT FF"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set project [file normalize [file join [file dirname [info script]] ..]]

# Derate the SRAM arcs for this corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]

puts "check-clock-tree: reading $database at $corner"
if {[catch {
  source $project/checks/views.tcl
  read_asap7_views $corner
  read_db $database
  set sdc $project/constraints/func.sdc
  if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
    set sdc $::env(CHECK_SDC)
  }
  read_sdc $sdc
} message]} {
  fail "could not read the design: $message"
}

# Annotate parasitics
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  puts "check-clock-tree: parasitics from $::env(CHECK_SPEF)"
  if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
    fail "could not read $::env(CHECK_SPEF): $message"
  }

  # A SPEF of another database leaves nets without parasitics, which OpenSTA then times as bare pins.
  # Only a net that drives nothing has no wire to extract, so the unannotated drivers must be exactly
  # the drivers of nets without a load.
  tee -quiet -variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "could not read the parasitic annotation report: [string trim $annotation]"
  }
  set loadless 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$drivers > 0 && $loads == 0} {
      incr loadless
    }
  }
  puts "check-clock-tree: $unannotated unannotated and $partial partly annotated drivers, $loadless nets drive nothing"
  if {$unannotated != $loadless || $partial != 0} {
    fail "$::env(CHECK_SPEF) leaves [expr {$unannotated - $loadless}] driven nets and $partial partly without parasitics, so it is not this database's extraction"
  }
} else {
  puts "check-clock-tree: note: no SPEF given, so the figures rest on parasitics estimated from placement"
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Find every clock pin of a register, clock gate or SRAM
set clock_pin_names {}
set sinks {}
foreach cell [get_cells *] {
  set reference [get_property $cell ref_name]
  if {![dict exists $clock_pin_names $reference]} {
    set names {}
    foreach library_pin [get_lib_pins -quiet */$reference/*] {
      if {[get_property $library_pin is_clock]} {
        lappend names [get_name $library_pin]
      }
    }
    dict set clock_pin_names $reference [lsort -unique $names]
  }
  set names [dict get $clock_pin_names $reference]
  if {[llength $names] == 0} {
    continue
  }
  if {[get_property $cell is_memory]} {
    set group sram
  } elseif {[get_property $cell is_clock_gate]} {
    set group icg
  } else {
    set group flop
  }
  foreach name $names {
    lappend sinks [list [get_pins [get_full_name $cell]/$name] $group]
  }
}
puts "check-clock-tree: [llength $sinks] clock pins of registers, clock gates and SRAMs"

# Walk up from a clock pin to the port
# The walk passes each buffer, inverter or clock gate through its input that carries a clock, and
# records the cell. It returns port when the pin hangs on the port's own net.
proc net_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return {}
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] > 0} {
    return [list cell [get_cells -of_objects [lindex $driver 0]]]
  }
  set port [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $port] > 0} {
    return [list port [lindex $port 0]]
  }
  return {}
}

array set tree_cell {}
proc trace_up {pin} {
  set driver [net_driver $pin]
  if {[llength $driver] == 0} {
    return none
  }
  lassign $driver kind object
  if {$kind eq "port"} {
    return port
  }
  set name [get_full_name $object]
  if {[info exists ::tree_cell($name)]} {
    return cell
  }
  set ::tree_cell($name) [get_property $object ref_name]
  foreach input [get_pins -of_objects $object -filter "direction == input"] {
    if {[llength [get_property $input clocks]] > 0} {
      trace_up $input
      break
    }
  }
  return cell
}

# Collect each clock's sinks
set failures {}
set unclocked {}
set on_port {}
array set arrivals {}
array set sink_count {}
foreach sink $sinks {
  lassign $sink pin group
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] == 0 || ![string is double -strict $arrival]} {
    lappend unclocked "[get_full_name $pin] ($group)"
    continue
  }
  if {[trace_up $pin] eq "port"} {
    lappend on_port [get_full_name $pin]
  }
  foreach clock $clocks {
    set name [get_name $clock]
    lappend arrivals($name,$group) [list $arrival [get_full_name $pin]]
    incr sink_count($name)
  }
}

# Judge the tree's structure
set buffers 0
set gates 0
foreach name [array names tree_cell] {
  if {[string match ICG* $tree_cell($name)]} {
    incr gates
  } else {
    incr buffers
  }
}
puts "check-clock-tree: $buffers buffers and inverters and $gates clock gates in the trees"
if {$buffers == 0} {
  lappend failures "no buffer or inverter drives a clock pin, so $database has no clock tree"
}
if {[llength $unclocked] > 0} {
  lappend failures "[llength $unclocked] clock pins get no clock"
  foreach pin [lrange $unclocked 0 9] {
    puts "check-clock-tree:   unclocked $pin"
  }
}
if {$buffers > 0 && [llength $on_port] > 0} {
  lappend failures "[llength $on_port] clock pins hang on a clock port's net ahead of the tree"
  foreach pin [lrange $on_port 0 9] {
    puts "check-clock-tree:   on the port net $pin"
  }
}

# Take the worst setup skew of every clock from one report
# The report's -clocks option fails in this OpenSTA, so the report covers all clocks and is split here.
tee -quiet -variable skew_report {report_clock_skew -setup -digits 1}
set skew_lines {}
set skew_clock ""
foreach line [split $skew_report "\n"] {
  set line [string trim $line]
  if {[regexp {^Clock (\S+)} $line -> skew_clock]} {
    continue
  }
  if {$skew_clock ne "" && $line ne "" && ![string match "--*" $line]} {
    dict lappend skew_lines $skew_clock $line
  }
}

# Report each clock's insertion delay and spread
proc summary {entries} {
  set values {}
  foreach entry $entries {
    lappend values [lindex $entry 0]
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

puts "check-clock-tree: late rise arrival at $corner, ps"
puts [format "check-clock-tree: %-9s %-9s %6s %8s %8s %8s %8s" clock sinks count min mean max spread]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  if {![get_property $clock is_propagated]} {
    lappend failures "clock $name is not propagated"
  }
  if {![info exists sink_count($name)]} {
    lappend failures "clock $name reaches no register"
    continue
  }
  foreach {group label} {flop flops icg "ICG CLK" sram "SRAM CLK" registers registers} {
    if {$group eq "registers"} {
      set entries {}
      foreach part {flop sram} {
        if {[info exists arrivals($name,$part)]} {
          lappend entries {*}$arrivals($name,$part)
        }
      }
    } elseif {[info exists arrivals($name,$group)]} {
      set entries $arrivals($name,$group)
    } else {
      continue
    }
    if {[llength $entries] == 0} {
      continue
    }
    lassign [summary $entries] count low mean high
    puts [format "check-clock-tree: %-9s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $name $label $count $low $mean $high \
      [expr {$high - $low}]]
    if {$low <= 0.0} {
      lappend failures "clock $name reaches a $group pin with no insertion delay, so its clock is ideal there"
    }
  }

  # Show the ends of the register spread
  set ordered [lsort -real -index 0 $entries]
  if {[llength $ordered] > 4} {
    set ordered [concat [lrange $ordered 0 1] [lrange $ordered end-1 end]]
  }
  foreach entry $ordered {
    puts [format "check-clock-tree:   %-9s %8.1f at %s" $name [lindex $entry 0] [lindex $entry 1]]
  }

  # Give the worst setup skew between a launching and a capturing register
  set lines {}
  if {[dict exists $skew_lines $name]} {
    set lines [dict get $skew_lines $name]
  }
  set skew [lsearch -inline -regexp $lines {setup skew$}]
  if {$skew eq ""} {
    lappend failures "no setup skew reported for clock $name"
    continue
  }
  puts [format "check-clock-tree: %-9s worst setup skew %.1f ps, uncertainty and CRPR included" $name [lindex $skew 0]]
  foreach line $lines {
    if {[regexp {latency|uncertainty|CRPR} $line]} {
      puts "check-clock-tree:   $line"
    }
  }
}

# Judge
# No skew or insertion limit for the whole tree follows from the specification. Its clock uncertainties
# stand for jitter and for the tree before it is built, and with propagated clocks the slack of every
# path already counts the skew between its own two registers. The figures are therefore reported, and
# only what every tree must do is judged: it exists, each clock pin of a register, clock gate or SRAM
# gets a propagated clock through it, and no clock pin is left without one.
puts "check-clock-tree: note: the specification gives no skew or insertion limit for the whole tree, so these figures are reported and not judged"
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "check-clock-tree: FAIL at $corner, $failure"
  }
  fail "[llength $failures] clock tree items missed at $corner"
}
puts "check-clock-tree: PASS at $corner, every clock pin is clocked through a propagated tree"
