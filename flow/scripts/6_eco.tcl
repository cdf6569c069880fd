# Timing ECO on the routed database

source flow/settings.tcl
source flow/scripts/common.tcl
source flow/scripts/timing.tcl
source flow/scripts/eco_route.tcl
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

# Figures before each view's repair, and after the last one
# Unchanged nets carry extracted parasitics, changed ones the placement estimate.
proc report_eco {file heading} {
  global build_dir
  utl::teeFileBegin $build_dir/6_eco.$file.rpt
  puts "6_eco: $heading"
  report_corner_slack
  foreach corner {slow fast} {
    puts "removal $corner: [llength [removal_misses $corner 0]] pins below 0"
  }
  report_check_types -max_slew -max_capacitance -violators
  utl::teeFileEnd
}
report_eco before_func "before the repair in func, extracted parasitics"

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

# Snapshot each net's pins and the routing stage's global routes
set net_pins [dict create]
set routing_guides [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set pins [net_pin_list $net]
  dict set net_pins [$net getName] $pins
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  dict set routing_guides [$net getName] [list $pins $guides]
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


# Size down the routing stage's long-wire repeaters
# The slew repair at global route names its buffers wire. In run top-r10 it put 505 BUFx12f and BUFx16f on the
# 256-bit beat and sample buses, about three a net, and at full load they drew 1.8 mW of the top's own 15.3 mW.
# BUFx6f in their place kept every pin under the slew limit on that run's final parasitics and drew 0.48 mW
# less. The repair below takes back any path or slew that a smaller repeater breaks.
set db [ord::get_db]
set resized 0
foreach inst [$block getInsts] {
  if {![string match wire* [$inst getName]]} continue
  if {[[$inst getMaster] getName] ni $eco_large_repeaters} continue
  $inst swapMaster [$db findMaster $eco_repeater]
  incr resized
}
puts "6_eco: $resized long-wire repeaters sized down to $eco_repeater"

# Size each leaf buffer of the clock tree to its registers
# The tree is built of BUFx16f alone, and in run top-r10 most of its 721 leaves clocked 5 to 13 registers; the
# tree's buffers drew 2.2 mW at full load. Each leaf that clocks only registers starts at the smallest buffer
# and steps up while a register's clock slew at the slow corner is over the target. Leaves of memories and
# tiles keep their buffers, since the tree balances those to a set lead.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set pins {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match clkload* [$load getName]]} continue
    if {![string match SDF* [[$load getMaster] getName]] && ![string match DFF* [[$load getMaster] getName]]} {
      set pins {}
      break
    }
    lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
  }
  if {[llength $pins]} {
    dict set leaves [$inst getName] $pins
  }
}
set sizes [dict create]
dict for {name pins} $leaves {
  [$block findInst $name] swapMaster [$db findMaster [lindex $eco_leaf_buffers 0]]
  dict set sizes $name 0
}
for {set step 1} {$step < [llength $eco_leaf_buffers]} {incr step} {
  set stepped 0
  dict for {name pins} $leaves {
    if {[dict get $sizes $name] != $step - 1} continue
    set slew 0.0
    foreach pin $pins {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$slew <= $eco_leaf_slew} continue
    [$block findInst $name] swapMaster [$db findMaster [lindex $eco_leaf_buffers $step]]
    dict set sizes $name $step
    incr stepped
  }
  if {!$stepped} break
}
foreach index [lsort -integer -unique [dict values $sizes]] {
  set count [llength [lsearch -all [dict values $sizes] $index]]
  puts "6_eco: $count clock leaves on [lindex $eco_leaf_buffers $index]"
}

# Read the parasitics again over the resized cells
# The resized cells' nets are left marked as changed, and the repair then stopped on EST-0104, inconsistent
# parasitics. No net lost or gained a pin, so the extracted parasitics still hold for every one.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_eco.before.spef
}
report_eco power_recovery "after the long-wire repeaters and clock leaves are sized down, extracted parasitics"

