# Hand-off views

set final $::env(FLOW_FINAL)
set views $::env(FLOW_VIEWS)
file mkdir $views
read_db $final/trenchet_beq.odb

# Write the abstract
write_abstract_lef -bloat_occupied_layers $views/trenchet_beq.lef

# Copy the netlists and the constraints by mode
foreach name {trenchet_beq.v trenchet_beq_pg.v} {
  file copy -force $final/$name $views/$name
}
foreach name {func.sdc shift.sdc common.sdc} {
  file copy -force constraints/$name $views/$name
}

# Extract the routed wires with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $views/trenchet_beq.spef
