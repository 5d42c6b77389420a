# Repair and wire settings

# Keep repair away from the slow small cells and the flop without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}

# Set wire parasitics
source $platform/setRC.tcl
