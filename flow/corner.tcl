# Slow corner views

set platform $::env(FLOW_HOME)/platforms/asap7
set macro_names {fakeram_256x128 fakeram7_128x64 fakeregfile_32x46 fakeram7_64x256}

# Read standard cells at SS
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Read SRAM timing, typical only
foreach name $macro_names {
  read_liberty $platform/lib/NLDM/$name.lib
}
