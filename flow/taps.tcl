# Tap cells

set build $::env(FLOW_BUILD)
read_db $build/pdn.odb

# Place taps every 25 um and at both ends of every row
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2
global_connect

write_db $build/taps.odb
