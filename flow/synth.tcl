# Synthesis with a delay target for the mapper

# Swap the mapper's script for one that maps, sizes and buffers against the clock target. The stock
# speed script ignores the target and relaxes every path to the length of the slowest one. The stock
# preamble imports every Yosys command as a Tcl command, so the replacement is defined right after.
rename yosys stock_yosys
proc yosys {args} {
  set result [stock_yosys {*}$args]
  if {$args eq "-import"} {
    proc ::abc {args} {
      set index [lsearch -exact $args -script]
      if {$index >= 0} {
        lset args [expr {$index + 1}] $::env(PROJECT_ABC_SCRIPT)
      }
      stock_yosys abc {*}$args
    }
  }
  return $result
}

source $::env(SCRIPTS_DIR)/synth.tcl
