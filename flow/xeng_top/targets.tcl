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

# Copies that synthesis must keep apart: {instance pattern, flops}
# The egress word select is copied for each byte of the output data, and every slice clock gate has an
# enable flop of its own.
set kept_copies {
  {u_egress_arb.gen_group*.word_copy_q* 16}
  {u_egress_arb.gen_group*.packet_copy_q* 8}
  {u_egress_arb.gen_group*.level3_copy_q* 8}
  {u_egress_arb.gen_group*.level1_read_copy_q* 8}
  {u_egress_arb.gen_group*.level3_read_copy_q* 8}
  {u_egress_arb.gen_group*.level1_count_copy_q* 16}
}
set slice_gate_pattern {u_*.gen_*_gate.u_icg}
set slice_gates 68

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

  check_copies
}

# Flop behind an input pin, through buffers and inverters, or nothing
# The flops have only an inverted output, so each enable comes through an inverter, and repair may add buffers.
proc enable_source {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Count the kept copies, and the slice gates with an enable flop of their own
proc check_copies {} {
  upvar failures failures
  global kept_copies slice_gate_pattern slice_gates
  set block [ord::get_db_block]
  foreach entry $kept_copies {
    lassign $entry pattern expected
    set count 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
        incr count
      }
    }
    puts "check_floorplan: $count flops match $pattern, target $expected"
    if {$count != $expected} {
      lappend failures "$count flops match $pattern, target $expected"
    }
  }
  set enables {}
  set gates 0
  foreach gate [$block getInsts] {
    if {![string match $slice_gate_pattern [$gate getName]]} continue
    incr gates
    set source [enable_source [$gate findITerm ENA]]
    if {$source eq ""} {
      lappend failures "slice gate [$gate getName] has no enable flop"
      continue
    }
    dict lappend enables $source [$gate getName]
  }
  puts "check_floorplan: $gates slice gates on [dict size $enables] enable flops, target $slice_gates each"
  if {$gates != $slice_gates || [dict size $enables] != $slice_gates} {
    lappend failures "$gates slice gates on [dict size $enables] enable flops, target $slice_gates each"
  }
}
