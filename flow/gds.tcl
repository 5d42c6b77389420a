# GDS stream-out

set final $::env(FLOW_FINAL)
set platform $::env(FLOW_HOME)/platforms/asap7

# List the layouts and abstracts
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach name {fakeram_256x128 fakeram7_128x64 fakeregfile_32x46 fakeram7_64x256} {
  lappend lefs $platform/lef/$name.lef
}

# Stream and check the layout
# The SRAM abstracts have no layout, so only the fake* cells may stay empty.
exec $::env(PYTHON_EXE) flow/gds.py \
  --def $final/trenchet_beq.def \
  --top trenchet_beq \
  --tech $platform/KLayout/asap7.lyt \
  --lef {*}$lefs \
  --gds {*}$gds_files \
  --allow-empty {fake.*} \
  --out $final/trenchet_beq.gds >@stdout 2>@stderr
