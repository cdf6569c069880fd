# Top floorplan targets

# Outline and utilization
set target_height_over_width [expr {1 / 1.2}]
set utilization_range {50.0 70.0}
set target_top_layer M7

# Scan chains
# Every chain that the top stitches on the core clock must lie within the band round the tile chain's length, so
# that the tile chains set the shift time.
set target_chains 13
set target_chain_clock clk
set target_chain_length 502
set target_chain_band 0.10

# Tiles unmirrored; level-2 memories mirrored to face their level-3 partners
set macro_orientations {
  {{u_tile*} R0 4}
  {{*u_level2*} MY 4}
  {{*u_level3*} R0 4}
}

# Pin groups: samples north on the west edge, egress east, the rest south
set pin_sides {
  {smp_* west 0.4 1.0}
  {eg_* east 0.0 1.0}
  {ahb_* south 0.0 0.34}
  {hclk south 0.0 0.34}
  {hresetn south 0.0 0.34}
  {clk south 0.0 1.0}
  {rst_n south 0.0 1.0}
  {scan_* south 0.0 1.0}
  {test_mode south 0.0 1.0}
}

# Tiles in one row along the north side, with plain channels of at most 12 um between them
proc level_checks {} {
  upvar failures failures
  set block [ord::get_db_block]
  set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "xeng_tile"} {
      set box [$inst getBBox]
      lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  set boxes [lsort -real -index 0 $boxes]
  set first_bottom [lindex $boxes 0 2]
  foreach box $boxes {
    if {abs([lindex $box 2] - $first_bottom) > 0.001} {
      lappend failures "tiles are not in one row"
    }
    if {$core_top - [lindex $box 3] > 30.0} {
      lappend failures [format "tile top at %.1f um, more than 30 um below the core's north edge" [lindex $box 3]]
    }
  }
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    set channel [expr {[lindex $boxes $index 0] - [lindex $boxes [expr {$index - 1}] 1]}]
    puts [format "check_floorplan: channel %d between tiles %.3f um (limit 12)" $index $channel]
    if {$channel > 12.0} {
      lappend failures [format "channel %d between tiles is %.3f um, over 12 um" $index $channel]
    }
  }
}
