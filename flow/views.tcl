# Hand-off abstract and netlists

set final $::env(FLOW_FINAL)
set views $::env(FLOW_VIEWS)
file mkdir $views
read_db $final/trenchet_beq.odb

# Write the abstract with a title comment
write_abstract_lef -bloat_occupied_layers $views/trenchet_beq.abstract
set source [open $views/trenchet_beq.abstract]
set lef [open $views/trenchet_beq.lef w]
puts $lef "# Trenchet-BEQ abstract, written by flow/views.tcl with OpenROAD write_abstract_lef. Do not edit."
puts -nonewline $lef [read $source]
close $source
close $lef
file delete $views/trenchet_beq.abstract

# Check that the abstract has the size of the die
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_size [list [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}]]
set lef [open $views/trenchet_beq.lef]
set found [regexp -line {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} [read $lef] -> width height]
close $lef
if {!$found} {
  error "trenchet_beq.lef gives no SIZE"
}
if {abs($width - [lindex $die_size 0]) > 0.001 || abs($height - [lindex $die_size 1]) > 0.001} {
  error "trenchet_beq.lef is $width by $height um, the die [join $die_size { by }] um"
}
puts "Abstract is $width by $height um, the size of the die"

# Copy the netlists
foreach name {trenchet_beq.v trenchet_beq_pg.v} {
  file copy -force $final/$name $views/$name
}
