# Scan flop swap

set build $::env(FLOW_BUILD)
read_db $build/taps.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# Replace each flop by its scan twin of the same drive and Vt, keeping its name and nets.
# SDFH has QN only, like the DFFHQN that synthesis maps to, so the data nets carry over unchanged.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive suffix]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_$suffix]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "Swapped $swapped flops for scan flops"

# Stop if any flop without a scan twin is left
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match ASYNC* $master]} {
    error "[$inst getName] ($master) has no scan twin"
  }
}

write_db $build/scan_swap.odb
