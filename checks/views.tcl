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
