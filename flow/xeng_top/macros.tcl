# Top macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Instances of one master whose name matches, in name order
proc macros_matching {master_name pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Place one macro on the placement grid and report it
# x steps of 0.432 um keep the sites and the M5 tracks, y steps of 2.16 um the row pairs and the M4 tracks,
# so that every macro pin lies on a track of the top.
proc place_on_grid {name x y orientation} {
  set x [expr {0.432 * round($x / 0.432)}]
  set y [expr {2.16 * round($y / 2.16)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  lassign [$inst getLocation] placed_x placed_y
  puts [format "macros: %-36s %s at (%.3f, %.3f)" $name [$inst getOrient] \
    [ord::dbu_to_microns $placed_x] [ord::dbu_to_microns $placed_y]]
}

# Tiles and memories by master and instance path
set tiles [macros_matching xeng_tile *]
set level2 [macros_matching fakeram7_256x256 *u_level2*]
set level3 [macros_matching fakeram7_256x256 *u_level3*]
if {[llength $level2] != [llength $tiles] || [llength $level3] != [llength $tiles]} {
  error "macros: [llength $tiles] tiles, [llength $level2] level-2 and [llength $level3] level-3 memories"
}
set ram_master [[$block findInst [lindex $level2 0]] getMaster]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]

# Tiles in a row along the north side, unmirrored, below the sample strip
# The row starts after a west strip wider than a channel, since the strip also carries the sample port's nets
# up to the port registers. In run top-r15, with a channel's width of 11.7 um, up to 390 nets ran down it at the
# first global-route pass where the router had room for about 390, and the extra passes sent sample nets and
# the scan enable round tile 0 at five times their span. The egress strip east of the last tile gives up the
# difference.
set west_strip 16.0
set tile_y [expr {$core_top - $sample_strip - $tile_height}]
set tile_y [expr {2.16 * floor($tile_y / 2.16)}]
set first_x [expr {0.432 * ceil(($core_left + $west_strip) / 0.432)}]
foreach name $tiles {
  set index [lsearch -exact $tiles $name]
  place_on_grid $name [expr {$first_x + $index * $tile_pitch}] $tile_y R0
}

# Memory pairs under their tiles, below the join strip
# The memories' pins are all on their west edge (M4). Level-2 memory k is mirrored so that its pins face east,
# level-3 memory k is not, and the fold channel between them holds that pair's adders.
set ram_y [expr {$tile_y - $macro_halo - $join_strip - $ram_height}]
set ram_y [expr {2.16 * floor($ram_y / 2.16)}]
# Each pair stays on the channel pitch from the west edge, so that the egress fence east of the last pair keeps
# its strip; the pairs then stand a few um west of their tiles' centres.
set pair_x [expr {0.432 * ceil(($core_left + $tile_pitch - $tile_width) / 0.432)}]
foreach name2 $level2 name3 $level3 tile $tiles {
  set index [lsearch -exact $tiles $tile]
  set center [expr {$pair_x + $index * $tile_pitch + $tile_width / 2}]
  place_on_grid $name2 [expr {$center - $fold_channel / 2 - $ram_width}] $ram_y MY
  place_on_grid $name3 [expr {$center + $fold_channel / 2}] $ram_y R0
}

# Check the channels between the tiles
set previous_right {}
foreach name $tiles {
  set box [[$block findInst $name] getBBox]
  if {$previous_right ne ""} {
    set channel [ord::dbu_to_microns [expr {[$box xMin] - $previous_right}]]
    if {$channel < $tile_channel || $channel > 12.0} {
      error [format "macros: channel of %.3f um west of %s, outside %.1f to 12 um" $channel $name $tile_channel]
    }
  }
  set previous_right [$box xMax]
}
puts [format "macros: tiles at y %.3f, memories at y %.3f, %.1f um of AHB strip below" \
  $tile_y $ram_y [expr {$ram_y - $macro_halo - $core_bottom}]]
