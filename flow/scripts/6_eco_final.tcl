# Timing ECO, final round on the rerouted database

source flow/settings.tcl
source flow/scripts/common.tcl
source flow/scripts/timing.tcl
source flow/scripts/eco_route.tcl
stage_start 6_eco_final

# Open the ECO's database in func
set ::clock_tree_built 1
open_stage_corners $build_dir/6_eco.odb
set_parasitics_estimate
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source flow/$level/route.tcl
source flow/$level/eco.tcl
if {[file exists flow/$level/eco_final.tcl]} {
  source flow/$level/eco_final.tcl
}

# Parasitics extracted from the first round's routes at both corners
# The first round's changed nets were repaired on placement estimates, and their routed wires differ from those.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_eco_final.before.spef
}

# Report the figures before and after the repair
proc report_round {file heading} {
  global build_dir
  utl::teeFileBegin $build_dir/6_eco_final.$file.rpt
  puts "6_eco_final: $heading"
  report_corner_slack
  report_check_types -max_slew -max_capacitance -violators
  utl::teeFileEnd
}
report_round before "extracted parasitics"

# Keep the first round's routes where they leave no miss
# This round repairs and routes only when the first round's extracted result misses setup or hold at a corner,
# or a slew or capacitance limit.
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
foreach corner {slow fast} {
  foreach side {max min} {
    if {[sta::worst_slack_scene [sta::find_scene $corner] $side] < 0} {
      incr misses
    }
  }
}
if {!$misses} {
  puts "6_eco_final: the first round's routes miss nothing, so they are kept"
  write_db $build_dir/6_eco_final.odb
  stage_done
  exit
}

# Snapshot the placement, so that only new and changed cells move
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set net_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  dict set net_pins [$net getName] [net_pin_list $net]
}

# Registers that capture below the setup margin and have room on their other paths: {register clock_pin}
proc early_captures {setup_margin hold_room launch_room} {
  # Take the endpoints first, since a later search frees the paths of this one
  set endpoints [lmap path [find_timing_paths -path_delay max -corner slow -group_path_count 100 \
    -endpoint_path_count 1 -slack_max $setup_margin] {get_property $path endpoint}]
  set captures {}
  foreach endpoint $endpoints {
    if {[catch {get_cells -of_objects $endpoint} register] || ![llength $register]} continue
    set clock_pin [get_pins -of_objects $register -filter "lib_pin_name==CLK"]
    set data_pin [get_pins -of_objects $register -filter "lib_pin_name==D"]
    if {[llength $clock_pin] != 1 || [llength $data_pin] != 1} continue
    if {[llength [find_timing_paths -from $register -to [all_outputs] -path_delay max]]} continue
    set launch [lindex [find_timing_paths -from $register -path_delay max -corner slow] 0]
    if {$launch eq "" || [get_property $launch slack] < $launch_room} continue
    if {[get_property $data_pin slack_min] < $hold_room} continue
    lappend captures [list $register $clock_pin]
  }
  return $captures
}

# Start the incremental global route
global_route -start_incremental

# Delay the clock of registers that capture late data and launch early
# Each register that misses the setup margin on its data input, and keeps room on its other paths, gets a
# buffer of its own ahead of its clock pin. A register that drives an output port is left out, so that the
# port registers stay on the ordinary tree and within the port-register skew.
set eco_skew_buffer BUFx2_ASAP7_75t_L
set index 0
foreach capture [early_captures $eco_setup_margin [expr {$eco_hold_margin + 25}] 60] {
  lassign $capture register clock_pin
  insert_buffer -buffer_cell $eco_skew_buffer -load_pins $clock_pin \
    -buffer_name eco_skew_buffer_$index -net_name eco_skew_net_$index
  set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]
  set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  $buffer setLocation {*}[[sta::sta_to_db_inst $register] getLocation]
  puts "6_eco_final: clock of [get_full_name $register] delayed behind [$buffer getName]"
  incr index
}

# Repair slew, setup and hold at the ECO's margins
# Buffers are not removed, so that the ECO's hold buffers and delay cells stay.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
if {$eco_reroute eq "changed"} {
  mend_route_slew_misses $before $net_pins
}
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
report_round repaired "after the repair, extracted and estimated parasitics"

# Legalize the changed cells
set changed [legalize_changed $before]
check_placement -verbose
global_connect
puts "6_eco_final: $changed cells added or changed"

# Route the changed nets, or every signal net, as the first round does
if {$eco_reroute eq "changed"} {
  set rerouted [take_off_changed_wires $before $net_pins]
  puts "6_eco_final: wires taken off $rerouted changed nets"
} elseif {$eco_reroute eq "all"} {
  # Routing only the changed nets, the router of run top-r10 read 650 spacing markers on M1 and M2, each on a
  # clock tree's root net (the nets that carry the tree builder's non-default rule) against the power rails or
  # the gates' own pins, which the first round's router, routing every net, had left with none. The same 650
  # stayed through twenty passes, and again after the wires of 37,296 nets around them were taken off.
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "6_eco_final: wires taken off $rerouted nets"
} else {
  error "6_eco_final: eco_reroute is $eco_reroute, not changed or all"
}
global_route -end_incremental
route_clean 6_eco_final

# Save
# Finishing extracts the result again and reports it.
write_db $build_dir/6_eco_final.odb
stage_done
