# Timing ECO on the routed database

source flow/settings.tcl
source flow/scripts/common.tcl
source flow/scripts/timing.tcl
stage_start 6_eco

# Open the routed database in func
set ::clock_tree_built 1
open_stage_corners $build_dir/6_route.odb
set_parasitics_estimate
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source flow/$level/route.tcl
source flow/$level/eco.tcl

# Parasitics: placement estimates for every net, then the extracted ones over them at both corners, from
# the extraction session ahead of this one
# Nets that the repair changes lose their extracted parasitics and take the placement estimate in their place.
# Without the estimate they fell back to a wire-load model with no wire (EST-0027), and in run top-e3 the
# repair judged its own cells with no wire: a buffer that it put on a 176 um net at the sample fan-out's stage
# G came out at 402 ps of slew, two hold buffers that it put on eg_tready took the egress port's registers to
# -21.9 ps of setup, and a clock buffer that it put ahead of one register delayed that register's clock by
# 32 ps, to a hold miss of 13.2 ps.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_eco.before.spef
}

# Paths from the input ports that miss a margin at one corner: {pin slack}
# Reset pins are taken on removal, other pins on hold. Clock ports are left out, as are output ports.
proc port_misses {corner margin} {
  set misses {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -corner $corner \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] ne "input"} continue
    lappend misses [list [get_full_name $pin] [get_property $path slack]]
  }
  return $misses
}

# Async pin checks at one corner: {pin slack}
proc removal_misses {corner margin} {
  set misses {}
  foreach miss [port_misses $corner $margin] {
    if {[regexp {/(RESETN|SETN|RESET|SET)$} [lindex $miss 0]]} {
      lappend misses $miss
    }
  }
  return $misses
}

# Figures before each mode's repair
proc report_eco {mode} {
  global build_dir
  utl::teeFileBegin $build_dir/6_eco.before_$mode.rpt
  puts "6_eco: before the repair in $mode, extracted parasitics"
  report_corner_slack
  foreach corner {slow fast} {
    puts "removal $corner: [llength [removal_misses $corner 0]] pins below 0"
  }
  report_check_types -max_slew -max_capacitance -violators
  utl::teeFileEnd
}
report_eco func

# Clock leaves whose far registers see a slow edge
# Repair leaves clock nets alone. Where a register's clock slew at the slow corner is over the level's
# limit, a buffer is put in front of the registers that are over it, so that the long leaf wire drives one
# input. Clock-tree macros keep their feed, which the tree balances.
proc repair_clock_leaves {} {
  global eco_clock_slew_limit eco_clock_buffer macro_masters
  set slow_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} continue
    if {[get_property $pin slew_max] > $eco_clock_slew_limit} {
      dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set index 0
  dict for {net pins} $slow_pins {
    insert_buffer -buffer_cell $eco_clock_buffer -load_pins $pins \
      -buffer_name eco_clock_buffer_$index -net_name eco_clock_net_$index

    # Move the buffer among its registers
    # The tool may append a number to the names given, so the buffer is found as the registers' new driver.
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==output"]
    set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set count [llength $pins]
    $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
    puts [format "6_eco: %d clock pins of %s over %.0f ps behind %s" [llength $pins] $net \
      $eco_clock_slew_limit [$buffer getName]]
    incr index
  }
}

