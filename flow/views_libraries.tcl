# Cells of one corner and the SRAMs' typical view, for the hand-off view scripts
# The caller sets platform and corner. Each session loads one corner alone, so that no model or
# constraint can take another corner's delays.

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
