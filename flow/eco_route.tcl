# ECO detailed routing

set build $::env(FLOW_BUILD)
read_db $::env(ECO_SOURCE)

# Take the wires off the nets that meet a pin away from its access points
# flow/eco_access.py lists them. The router would find such a pin from the wire in a region that holds
# none of its access points, and stop with DRT-1231; routed again from their guides, they meet their
# pins at access points.
set block [ord::get_db_block]
set channel [open $::env(ECO_ACCESS_NETS)]
set access_nets [split [string trim [read $channel]] "\n"]
close $channel
set cleared 0
foreach name $access_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "no net $name among those that meet a pin away from its access points"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "took the wires off $cleared nets that meet a pin away from its access points"

# Take the wires off the cells whose pins an earlier try found without access
# This stays as a guard, should the router stop on a pin that the list above does not hold.
set pins_file $::env(ECO_PINS)
if {[file exists $pins_file]} {
  set channel [open $pins_file]
  set pins [split [string trim [read $channel]] "\n"]
  close $channel
  set cleared 0
  foreach pin $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "no instance for pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
  }
  puts "took the wires off $cleared nets at [llength $pins] pins"
}

# Route the cleared nets along their guides
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc [file rootname $::env(ECO_OUTPUT)]_drc.rpt -save_guide_updates -verbose 1
check_antennas -report_file [file rootname $::env(ECO_OUTPUT)]_antenna.rpt
if {![design_is_routed]} {
  error "the design has unrouted nets after the ECO"
}
write_db $::env(ECO_OUTPUT)
