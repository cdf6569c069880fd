# Route of the functional ECO's changed nets

source flow/settings.tcl
source flow/scripts/common.tcl
source flow/scripts/eco_route.tcl
stage_start 8_functional_eco_route

# Open the edited database, every other net held as fixed special wiring
read_db $build_dir/8_functional_eco.held.odb
set block [ord::get_db_block]
set handle [open $build_dir/8_functional_eco.held]
set held [split [string trim [read $handle]] \n]
close $handle
puts "8_functional_eco_route: [llength $held] nets held"

# Keep the held nets' own wires out of the router's reach
# The router rewrites every net that it reads, and a special net's regular wire is dropped, so each wire is
# detached from its net for the route and attached again after it.
set held_wires [dict create]
foreach name $held {
  set net [$block findNet $name]
  set wire [$net getWire]
  $wire detach
  dict set held_wires $name $wire
}

# Route the nets that have no wire
# Only regular nets are routed, and the held nets' wiring is an obstruction to them.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source $eco_route_settings
global_route -allow_congestion -verbose

# Drop the released route's pin access
# The released database keeps the access points of its last route, and the new gate has none. With the two
# mixed, the router crashed while it wrote its access points back (in dbITerm::setAccessPoint), so every
# instance gets its pin access computed afresh. No shape changes.
set masters [dict create]
set slots 0
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
  set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
  $inst setPinAccessIdx -1
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      for {set index 0} {$index < $slots} {incr index} {
        $mpin clearPinAccess $index
      }
    }
  }
}
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}
puts "8_functional_eco_route: pin access of [dict size $masters] masters cleared, $slots patterns each"

# Detailed route with the tiles' bands
# The bands keep vias out of the last tracks beside a tile, as in the timing ECO's routes.
set tile_bands [add_tile_bands 0.15]
detailed_route -output_drc $build_dir/8_functional_eco.drc.rpt -droute_end_iter 20 -verbose 1
set violations [detailed_route_num_drvs]
puts "8_functional_eco_route: $violations routing violations left"
if {$violations > 0} {
  error "8_functional_eco_route: $violations routing violations after the route, see $build_dir/8_functional_eco.drc.rpt"
}
foreach obstruction $tile_bands {
  odb::dbObstruction_destroy $obstruction
}

# Release the held nets
# Their special copies go, and each gets back the regular wire that it had in the released database.
foreach name $held {
  set net [$block findNet $name]
  foreach special_wire [$net getSWires] {
    odb::dbSWire_destroy $special_wire
  }
  $net clearSpecial
  [dict get $held_wires $name] attach $net
}
puts "8_functional_eco_route: [llength $held] nets released"

# Fill the gaps that the change left
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement -prefix $eco_fill_prefix $fill_cells
check_placement -verbose
global_connect

# Count the fill
set added 0
foreach inst [$block getInsts] {
  if {[string match ${eco_fill_prefix}* [$inst getName]]} {
    incr added
  }
}
puts "8_functional_eco_route: $added filler cells added"

# Save
write_db $build_dir/8_functional_eco.odb
stage_done
