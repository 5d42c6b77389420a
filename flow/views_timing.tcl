# Timing model of one corner

set build $::env(FLOW_BUILD)
set final $::env(FLOW_FINAL)
set views $::env(FLOW_VIEWS)
set corner $::env(FLOW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $final/trenchet_beq.odb

# Read this corner's cells and the SRAMs' typical view
# Each session loads one corner alone, so that no model can take another corner's clock-to-output.
set process [string toupper $corner]
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach name {fakeram_256x128 fakeram7_128x64 fakeregfile_32x46 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$name.lib
}

# Copy the functional constraints without the input drivers
# write_timing_model would count the driving cell into every arc from a port, and the
# integrating level drives the ports with its own cells.
set sdc_folder $build/views_$corner
file mkdir $sdc_folder
foreach name {func.sdc common.sdc} {
  set source [open constraints/$name]
  set copy [open $sdc_folder/$name w]
  set dropped 0
  foreach line [split [read $source] "\n"] {
    if {[string match "set_driving_cell *" $line]} {
      incr dropped
      continue
    }
    puts $copy $line
  }
  close $source
  close $copy
  puts "Copied $name without $dropped set_driving_cell lines"
}

# Select this corner's SRAM derates in the constraints
set ::env(SIGNOFF_ROLE) [dict get {ss slow tt typical ff fast} $corner]

# Time the routed parasitics with the built tree
source flow/constraints.tcl
set ::clock_tree_built 1
read_mode_constraints $sdc_folder/func.sdc
set_propagated_clock [all_clocks]
read_spef $views/trenchet_beq.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the model with the tree's latency and no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name trenchet_beq_$corner $views/trenchet_beq_$corner.lib
