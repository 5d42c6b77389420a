# Power grid

set build $::env(FLOW_BUILD)
read_db $build/pins.odb

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Center one strap pair on the narrow RLS column, so that every macro has a VDD and a VSS strap over it
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $micron}]
set macro_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macro_names [$master getName]
  }
  if {[$master getName] eq "fakeregfile_32x46"} {
    set rls_middle [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $micron}]
  }
}
set strap_pitch 5.0
set strap_offset [expr {fmod($rls_middle - $core_left - 1.2, $strap_pitch)}]

# Cell rails and M9 straps
# The rails reach M9 through via stacks two cuts wide, which leave most of M3 to M7 under a strap
# to the signals. Space the stacked cuts 114 nm apart, because the default arrays break the V6
# spacing of 45 nm and the V8 spacing of 57 nm.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 0.8 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}

# Cross each SRAM's M4 supply bars with M7 straps, and join those to M8 straps and the M9 straps
# M8 stays over the macros. Over the rows a horizontal strap would cover rails of both nets
# and cut off the other net's via stacks to M9. The M4 bars run parallel to M8, so only the
# upright M7 straps reach every bar. Keep M7 at 288 nm, since the via pads that a wider strap
# leaves on M5 to M7 break the 640 nm maximum width.
define_pdn_grid -macro -cells [lsort -unique [lsearch -all -inline -not $macro_names fakeregfile_32x46]] \
  -halo {2 2 2 2} -voltage_domains CORE -name sram
add_pdn_stripe -grid sram -layer M7 -width 0.288 -spacing 1.212 -pitch 3.0 -offset 0.5 -snap_to_grid
add_pdn_stripe -grid sram -layer M8 -width 0.8 -spacing 0.8 -pitch 5.0 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

# Give the RLS register files twice the straps
# Each draws as much current as the 128x64 SRAM on under a third of its area, and at the SRAMs'
# pitch its supply dropped 2.12% at SS (run r11).
define_pdn_grid -macro -cells fakeregfile_32x46 -halo {2 2 2 2} -voltage_domains CORE -name regfile
add_pdn_stripe -grid regfile -layer M7 -width 0.288 -spacing 0.462 -pitch 1.5 -offset 0.3 -snap_to_grid
add_pdn_stripe -grid regfile -layer M8 -width 0.8 -spacing 0.8 -pitch 3.2 -offset 1.0
add_pdn_connect -grid regfile -layers {M4 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid regfile -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid regfile -layers {M8 M9} -cut_pitch 0.114

pdngen

# Give M8 and M9 resistance, which the kit leaves out and the grid checker needs
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Check that every macro supply pin reaches the straps
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
puts "Power grid reaches every macro"

write_db $build/pdn.odb
