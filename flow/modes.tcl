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
