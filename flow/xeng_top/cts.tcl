# Top clock tree

source flow/settings.tcl
source flow/scripts/common.tcl
source flow/scripts/timing.tcl
stage_start 5_cts

open_stage_corners $build_dir/4_place.odb
set_parasitics_estimate
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set trunk_buffer BUFx16f_ASAP7_75t_L

# Give every load of a tie cell its own tie cell
# Synthesis leaves one tie cell for the whole top, whose net ran across the die to the tiles' identity
# pins and the reset synchronizers with 650 ps of slew.
foreach {cell_name port_name} [concat $tie_high_cell $tie_low_cell] {
  set library [get_name [get_property [lindex [get_lib_cells */$cell_name] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell_name/$port_name
}
detailed_placement

# Take the memories and the tiles off the clock nets
# The tree builder puts both on one macro tree, which clocks the memories ahead of their registers and the
# tiles' flops after them. The memories are hung on leaves of their own gated tree once it is built; the
# tiles get a trunk of their own, timed so that their inner sinks meet the top's registers.
set ram_pins {}
set tile_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_masters} continue
  set iterm [$inst findITerm clk]
  set entry [list [$inst getName] [[$iterm getNet] getName]]
  if {$master eq "xeng_tile"} {
    lappend tile_pins $entry
  } else {
    lappend ram_pins $entry
  }
  $iterm disconnect
}
puts "5_cts: [llength $ram_pins] memory and [llength $tile_pins] tile clock pins taken off the tree"

# Tile row
set core [$block getCoreArea]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xeng_tile"} continue
  set box [$inst getBBox]
  lappend tiles [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
set tiles [lsort -real -index 0 $tiles]
set row_south [lindex $tiles 0 1]

# Split a gate's sinks, {iterm x y} in um, into regions no larger than the limits
# Sizes are taken between the 5th and 95th percentile, so that a few outlying sinks do not split a region. Each
# split is at the median of the side that most exceeds its limit.
proc split_region {sinks} {
  global region_width region_height region_sinks
  set count [llength $sinks]
  set low [expr {int(0.05 * $count)}]
  set high [expr {int(0.95 * $count)}]
  set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
  set width [expr {[lindex $xs $high] - [lindex $xs $low]}]
  set height [expr {[lindex $ys $high] - [lindex $ys $low]}]
  set excess [expr {max($width / $region_width, $height / $region_height, $count / double($region_sinks))}]
  if {$excess <= 1.0} {
    return [list $sinks]
  }
  set index [expr {$width / $region_width >= $height / $region_height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set half [expr {$count / 2}]
  return [concat [split_region [lrange $sorted 0 $half-1]] [split_region [lrange $sorted $half end]]]
}

# Median of a region's sinks in um
proc region_centre {region} {
  set middle [expr {[llength $region] / 2}]
  set xs [lsort -real [lmap sink $region {lindex $sink 1}]]
  set ys [lsort -real [lmap sink $region {lindex $sink 2}]]
  return [list [lindex $xs $middle] [lindex $ys $middle]]
}

# Fold each region smaller than the minimum into the nearest other region, largest first in the result
# A small region whose nearest neighbour lies further than the reach stays apart: folded in, it stretched one gate
# copy of the egress registers over 160 um, and its sinks' arrivals over 53 ps.
proc merge_regions {regions minimum reach} {
  set by_size {apply {{a b} {expr {[llength $b] - [llength $a]}}}}
  set regions [lsort -command $by_size $regions]
  set kept {}
  while {[llength [lindex $regions end]] < $minimum && [llength $regions] > 1} {
    set small [lindex $regions end]
    set regions [lrange $regions 0 end-1]
    lassign [region_centre $small] x y
    set nearest_distance ""
    for {set index 0} {$index < [llength $regions]} {incr index} {
      lassign [region_centre [lindex $regions $index]] region_x region_y
      set distance [expr {abs($region_x - $x) + abs($region_y - $y)}]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
    }
    if {$nearest_distance > $reach} {
      lappend kept $small
      continue
    }
    lset regions $nearest [concat [lindex $regions $nearest] $small]
    set regions [lsort -command $by_size $regions]
  }
  return [concat $regions $kept]
}

# Split off the sinks that lie far from their region's centre, and group them apart
# The percentile sizes let a few outlying sinks stay in a region, whose tree then reached them by a long wire.
proc detach_outliers {regions limit} {
  set kept {}
  set outliers {}
  foreach region $regions {
    lassign [region_centre $region] x y
    set near {}
    foreach sink $region {
      if {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y) > $limit} {
        lappend outliers $sink
      } else {
        lappend near $sink
      }
    }
    if {[llength $near]} {
      lappend kept $near
    }
  }
  if {[llength $outliers]} {
    set kept [concat $kept [detach_outliers [split_region $outliers] $limit]]
  }
  return $kept
}

# Clone the clock gates by region
# Each gate clocked 1,100 to 5,500 sinks over much of the die, so its tree ran 300 ps below the gate and its
# sinks came up to 250 ps after the free tree's. Every region of a gate's sinks now gets a copy of the gate, fed
# from the same enable and test pins, so that each gated tree stays local.
set region_width 50.0
set region_height 70.0
set region_sinks 500
set region_minimum 100
set region_reach 80.0
set gated_nets {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]

  # Give a slice gate's net a plain name, since the tree builder finds no net whose name holds escaped brackets
  set name [$gated_net getName]
  set plain [string map {\\ {} \[ _ \] _ . _} $name]
  if {[string first \\ $name] >= 0} {
    regsub -all {_+} $plain _ plain
    $gated_net rename [string trim $plain _]
  }
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set regions [merge_regions [detach_outliers [split_region $sinks] $region_reach] $region_minimum $region_reach]
  set nets [list [$gated_net getName]]
  for {set index 0} {$index < [llength $regions]} {incr index} {
    set region [lindex $regions $index]
    lassign [region_centre $region] x y
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_$index]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated_net getName]_copy_$index]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $region {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      lappend nets [$net getName]
    }
    $copy setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $copy setPlacementStatus PLACED
    puts [format "5_cts: %s clocks %d sinks of %s, at (%.1f, %.1f) um" [$copy getName] [llength $region] \
      [$gate getName] $x $y]
  }
  dict set gated_nets [$gated_net getName] $nets
}
global_connect
detailed_placement

