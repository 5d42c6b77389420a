# Stand-alone constraints of one mode and corner

set build $::env(FLOW_BUILD)
set final $::env(FLOW_FINAL)
set views $::env(FLOW_VIEWS)
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $final/trenchet_beq.odb

# Read this corner's cells and the SRAMs' typical view
source flow/views_libraries.tcl

# Time sign-off's parasitics with the mode's own constraints, read in sign-off's order
# The constraints pick the register that the port delays count from while they are read, so another
# order, or a copy without the input drivers, can pick another one.
read_spef $views/trenchet_beq_$corner.spef
report_parasitic_annotation
set ::env(SIGNOFF_ROLE) [dict get {ss slow tt typical ff fast} $corner]
source flow/constraints.tcl
set ::clock_tree_built 1
read_mode_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Record the worst slack of each port group for the view check
set work $build/views_${mode}_$corner
file mkdir $work
set record [open $work/port_timing.txt w]
puts $record "# Worst port slack of trenchet_beq in $mode mode at $corner, ps"
foreach prefix {smp_ sym_ ctl_ scan_} {
  foreach direction {input output} {
    set ports [get_ports -quiet -filter "direction == $direction" ${prefix}*]
    if {[llength $ports] == 0} {
      continue
    }
    set side [dict get {input -from output -to} $direction]
    set figures {}
    foreach {check delay} {setup max hold min} {
      set worst none
      foreach end [find_timing_paths $side $ports -path_delay $delay -group_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne "none"} {
        set worst [format %.2f $worst]
      }
      lappend figures $check $worst
    }
    puts $record "$prefix $direction $figures"
    puts "Ports $prefix* $direction: $figures"
  }
}
close $record

# Write the constraints as the timer holds them
set timer_sdc $work/timer.sdc
write_sdc -no_timestamp -digits 2 $timer_sdc

# Join continued lines into whole commands, and keep each command's lines as written too
set commands {}
set command ""
set lines {}
set source [open $timer_sdc]
foreach line [split [read $source] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lappend lines $line
  if {[string index $line end] eq "\\"} {
    append command [string range $line 0 end-1]
    continue
  }
  lappend commands [list [regsub -all { +} [string trim "$command$line"] " "] [join $lines \n]]
  set command ""
  set lines {}
}
close $source

# Give each port delay with a reference pin as a number from the clock edge at the port
# The timer counts an input delay from the reference register's late clock arrival for -max and from
# its early arrival for -min. An output delay takes the same arrival with the opposite sign.
set written {}
set inside {}
set arrivals {}
foreach entry $commands {
  lassign $entry command text
  if {[regexp {^current_design } $command]} {
    continue
  }
  if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*)$} $command -> name value rest]
      && [regexp {^(.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $rest -> head pin tail]} {
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $head -> clock]} {
      error "no clock in $command"
    }
    set reference [get_pins -quiet $pin]
    if {[llength $reference] != 1} {
      error "reference pin $pin of $command not found"
    }
    if {[regexp { -clock_fall( |$)} $head]} {
      error "$command counts from a falling clock edge"
    }
    set sides {}
    foreach side {min max} {
      if {[regexp " -${side}( |\$)" $head]} {
        lappend sides $side
      }
    }

    # Split a delay that holds for both into its -min and -max parts, which count from different arrivals
    set split [expr {[llength $sides] == 0}]
    if {$split} {
      set sides {min max}
    }
    foreach side $sides {
      set arrival [get_property $reference arrival_${side}_rise]
      if {[dict exists $arrivals $clock $side] && abs([dict get $arrivals $clock $side] - $arrival) > 0.005} {
        error "$clock has port delays from two reference arrivals at -$side"
      }
      dict set arrivals $clock $side $arrival
      set number [expr {$name eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
      set flags [expr {$split ? "$head -$side" : $head}]
      lappend written "$name [format %.2f $number] $flags$tail"
    }
    continue
  }

  # Keep the commands on cells, pins or nets inside the block apart
  if {[regexp {\[get_(pins|cells|nets|lib_cells|lib_pins) } $command]} {
    lappend inside $text
    continue
  }
  lappend written $text
}

# Write the port constraints, which read around the timing model as well as around the netlist
set clock_lines {}
dict for {clock sides} $arrivals {
  lappend clock_lines [format "#   %-9s %8.2f ps late (-max) %8.2f ps early (-min)" $clock [dict get $sides max] [dict get $sides min]]
}
set name trenchet_beq_${mode}_$corner
set output [open $views/$name.sdc w]
puts $output "# Trenchet-BEQ constraints, $mode mode at $corner
# Generated by flow/handoff_sdc.tcl from constraints/$mode.sdc and constraints/common.sdc as the timer
# read them, on the final database with sign-off's $corner parasitics and the built clock tree.
# Do not edit.
#
# The block's own constraints count every port delay from the mean clock arrival at its registers.
# Here each port delay counts from the clock edge at the clock port and includes that arrival, taken
# at the register nearest the mean, behind the driving cell that the constraints give the clock port:
[join $clock_lines \n]
# The arrivals hold for this corner's timing model and parasitics only.
#
# The [llength $inside] commands that name cells, pins or nets inside the block are in ${name}_inside.sdc,
# so that this file also reads around the timing model. To time the netlist, read that file after
# this one. Times are in ps and capacitances in fF."
puts $output [join $written \n]
close $output

# Write the constraints inside the block
set output [open $views/${name}_inside.sdc w]
puts $output "# Trenchet-BEQ constraints inside the block, $mode mode at $corner
# Generated by flow/handoff_sdc.tcl together with $name.sdc. Do not edit.
# Read this file after $name.sdc to time the netlist with its parasitics."
puts $output [join $inside \n]
close $output
puts "Wrote $name.sdc with [llength $written] commands and ${name}_inside.sdc with [llength $inside]"