# Snapshot the placement, so that only new and changed cells move
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Delay cells on the port paths that miss the port margin
# repair_timing times setup and hold only, and the ports' budgets read tighter in flat timing over the
# hierarchy than here. An input pin reached from a port below the margin gets a delay cell of its own, one a
# round, at both corners, while its setup slack allows. A reset synchronizer's removal needs about ten at FF,
# since the port's minimum budget meets a late capture clock under 5% derates and 29 ps of removal time.
proc repair_port_paths {mode} {
  global eco_port_margin eco_port_setup_room eco_delay_cell delay_index
  set added 0
  for {set round 0} {$round < 24} {incr round} {
    set misses [concat [port_misses slow $eco_port_margin] [port_misses fast $eco_port_margin]]
    set round_added 0
    foreach pin [lsort -unique [lmap miss $misses {lindex $miss 0}]] {
      if {[get_property [get_pins $pin] slack_max] < $eco_port_setup_room} continue
      insert_buffer -buffer_cell $eco_delay_cell -load_pins [get_pins $pin] \
        -buffer_name eco_port_delay_$delay_index -net_name eco_port_net_$delay_index
      incr delay_index
      incr round_added
    }
    incr added $round_added
    if {!$round_added} break
  }
  puts "6_eco: $added delay cells on port paths in $mode"
  foreach corner {slow fast} {
    foreach miss [port_misses $corner $eco_port_margin] {
      puts [format "6_eco: %s %s port path to %s at %.1f ps, below the margin" $mode $corner {*}$miss]
    }
  }
}
set delay_index 0

# Repair in func on the extracted parasitics
# Changed nets take placement estimates meanwhile. The scan enable is held by case analysis, which repair
# leaves alone, so the hold is lifted while its slew is repaired.
global_route -start_incremental
unset_case_analysis [get_ports $test_ports]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
set_case_analysis 0 [get_ports $test_ports]
repair_clock_leaves
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
repair_port_paths func

# Removal at the reset synchronizers, which only shift times
eco_removal_view
report_eco removal
repair_port_paths removal

# Legalize only what changed
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } elseif {![[$inst getMaster] isBlock]} {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect
puts "6_eco: [llength $changed] cells added or changed"

# Finish the global routes of the changed nets
global_route -end_incremental

# Route every signal net again, on the global routes
# A detailed route of only the changed nets stopped twice on DRT-1231 at scan inputs that no change had
# touched (runs top-e1 and top-r4), each time after 40 minutes or more. With every wire taken off, the router
# starts from the guides as in the routing stage.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "6_eco: wires taken off $rerouted nets"

# Detailed route
# A pin without an access point (DRT-1231) can stop the router on a net that was not touched: that net's wires
# are removed too and the router runs again. The router's messages are kept in a file to find the pin.
set routed 0
for {set attempt 0} {$attempt < 3 && !$routed} {incr attempt} {
  set route_log $build_dir/6_eco.route.$attempt.log
  utl::teeFileBegin $route_log
  set failed [catch {detailed_route -output_drc $build_dir/6_eco.drc.rpt -droute_end_iter 20 -verbose 1} message]
  utl::teeFileEnd
  if {!$failed} {
    set routed 1
    continue
  }
  set handle [open $route_log]
  set text [read $handle]
  close $handle
  if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text -> stuck_inst stuck_pin]} {
    error $message
  }
  set inst [$block findInst $stuck_inst]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $stuck_inst]]
  }
  if {$inst eq "NULL"} {
    error "6_eco: the router's pin $stuck_inst/$stuck_pin names no instance"
  }
  set net [[$inst findITerm $stuck_pin] getNet]
  puts "6_eco: no access point at $stuck_inst/$stuck_pin; routing [$net getName] again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {!$routed} {
  error "6_eco: detailed route did not finish"
}

# Repair antennas on the rerouted nets
for {set round 0} {$round < 3 && [check_antennas -report_file $build_dir/6_eco.antenna.rpt]} {incr round} {
  repair_antennas
  detailed_route -output_drc $build_dir/6_eco.drc.rpt -droute_end_iter 20 -verbose 1
}
if {[check_antennas -report_file $build_dir/6_eco.antenna.rpt]} {
  error "6_eco: antenna violations left after the ECO"
}
set violations [detailed_route_num_drvs]
puts "6_eco: $violations routing violations left"
if {$violations > 0} {
  error "6_eco: $violations routing violations after the ECO"
}

# Save
# Finishing extracts the result again and reports it.
write_db $build_dir/6_eco.odb
stage_done
