# Fill and final database

set build $::env(FLOW_BUILD)
set final $::env(FLOW_FINAL)
file mkdir $final
read_db $::env(FLOW_FINAL_SOURCE)
source flow/corner.tcl
source flow/wires.tcl
source flow/constraints.tcl
set ::clock_tree_built 1
read_mode_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

# Fill every gap in the rows with filler and decap cells
# The placer fills each gap with the Vt of its neighbours, so every flavour needs its own set.
set fill_cells {}
foreach vt {L R SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose

# Connect the new cells' supplies
global_connect
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the database and the DEF
write_db $final/trenchet_beq.odb
write_def $final/trenchet_beq.def

# Write the netlists without taps and fill
# The power-aware netlist carries VDD and VSS on every cell for simulation with supplies.
set block [ord::get_db_block]
set physical_cells {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    lappend physical_cells $name
  }
}
set physical_cells [lsort -unique $physical_cells]
puts "Netlists leave out [join $physical_cells {, }]"
write_verilog -remove_cells $physical_cells $final/trenchet_beq.v
write_verilog -include_pwr_gnd -remove_cells $physical_cells $final/trenchet_beq_pg.v

# Estimate the static drop at the slow corner
# Give each SRAM the power that the drop budget allows it, in place of its typical view's figure.
estimate_parasitics -placement
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 -
    fakeram7_64x256 {
      set_pdnsim_inst_power -inst [$inst getName] -power 2e-3
    }
    fakeram7_128x64 -
    fakeregfile_32x46 {
      set_pdnsim_inst_power -inst [$inst getName] -power 1e-3
    }
  }
}
foreach {net voltage} {VDD 0.63 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -error_file $build/drop_$net.rpt
}
report_power
