# Sample fan-out fences

# Over a tile the top has only M7, which runs north and south, so a sample net can cross the tile row only
# through the strip north of the tiles. The placer does not know that: left free, it put the stage-G registers
# and their repair buffers level with the tiles' sample pins, halfway down the channels, and each trunk net
# went up and down every channel on its way east. The fences below keep the port stage and the trunk in the
# north strip, so that every sample net between two fenced groups has one routable shape.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Tile boxes from west to east
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xeng_tile"} {
    set box [$inst getBBox]
    lappend tile_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
}
set tile_boxes [lsort -real -index 0 $tile_boxes]
lassign [lindex $tile_boxes 0] first_left tile_bottom first_right tile_top
set strip_bottom [expr {$tile_top + $macro_halo}]

# Span of the tile's sample pins, from its abstract
set tile_master [[ord::get_db] findMaster xeng_tile]
set pin_low {}
set pin_high {}
foreach mterm [$tile_master getMTerms] {
  if {![string match smp_* [$mterm getName]]} continue
  set box [$mterm getBBox]
  set low [expr {$tile_bottom + [ord::dbu_to_microns [$box yMin]]}]
  set high [expr {$tile_bottom + [ord::dbu_to_microns [$box yMax]]}]
  set pin_low [expr {$pin_low eq "" ? $low : min($pin_low, $low)}]
  set pin_high [expr {$pin_high eq "" ? $high : max($pin_high, $high)}]
}

# Create one fence from its boxes, in um
proc create_fence {name boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  return [odb::dbGroup_create $region $name]
}

# Port data registers: the north-west corner, above the west strip and the first tile's west end
# A column of 1.35 um along the west edge stays outside the fences for the port buffers, which sit beside their pins.
set buffer_column [expr {$core_left + 1.35}]
set port_group [create_fence sample_port [list [list $buffer_column $strip_bottom [expr {$first_left + 12.0}] $core_top]]]

# Stage G of the first tile: the west strip, level with its sample pins, against the tile's halo
# The strip between this fence and the port buffers (about 4 um) is left for the scan enable, clock and
# repair buffers of both stages, the largest of which would not fit a narrower gap.
set stage_groups [list [create_fence sample_stage_0 [list \
  [list [expr {$first_left - $macro_halo - 2.97}] [expr {$pin_low - 4.0}] [expr {$first_left - $macro_halo}] $strip_bottom]]]]

# Stage G of the other tiles: the channel mouth, in the strip above the channel
# The fence stops at the strip. With the channel's top 24 um in it, the registers sat there, pulled by their
# tile's pins, and the trunk's buffers followed them into the channels.
for {set index 1} {$index < [llength $tile_boxes]} {incr index} {
  set left [lindex $tile_boxes [expr {$index - 1}] 2]
  set right [lindex $tile_boxes $index 0]
  lappend stage_groups [create_fence sample_stage_$index [list [list $left $strip_bottom $right $core_top]]]
}

# Data registers into their fences
# Stage G of tile k drives tile_data bits 256k to 256k+255. The valid, pass and control flops stay free: they
# take their inputs from the integration control in the middle of the die, and fenced with the data they
# missed setup by 97 ps at placement.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_sample_fanout\.data_q} $name]} {
    $port_group addInst $inst
  } elseif {[regexp {^tile_data\\?\[(\d+)\\?\]\$_DFF} $name -> bit]} {
    [lindex $stage_groups [expr {$bit / 256}]] addInst $inst
  }
}

# Egress fence: the east strip beside the last memory pair, level with the egress pins
# Left free, the egress port registers and the level-1 buffer were pulled into the third fold channel by the
# join and drain wires, 165 um from their pins, and the path from eg_tready to the port registers missed setup
# by 182 ps at placement. The level-3 buffer stays free, near the drain's multiplexers. The fence is a column
# of 10 um along the pins, and the strip of about 12 um between it and the memory's halo is left for the repair,
# scan enable and clock buffers and the slice gates of the fenced registers: with the fence against the halo,
# repair buffers placed among the registers had no legal site within reach, since the memory fills the row west
# of them, and with a strip of 4.32 um the repair at global route met the same failure (DPL-0036).
set macro_right 0.0
set macro_bottom ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_right [expr {max($macro_right, [ord::dbu_to_microns [$box xMax]])}]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set macro_bottom [expr {$macro_bottom eq "" ? $bottom : min($macro_bottom, $bottom)}]
  }
}
set core_right [ord::dbu_to_microns [$core xMax]]
set egress_left [expr {$core_right - 1.35 - 10.0}]
set egress_group [create_fence egress [list \
  [list $egress_left $macro_bottom [expr {$core_right - 1.35}] [expr {$tile_bottom - $macro_halo}]]]]
set egress_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isSequential]} continue
  if {[regexp {^eg_t} $name] || [string match {u_egress_arb.tvalid_q*} $name]
      || [string match {u_egress_arb.gen_entry*level1_slice_q*} $name]
      || [string match {u_egress_arb.gen_group*} $name]} {
    $egress_group addInst $inst
    incr egress_count
  }
}
# The port registers (64 data bits, tlast, tvalid ahead of its reset gate and the one tuser bit that is not
# constant), the level-1 buffer's 512 bits and the 64 copies of the word select
if {$egress_count != 643} {
  error "regions: $egress_count registers in the egress fence, 643 expected"
}
puts [format "regions: egress %d registers, east of %.1f um" $egress_count $egress_left]

# Each register's output inverter with its register
# Synthesis maps the flops to QN outputs and drives the true value through an inverter, which must sit beside
# the flop: no other cell can be legalized inside a fence.
foreach group [concat [list $port_group $egress_group] $stage_groups] {
  set followers {}
  foreach inst [$group getInsts] {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {$sink eq $inst || ![$iterm isInputSignal]} continue
      if {[regexp {^(INV|BUF)} [[$sink getMaster] getName]] && [$sink getGroup] eq "NULL"} {
        lappend followers $sink
      }
    }
  }
  foreach sink $followers {
    $group addInst $sink
  }
  puts [format "regions: %s takes %d output inverters" [$group getName] [llength $followers]]
}

# Check the register counts
set port_count 0
foreach inst [$port_group getInsts] {
  if {[[$inst getMaster] isSequential]} {
    incr port_count
  }
}
if {$port_count != 256} {
  error "regions: $port_count registers in the sample port fence, 256 expected"
}
puts [format "regions: sample_port %d registers, north of %.1f um" $port_count $strip_bottom]
foreach group $stage_groups {
  set count 0
  foreach inst [$group getInsts] {
    if {[[$inst getMaster] isSequential]} {
      incr count
    }
  }
  if {$count != 256} {
    error "regions: [$group getName] holds $count registers, 256 expected"
  }
  puts [format "regions: %s %d registers" [$group getName] $count]
}
