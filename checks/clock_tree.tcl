# Clock insertion delay and skew

# Every register of a clock must see its rising edge within this spread. It is the spread that the
# specification allows at port registers in ASAP7, applied here to the whole tree.
set skew_limit 30.0

# The 5% late and early derates act on the unshared part of the tree. Above 400 ps of insertion they
# take more than 40 ps, 4.5% of the core_clk period, from every path between distant registers.
set latency_limit 400.0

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

# Refuse a database without a tree
set block [ord::get_db_block]
set tree_cells 0
foreach inst [$block getInsts] {
  if {[string match "clkbuf*" [$inst getName]] || [string match "clkload*" [$inst getName]]} {
    incr tree_cells
  }
}
if {$tree_cells == 0} {
  fail "no clock tree buffers in $database, so it is not a post-CTS database"
}
puts "check-clock-tree: $tree_cells clock tree cells"

# Annotate parasitics
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  puts "check-clock-tree: parasitics from $::env(CHECK_SPEF)"
  read_spef $::env(CHECK_SPEF)
} else {
  puts "check-clock-tree: parasitics estimated from placement"
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Measure each clock
set failures 0
puts [format "check-clock-tree: %-8s %-6s %6s %8s %8s %8s %8s" clock sinks count min mean max skew]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set flops {}
  set macros {}
  set named {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no arrival at [get_full_name $pin]"
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      lappend macros $arrival
    } else {
      lappend flops $arrival
      lappend named [list [get_full_name $pin] $arrival]
    }
  }
  if {[llength $flops] == 0} {
    fail "clock $name reaches no register"
  }
  foreach group {flops macros} {
    set values [set $group]
    if {[llength $values] == 0} {
      continue
    }
    set sorted [lsort -real $values]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set spread [expr {$high - $low}]
    puts [format "check-clock-tree: %-8s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $name $group [llength $values] \
      $low $mean $high $spread]
    if {$group eq "flops"} {
      set flop_mean $mean
      if {$spread > $skew_limit} {
        puts [format "check-clock-tree: %s skew %.1f ps over the %.1f ps limit" $name $spread $skew_limit]
        set ordered [lsort -real -index 1 $named]
        foreach entry [concat [lrange $ordered 0 2] [lrange $ordered end-2 end]] {
          puts [format "check-clock-tree:   %8.1f ps at %s" [lindex $entry 1] [lindex $entry 0]]
        }
        incr failures
      }
      if {$high > $latency_limit} {
        puts [format "check-clock-tree: %s insertion %.1f ps over the %.1f ps limit" $name $high $latency_limit]
        incr failures
      }
    } else {
      puts [format "check-clock-tree: %-8s macros clocked %.1f to %.1f ps from the flop mean" $name \
        [expr {$low - $flop_mean}] [expr {$high - $flop_mean}]]
    }
  }
}

if {$failures > 0} {
  fail "$failures clock tree limits missed at $corner"
}
puts "check-clock-tree: PASS at $corner, skew within $skew_limit ps and insertion within $latency_limit ps"
