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

# Parasitics extracted from the ECO's routes at both corners
# The ECO routes every net again, so each net's wire differs from the one it was repaired on. In run top-e8 the
# egress path read +18.7 ps before that route and -5.3 ps after it, and one driver rose to 323.6 ps of slew.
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

# Snapshot the placement, so that only new and changed cells move
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Repair slew, setup and hold at the ECO's margins
# Buffers are not removed, so that the ECO's hold buffers and delay cells stay.
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
report_round repaired "after the repair, extracted and estimated parasitics"

# Legalize the changed cells
set changed [legalize_changed $before]
check_placement -verbose
global_connect
puts "6_eco_final: $changed cells added or changed"

# Take the wires off the changed cells' nets only
# Every other net keeps the wire that its parasitics came from.
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "6_eco_final: wires taken off [dict size $nets] nets"

# Route the changed nets
global_route -end_incremental
route_clean 6_eco_final

# Save
# Finishing extracts the result again and reports it.
write_db $build_dir/6_eco_final.odb
stage_done
