# Repair constraints

# Read the functional constraints with scan_en left free, so that repair buffers its net and fixes
# hold on the scan paths, which the shift mode times at the fast corner. The SRAM arcs take the
# fast corner's early derate at both corners, because one session holds both.
proc read_repair_constraints {} {
  read_mode_constraints constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeregfile_32x46 */fakeram7_64x256}]
  set_timing_derate -early 0.7 -cell_delay $macro_cells
}

# Repair hold on functional paths and on scan hops with margins of their own
# Most endpoints within a functional margin of 15 ps were QN to SI hops between neighbouring flops,
# whose wires are short and change little from placement to extraction. Functional hold is repaired
# first with the scan-input checks set aside, then every endpoint with the scan margin. In run r16
# the tree stage repaired this way and global route at 15 ps on every endpoint; global route then
# re-repaired about 2,000 scan hops (4,015 hold buffers in all against 2,860 for one margin), so each
# stage that repairs hold uses this procedure.
proc repair_hold_by_kind {functional_margin scan_margin buffer_percent} {
  set scan_flops [get_lib_cells {*/SDFH* */SDFL*}]
  set_disable_timing -from CLK -to SI $scan_flops
  repair_timing -hold -hold_margin $functional_margin -max_buffer_percent $buffer_percent -verbose
  unset_disable_timing -from CLK -to SI $scan_flops
  repair_timing -hold -hold_margin $scan_margin -max_buffer_percent $buffer_percent -verbose
}
