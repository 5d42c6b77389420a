# ASAP7 views for the checks

# Read every Vt of the standard cells and the four SRAM views at one corner
proc read_asap7_views {corner} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
      if {[llength $found] == 0} {
        error "no $group $vt $corner Liberty under $platform/lib/NLDM"
      }
      read_liberty [lindex $found end]
    }
  }
  foreach name {fakeram_256x128 fakeram7_128x64 fakeregfile_32x46 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$name.lib
  }
}

# Read a database at the typical corner with the functional constraints and placement estimates, and
# propagate the clocks through a built tree only
# Before the tree is built, each clock port drives thousands of clock pins on one net. Its propagated
# slew would be several ns and would multiply the registers' internal power, so the clocks stay ideal.
# Returns the count of buffers and inverters that carry a clock; an error names what could not be read.
proc read_typical_design {project database} {
  set ::env(SIGNOFF_ROLE) typical
  read_asap7_views TT
  read_db $database
  read_sdc $project/constraints/func.sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set tree_cells 0
  foreach cell [get_cells -filter "is_buffer || is_inverter" *] {
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[llength [get_property $input clocks]] > 0} {
        incr tree_cells
      }
    }
  }
  if {$tree_cells > 0} {
    set_propagated_clock [all_clocks]
  }
  return $tree_cells
}