# Repair the enable and scan enable nets that now reach the copies
# scan_en is held by case analysis, and repair leaves a constant net alone, so the hold is lifted meanwhile.
proc repair_gate_enables {} {
  estimate_parasitics -placement
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
}
repair_gate_enables
puts "5_cts: clock gate copies placed, enables repaired"

# Take a buffer out of its net, through the timer's netlist commands
proc bypass_buffer {name} {
  set input_net [get_nets -of_objects [get_pins $name/A]]
  set output_net [get_nets -of_objects [get_pins $name/Y]]
  foreach pin [get_pins -of_objects $output_net] {
    if {[get_full_name $pin] eq "$name/Y"} continue
    disconnect_pin $output_net $pin
    connect_pin $input_net $pin
  }
  delete_instance [get_cells $name]
  delete_net $output_net
}

# Add a placed buffer from one net to a new one
# The net is made in the database, since make_net here leaves it out of the database; the timer sees it there.
proc add_buffer {name master input_net output_net x y} {
  set block [ord::get_db_block]
  make_instance $name [lindex [get_lib_cells */$master] 0]
  set net [$block findNet $output_net]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $output_net]
  }
  $net setSigType CLOCK
  connect_pin $input_net $name/A
  connect_pin $output_net $name/Y
  set inst [$block findInst $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Top trunk
# An H from the clock pin feeds one tap buffer in the strip above each fold channel. A spine from the H's centre
# runs up the middle channel between the tiles to a second row of taps in the north strip, over the sample
# stage fences at the west end and at each channel's mouth: fed from the south taps, those stages came 50 to 70
# ps after every other region, and the balancing delayed all the rest to them. Every clock gate copy and every
# region of free registers hangs on its nearest tap, so no clock wire crosses a tile, and the tree builder is
# given only the nets below the gates and the free regions, whose arrivals the script then balances.
set memory_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters && [[$inst getMaster] getName] ne "xeng_tile"} {
    set memory_top [expr {max($memory_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
  }
}
set trunk_y [expr {$memory_top + 8.0}]
set clock_bterm [$block findBTerm [get_full_name [get_property [get_clocks clk] sources]]]
set clock_net [$clock_bterm getNet]
set port_box [$clock_bterm getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set tap_x [lmap tile $tiles {expr {([lindex $tile 0] + [lindex $tile 2]) / 2}}]
add_buffer top_clock_root $trunk_buffer [$clock_net getName] top_clock_net_root $port_x $core_bottom
add_buffer top_clock_centre $trunk_buffer top_clock_net_root top_clock_net_centre \
  [expr {([lindex $tap_x 0] + [lindex $tap_x end]) / 2}] $trunk_y
foreach side {west east} pair {{0 1} {2 3}} {
  lassign $pair first second
  add_buffer top_clock_$side $trunk_buffer top_clock_net_centre top_clock_net_$side \
    [expr {([lindex $tap_x $first] + [lindex $tap_x $second]) / 2}] $trunk_y
  foreach index $pair {
    add_buffer top_clock_tap_$index $trunk_buffer top_clock_net_$side top_clock_net_tap_$index \
      [lindex $tap_x $index] $trunk_y
  }
}
set taps {}
for {set index 0} {$index < [llength $tap_x]} {incr index} {
  lappend taps [list top_clock_net_tap_$index [lindex $tap_x $index] $trunk_y]
}

# North taps: one at the mouth of each channel between tiles and one at the west end, beside the stage fences
# The fences admit no other cell, so each tap stands a buffer's width off its fence's edge.
set tile_top [lindex $tiles 0 3]
set north_y [expr {($tile_top + $core_top) / 2}]
set channel_x {}
for {set index 1} {$index < [llength $tiles]} {incr index} {
  lappend channel_x [expr {([lindex $tiles $index-1 2] + [lindex $tiles $index 0]) / 2}]
}
set middle [expr {[llength $channel_x] / 2}]
set spine_x [lindex $channel_x $middle]
add_buffer top_clock_north_spine $trunk_buffer top_clock_net_centre top_clock_net_north_spine \
  $spine_x [expr {($trunk_y + $tile_top) / 2}]
add_buffer top_clock_north_centre $trunk_buffer top_clock_net_north_spine top_clock_net_north_centre \
  [expr {$spine_x + 8.0}] $north_y
set north_x [concat [list [expr {$core_left + 26.0}]] [lmap x $channel_x {expr {$x + 8.0}}]]
for {set index 0} {$index < [llength $north_x]} {incr index} {
  add_buffer top_clock_north_tap_$index $trunk_buffer top_clock_net_north_centre top_clock_net_north_tap_$index \
    [lindex $north_x $index] $north_y
  lappend taps [list top_clock_net_north_tap_$index [lindex $north_x $index] $north_y]
}

# Nearest tap to a point in um, as the name of its output net
# The north taps serve only the north strip and the 20 um below it. Further down, the west strip beside the first
# tile carries the 256 sample nets from the port fence down to the first tile's stage, and a clock net from a
# north tap to a gate copy there was routed 600 um round the first tile at global route (643 um of guides for 77
# um of distance).
proc nearest_tap {x y} {
  global taps tile_top
  set nearest ""
  foreach tap $taps {
    lassign $tap net tap_x tap_y
    if {$y < $tile_top - 20.0 && $tap_y > $tile_top} continue
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  return $nearest
}

# Net that feeds a point from its nearest tap, in um
# A point more than 150 um from its tap hangs on the tap's input, a buffer earlier, so that its long wire does not
# set the latest arrival: the first tile's stage, fed 207 um from a south tap, came 32 ps after every other region.
proc tap_feed {x y} {
  global taps
  set tap [nearest_tap $x $y]
  foreach entry $taps {
    lassign $entry net tap_x tap_y
    if {$net eq $tap && abs($x - $tap_x) + abs($y - $tap_y) > 150.0} {
      regsub {^top_clock_net_} $tap top_clock_ buffer
      return [get_full_name [get_nets -of_objects [get_pins $buffer/A]]]
    }
  }
  return $tap
}

# Hang the gate copies and the free registers on the taps
set free_sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[$inst getName] eq "top_clock_root"} continue
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set tap [tap_feed $x $y]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $iterm disconnect
    $iterm connect [$block findNet $tap]
  } else {
    dict lappend free_sinks $tap [list $iterm $x $y]
  }
}

# Give each region of free registers a buffer of its own on its tap
set tree_nets {}
set free_index 0
dict for {tap sinks} $free_sinks {
  foreach region [detach_outliers [split_region $sinks] $region_reach] {
    lassign [region_centre $region] x y
    set net_name free_clock_net_$free_index
    add_buffer free_clock_$free_index $trunk_buffer $tap $net_name $x $y
    set net [$block findNet $net_name]
    foreach sink $region {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend tree_nets $net_name
    puts [format "5_cts: free_clock_%d on %s clocks %d registers at (%.1f, %.1f) um" $free_index $tap \
      [llength $region] $x $y]
    incr free_index
  }
}
detailed_placement
puts [format "5_cts: top trunk built, taps at y %.1f um and, in the north strip, at y %.1f um" $trunk_y $north_y]

# Build the trees below the gates and free regions, and the AHB clock's tree
foreach nets [dict values $gated_nets] {
  lappend tree_nets {*}$nets
}
foreach clock [all_clocks] {
  if {[get_name $clock] ne "clk"} {
    lappend tree_nets [[[$block findBTerm [get_full_name [get_property $clock sources]]] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list [lindex $clock_buffers 1] -root_buf [lindex $clock_buffers 1] \
  -sink_clustering_buffer [lindex $clock_buffers 0] -sink_clustering_enable
puts "5_cts: trees built below [llength $tree_nets] nets"

# Pull each tree buffer to the middle of its loads, a few passes so that parents follow their children
# The builder places its buffers at the branch points of its tree, and a point that falls on a memory is
# legalized at the memory's far edge: a buffer of the cascade's gated tree stood 75 um from its loads, across a
# level-3 memory, and the registers of that small tree came 50 ps apart.
set tree_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    lappend tree_buffers $inst
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach buffer $tree_buffers {
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    set middle [expr {[llength $xs] / 2}]
    $buffer setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
  }
}
puts "5_cts: [llength $tree_buffers] tree buffers pulled to the middle of their loads"

# Pull the root buffers to the clock pins
# The builder puts them amid the sinks, which leaves the outside driver a long wire.
foreach clock [all_clocks] {
  set bterm [$block findBTerm [get_full_name [get_property $clock sources]]]
  set pin [$bterm getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ni $clock_buffers} continue
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    puts "5_cts: [$inst getName] moved to the [$bterm getName] pin"
  }
}

# Pull each gated tree's root buffer to its clock gate, which is too weak for the wire
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] x y
  foreach iterm [$gated_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ni $clock_buffers} continue
    $inst setLocation $x $y
    puts "5_cts: [$inst getName] moved beside [$gate getName]"
  }
}

# Legalize the tree and repair its long nets
detailed_placement
repair_clock_nets
detailed_placement

# Time the tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give each memory a copy of its clock gate of its own, beside its clock pin, on the nearest tap
# The balancing then sets each memory a fixed lead ahead of the registers. Hung on a leaf, or on a buffer fed
# from its nearest gate copy, a memory came up to 40 ps after the slice-gated sums that write it, since the
# cascade gate's own trees are small and far from some memories, and hold at the memories' data pins, which the
# macro wants 50 ps of, then needed over 11,000 buffers and stopped at the repair's buffer limit.
foreach entry $ram_pins {
  lassign $entry inst_name net_name
  set iterm [[$block findInst $inst_name] findITerm clk]
  set gate [[[$block findNet $net_name] getFirstOutput] getInst]
  set pin_box [$iterm getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set index [lsearch -exact $ram_pins $entry]
  set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_memory_$index]
  foreach pin {ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$copy findITerm CLK] connect [$block findNet [nearest_tap $pin_x $pin_y]]
  set net [odb::dbNet_create $block memory_clock_$index]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  $iterm connect $net
  $copy setLocation [ord::microns_to_dbu $pin_x] [ord::microns_to_dbu $pin_y]
  $copy setPlacementStatus PLACED
  puts [format "5_cts: %s on %s at (%.1f, %.1f) um" $inst_name [$copy getName] $pin_x $pin_y]
}
detailed_placement

# Repair the enable and scan enable nets of the memories' gate copies
# Left to the routing stage, they read up to 695 ps of slew at their scan enable pins after the tree.
repair_gate_enables
puts "5_cts: memory gate copies placed, enables repaired"
estimate_parasitics -placement

# Give the clock gates on each tap net a buffer of their own for each region
# Hung straight on the taps, up to 26 gate copies shared one tap net in run top-r9, whose 117 fF left the gates'
# clock pins at up to 382 ps of slew at SS after routing. Each region of gates now has one load on the tap.
set feed_nets {}
foreach net [$block getNets] {
  if {![string match top_clock_net_* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend feed_nets [$net getName]
      break
    }
  }
}
set feed_index 0
foreach net_name $feed_nets {
  set gates {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend gates [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  foreach region [detach_outliers [split_region $gates] $region_reach] {
    lassign [region_centre $region] x y
    set feed_net gate_clock_net_$feed_index
    add_buffer gate_clock_$feed_index $trunk_buffer $net_name $feed_net $x $y
    foreach sink $region {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect [$block findNet $feed_net]
    }
    puts [format "5_cts: gate_clock_%d on %s clocks %d clock gates at (%.1f, %.1f) um" $feed_index $net_name \
      [llength $region] $x $y]
    incr feed_index
  }
}
detailed_placement
estimate_parasitics -placement

# Group of a clock sink: the clock gate copy or free region buffer above it
proc sink_group {iterm} {
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]/CLK
    }
    if {[string match free_clock_* [$inst getName]]} {
      return [$inst getName]/A
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    if {[llength [[$iterm getNet] getBTerms]]} {
      return [$inst getName]/A
    }
  }
}

# Slow-corner mean arrivals of the top's clk sinks by group: {group {low high count}}
proc group_ranges {} {
  sta::find_timing_cmd 1
  set ranges {}
  foreach pin [all_registers -clock_pins -clock clk] {
    if {[get_property [$pin instance] ref_name] eq "xeng_tile"} continue
    set arrivals [clock_arrival_range $pin]
    if {![dict exists $arrivals slow]} continue
    lassign [dict get $arrivals slow] earliest latest
    set mean [expr {($earliest + $latest) / 2}]
    set group [sink_group [sta::sta_to_db_pin $pin]]
    if {![regexp {^(free_clock_\d+/A|.*icg.*/CLK)$} $group]} {
      puts "5_cts: [get_full_name $pin] is below $group"
    }
    if {[dict exists $ranges $group]} {
      lassign [dict get $ranges $group] low high count
      dict set ranges $group [list [expr {min($low, $mean)}] [expr {max($high, $mean)}] [incr count]]
    } else {
      dict set ranges $group [list $mean $mean 1]
    }
  }
  return $ranges
}

# Report the top's sinks by group
dict for {group range} [group_ranges] {
  lassign $range low high count
  puts [format "5_cts: group %s, %d sinks at %.1f to %.1f ps" $group $count $low $high]
}

# Put a chain of buffers ahead of a pin
proc delay_pin {inst_name pin_name count} {
  global delay_buffer delay_index
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set net [[$iterm getNet] getName]
  lassign [$inst getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    add_buffer clock_delay_$delay_index $delay_buffer $net clock_delay_net_$delay_index \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
    set net clock_delay_net_$delay_index
    incr delay_index
  }
  $iterm disconnect
  $iterm connect [$block findNet $net]
}

# Put a chain of buffers between a clock gate and its tree
# The delay then stops with the gate: ahead of it, on the free clock, it toggled in idle.
proc delay_gate_output {inst_name count} {
  global delay_buffer delay_index
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set gated_net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [$inst getLocation] x y
  set net [$gated_net getName]
  for {set step 0} {$step < $count} {incr step} {
    add_buffer clock_delay_$delay_index $delay_buffer $net clock_delay_net_$delay_index \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
    set net clock_delay_net_$delay_index
    incr delay_index
  }
  set last_net [$block findNet $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $last_net
  }
}

# Balance the regions below the taps
# Buffers go in below each clock gate and ahead of each free region until the middle of its sinks' arrivals
# is within one buffer of the latest region's. Counts are rounded down, so that no region overtakes the latest
# one and raises the target; the step is measured on the chains once they stand.
# A memory's own gate copy is aligned to a lead of 20 ps ahead of the registers, since its input pins want 50
# ps of hold. The last rounds use the smaller BUFx2, whose step is about 18 ps, so that each region ends within
# one such step below its target: with a first guess of 8 ps for that step, regions overshot the target by 40 ps.
set delay_buffer BUFx4f_ASAP7_75t_L
set delay_index 0
set delay_step 20.0
set memory_lead 20.0
set target ""
for {set round 0} {$round < 6} {incr round} {
  set ranges [group_ranges]
  if {$target eq ""} {
    set target 0.0
    dict for {group range} $ranges {
      lassign $range low high
      if {[regexp {^(free_clock_\d+/A|.*icg.*/CLK)$} $group] && ![string match *_memory_* $group]} {
        set target [expr {max($target, ($low + $high) / 2)}]
      }
    }
  }
  if {$round == 3} {
    set delay_buffer BUFx2_ASAP7_75t_L
    set fine_first $delay_index
    set delay_step 18.0
  }
  set added 0
  dict for {group range} $ranges {
    lassign $range low high
    set group_target [expr {[string match *_memory_* $group] ? $target - $memory_lead : $target}]
    set count [expr {int(floor(($group_target - ($low + $high) / 2) / $delay_step))}]
    if {$count > 0 && [regexp {^free_clock_\d+/A$} $group]} {
      delay_pin {*}[split $group /] $count
      incr added $count
    } elseif {$count > 0 && [regexp {^(.*icg.*)/CLK$} $group -> gate]} {
      delay_gate_output $gate $count
      incr added $count
    }
  }
  puts [format "5_cts: round %d, regions aligned to %.1f ps in steps of %.1f ps, %d delay buffers added" $round \
    $target $delay_step $added]
  if {$added == 0 && $round >= 3} break
  if {$added == 0} continue
  detailed_placement
  estimate_parasitics -placement
  set step_cell [expr {$round >= 3 ? "clock_delay_$fine_first" : "clock_delay_0"}]
  set delay_step [expr {[get_property [get_pins $step_cell/Y] arrival_max_rise] \
    - [get_property [get_pins $step_cell/A] arrival_max_rise]}]
}
dict for {group range} [group_ranges] {
  lassign $range low high count
  puts [format "5_cts: group %s, %d sinks at %.1f to %.1f ps after balancing" $group $count $low $high]
}

# Tile trunk
# From a buffer at the clock pin, a spine runs up to a buffer under the middle of the tile row, which feeds
# one buffer between each pair of tiles; each of those drives its pair's clock pins. The branches are mirror
# images of each other, so the four tiles are clocked within a few ps.
set tile_nets [lsort -unique [lmap entry $tile_pins {lindex $entry 1}]]
if {[llength $tile_nets] != 1} {
  error "5_cts: the tiles' clock pins were on [llength $tile_nets] nets"
}
set clock_bterm [[$block findNet [lindex $tile_nets 0]] getBTerms]
if {[llength $clock_bterm] != 1} {
  error "5_cts: the tiles' clock net [lindex $tile_nets 0] is not the clock port's"
}
set clock_net [lindex $tile_nets 0]
set port_box [$clock_bterm getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set tile_x {}
foreach entry $tile_pins {
  set box [[[$block findInst [lindex $entry 0]] findITerm clk] getBBox]
  lappend tile_x [list [lindex $entry 0] [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [$box yMin]]]
}
set tile_x [lsort -real -index 1 $tile_x]
set trunk_y [expr {[lindex $tile_x 0 2] - 8.0}]
set middle_x [expr {([lindex $tile_x 0 1] + [lindex $tile_x end 1]) / 2}]
# Nets are named apart from the buffers, since a SPEF reader takes a net's node for a pin of a like-named cell.
add_buffer tile_clock_root $trunk_buffer $clock_net tile_clock_net_root $port_x $core_bottom
add_buffer tile_clock_spine $trunk_buffer tile_clock_net_root tile_clock_net_spine \
  $port_x [expr {($core_bottom + $trunk_y) / 2}]
add_buffer tile_clock_trunk $trunk_buffer tile_clock_net_spine tile_clock_net_trunk $middle_x $trunk_y
foreach {west east} $tile_x side {west east} {
  set branch_x [expr {([lindex $west 1] + [lindex $east 1]) / 2}]
  add_buffer tile_clock_$side $trunk_buffer tile_clock_net_trunk tile_clock_net_$side $branch_x $trunk_y
  foreach tile [list $west $east] {
    connect_pin tile_clock_net_$side [get_pins [lindex $tile 0]/clk]
  }
}
puts [format "5_cts: tile trunk from the %s pin up to y %.1f um, branches at x %.1f um" \
  [$clock_bterm getName] $trunk_y $middle_x]

# Legalize the tile trunk
detailed_placement
global_connect
estimate_parasitics -placement

# Inner clock tree path of the tile view, {earliest latest} in ps
proc tile_tree_path {lib_file} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set path {}
  foreach side {min max} {
    set pattern "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\S\\s*values\\(\"(\[-0-9.eE\]+)\"\\)"
    if {![regexp $pattern $text -> value]} {
      error "5_cts: $lib_file has no $side clock tree path"
    }
    lappend path $value
  }
  return $path
}

# Mean slow-corner arrivals of the clk sinks: the top's registers and memories, and the tiles' inner sinks
# A tile's inner sinks are taken as its clock pin's arrival plus the clock tree path of its slow view.
proc clk_sink_ranges {tile_path} {
  sta::find_timing_cmd 1
  set top {}
  set tiles {}
  foreach pin [all_registers -clock_pins -clock clk] {
    set arrivals [clock_arrival_range $pin]
    if {![dict exists $arrivals slow]} continue
    lassign [dict get $arrivals slow] earliest latest
    set mean [expr {($earliest + $latest) / 2}]
    if {[get_property [$pin instance] ref_name] eq "xeng_tile"} {
      lappend tiles [expr {$mean + [lindex $tile_path 0]}] [expr {$mean + [lindex $tile_path 1]}]
    } else {
      lappend top $mean
    }
  }
  set top [lsort -real $top]
  set tiles [lsort -real $tiles]
  return [list [lindex $top 0] [lindex $top end] [lindex $tiles 0] [lindex $tiles end] [llength $top]]
}

# Latest slow-corner arrival at the tiles' clock pins
proc tile_pin_latest {tile_pins} {
  set latest 0.0
  foreach entry $tile_pins {
    set arrivals [clock_arrival_range [get_pins [lindex $entry 0]/clk]]
    set latest [expr {max($latest, [lindex [dict get $arrivals slow] 1])}]
  }
  return $latest
}

# Time the tile trunk to the top's sinks
# Delay buffers go into the tile spine, or come out of it, until the middle of the tiles' inner sinks is within
# half a buffer of the middle of the top's sinks, as far as the tile pins' budget of 250 ps allows. Where the
# tiles come later with no delay in their spine, the top's trunk is delayed instead.
set tile_pin_budget 250.0
set tile_path [tile_tree_path $tile_dir/xeng_tile_SS.lib]
puts [format "5_cts: tile clock tree path %.1f to %.1f ps" {*}$tile_path]
set delay_count 0
for {set round 0} {$round < 12} {incr round} {
  lassign [clk_sink_ranges $tile_path] top_low top_high tile_low tile_high top_count
  set offset [expr {($top_low + $top_high) / 2 - ($tile_low + $tile_high) / 2}]
  set step [expr {[get_property [get_pins tile_clock_spine/Y] arrival_max_rise] \
    - [get_property [get_pins tile_clock_spine/A] arrival_max_rise]}]
  puts [format "5_cts: %d top sinks at %.1f to %.1f ps, tile sinks at %.1f to %.1f ps, %d delay buffers of %.1f ps" \
    $top_count $top_low $top_high $tile_low $tile_high $delay_count $step]
  set pin_latest [tile_pin_latest $tile_pins]
  if {abs($offset) < $step / 2 && $pin_latest <= $tile_pin_budget} break
  if {$offset > 0 && $pin_latest + $step / 2 > $tile_pin_budget} {
    puts [format "5_cts: tile clock pins at %.1f ps leave no room for a delay buffer" $pin_latest]
    if {$pin_latest <= $tile_pin_budget || $delay_count == 0} break
    incr delay_count -1
    bypass_buffer tile_clock_delay_$delay_count
  } elseif {$offset > 0} {
    set input_net [get_full_name [get_nets -of_objects [get_pins tile_clock_spine/A]]]
    set output_net tile_clock_net_delay_$delay_count
    set location [[$block findInst tile_clock_spine] getLocation]
    disconnect_pin $input_net [get_pins tile_clock_spine/A]
    add_buffer tile_clock_delay_$delay_count $trunk_buffer $input_net $output_net \
      [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]
    connect_pin $output_net [get_pins tile_clock_spine/A]
    incr delay_count
  } elseif {$delay_count > 0} {
    incr delay_count -1
    bypass_buffer tile_clock_delay_$delay_count
  } else {
    set count [expr {max(1, int(round(-$offset / $delay_step)))}]
    delay_pin top_clock_centre A $count
    puts "5_cts: $count delay buffers added to the top trunk"
  }
  detailed_placement
  estimate_parasitics -placement
}

# Tile clock pin arrival against its budget
set tile_pin_latest [tile_pin_latest $tile_pins]
puts [format "5_cts: tile clock pins at up to %.1f ps at the slow corner, budget 250 ps" $tile_pin_latest]

# Tree figures before repair
utl::teeFileBegin $build_dir/5_cts.clock.rpt
puts "5_cts: clock tree before timing repair, placement parasitics"
report_clock_sinks
lassign [clk_sink_ranges $tile_path] top_low top_high tile_low tile_high
puts [format "clock sinks slow clk top %.1f to %.1f ps, tiles' inner sinks %.1f to %.1f ps, spread %.1f ps" \
  $top_low $top_high $tile_low $tile_high [expr {max($top_high, $tile_high) - min($top_low, $tile_low)}]]
puts [format "tile clock pins up to %.1f ps" $tile_pin_latest]
report_clock_skew
utl::teeFileEnd

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
puts "5_cts: constraints read again against the tree"

# Timing repair at both corners
# Hold takes a margin above the constraints' uncertainty, since flat timing over the hierarchy reads the
# tiles' interfaces a few ps worse than their views. SLVT is released now, for the paths that need it.
set setup_margin 10
set hold_margin 10
unset_dont_use $slvt_cells
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
puts "5_cts: setup repaired"
repair_timing -hold -hold_margin $hold_margin
puts "5_cts: hold repaired"

# Legalize
detailed_placement
check_placement -verbose
global_connect
puts "5_cts: placement legal"

# Summary at both corners
estimate_parasitics -placement
utl::teeFileBegin $build_dir/5_cts.summary.rpt
puts "5_cts: summary, mode func, placement parasitics"
report_cell_figures
report_clock_sinks
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
  > $build_dir/5_cts.timing.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 >> $build_dir/5_cts.timing.rpt

write_db $build_dir/5_cts.odb
stage_done