# Repair in func on the extracted parasitics
# Changed nets take placement estimates meanwhile. The scan enable is held by case analysis, which repair
# leaves alone, so the hold is lifted while its slew is repaired.
global_route -start_incremental
unset_case_analysis [get_ports $test_ports]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
set_case_analysis 0 [get_ports $test_ports]
legalize_changed $before
split_long_nets $before
if {$eco_reroute eq "changed"} {
  mend_route_slew_misses $before $net_pins
}
repair_clock_leaves
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
repair_port_paths func

# Removal at the reset synchronizers, which only shift times
eco_removal_view
report_eco before_removal "before the repair in removal, extracted and estimated parasitics"
repair_port_paths removal

# Setup again, with the hold buffers and delay cells in place
# They load the nets that they join: in run top-e4 setup fell from 27.6 ps after its repair to 3.4 ps before
# routing, and to -3.0 ps after it. Buffers are not removed in this pass, so that the hold buffers and delay
# cells stay, and hold is repaired once more after it.
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
report_eco repaired "after the repair, extracted and estimated parasitics"

# Legalize the changed cells
set changed [legalize_changed $before]
check_placement -verbose
global_connect
puts "6_eco: $changed cells added or changed"

# Route the changed nets, or every signal net
# The level's eco_reroute chooses. With "changed", the nets that the round changed lose their wires and the
# incremental global route lays them; every other wire stays, and a pin without an access point is met by
# the router's retry below. With "all", every signal net is routed again from a new global route.
if {$eco_reroute eq "changed"} {
  set rerouted [take_off_changed_wires $before $net_pins]
  puts "6_eco: wires taken off $rerouted changed nets"
  global_route -end_incremental
} elseif {$eco_reroute eq "all"} {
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

  # Route every signal net globally again, as the routing stage does
  # In run top-r11, with the long-wire repeaters and clock leaves sized down, the router kept spacing markers
  # through four rounds among the dump-data nets that leave tile 3's east side just above its south-east corner,
  # on the routing stage's guides with those of the changed nets added incrementally; the routing stage's own
  # route of the same corner, on guides that its global route made for every net at once, had none.
  pin_access
  global_route -congestion_report_file $build_dir/6_eco.congestion.rpt -verbose
  puts "6_eco: every signal net routed globally again"

  # Give back the routing stage's global route to each untouched net that the new one sends far round
  # The west strip between the die edge and tile 0 is full at the first pass, and which nets leave it depends on
  # the whole die's overflow. In run top-r15 this route sent 20 sample fan-out nets to tile 0's stage-G
  # registers about 500 um round by the channel between tiles 0 and 1, where the routing stage had given them 72
  # to 209 um, and setup read -252.9 ps at SS after the round. No other net grew by more than 78 um. A net whose
  # pins, cells and places are as they were takes its old guides back when the new ones are longer by more than
  # the level's detour length.
  set dbu [$block getDbUnitsPerMicron]
  set restored 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $routing_guides $name]} continue
    lassign [dict get $routing_guides $name] pins guides
    if {![llength $guides]} continue
    if {$pins ne [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]} continue
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne
          [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
        set moved 1
        break
      }
    }
    if {$moved} continue
    set old_length 0
    foreach guide $guides {
      lassign $guide -> -> x0 y0 x1 y1
      incr old_length [expr {max($x1 - $x0, $y1 - $y0)}]
    }
    set new_length 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      incr new_length [expr {max([$box dx], [$box dy])}]
    }
    if {$new_length - $old_length <= $eco_detour_length * $dbu} continue
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested to_term jumper
      set copy [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $copy setIsConnectedToTerm $to_term
      $copy setIsJumper $jumper
    }
    puts [format "6_eco: %s keeps the routing stage's guides, %.1f um against %.1f" $name \
      [expr {double($old_length) / $dbu}] [expr {double($new_length) / $dbu}]]
    incr restored
  }
  puts "6_eco: $restored nets keep the routing stage's global routes"
} else {
  error "6_eco: eco_reroute is $eco_reroute, not changed or all"
}

route_clean 6_eco

# Save
# The final round extracts the result and repairs what the new routes changed.
write_db $build_dir/6_eco.odb
stage_done
