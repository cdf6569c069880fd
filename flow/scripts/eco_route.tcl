# ECO placement and routing steps

# Legalize only what changed
# Cells that are where they were before the ECO, with the same master, are locked meanwhile. Returns the
# number of cells added or changed.
proc legalize_changed {before} {
  set block [ord::get_db_block]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } elseif {![[$inst getMaster] isBlock]} {
      incr changed
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  return $changed
}

# Keep the last tracks beside each tile's obstruction free of vias
# A wire that ends on a via in the last vertical tracks west of a tile stands within the 72 nm that M4 keeps
# from wide metal such as the tile's obstruction, and in runs top-e6 and top-e7 the router left such ends among
# tile 0's west-edge sample pins through every pass. A band of routing obstruction beside each side, on the
# layers that run along that side, moves those vias away. The tile's pins are on M4 at its west and east
# sides and on M5 at its south side, which the bands leave open.
proc add_tile_bands {width} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set band [expr {round($width * [$block getDbUnitsPerMicron])}]
  set bands {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ni $::hardened_modules} continue
    if {[$inst getOrient] ne "R0"} {
      error "6_eco: [$inst getName] is not placed R0"
    }
    lassign [$inst getLocation] origin_x origin_y
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      set x0 [expr {$origin_x + [$box xMin]}]
      set y0 [expr {$origin_y + [$box yMin]}]
      set x1 [expr {$origin_x + [$box xMax]}]
      set y1 [expr {$origin_y + [$box yMax]}]
      if {[$layer getDirection] eq "VERTICAL"} {
        lappend bands [odb::dbObstruction_create $block $layer [expr {$x0 - $band}] $y0 $x0 $y1]
        lappend bands [odb::dbObstruction_create $block $layer $x1 $y0 [expr {$x1 + $band}] $y1]
      } else {
        lappend bands [odb::dbObstruction_create $block $layer $x0 [expr {$y0 - $band}] $x1 $y0]
        lappend bands [odb::dbObstruction_create $block $layer $x0 $y1 $x1 [expr {$y1 + $band}]]
      }
    }
  }
  puts "6_eco: [llength $bands] routing bands of $width um beside the tiles"
  return $bands
}

# Nets at the router's markers and those of the cells around them
# The markers are read from the router's report, and a block's pins count as cells. Returns the number of nets
# whose wires were taken off.
proc clear_markers {report reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $report]
  set text [read $handle]
  close $handle
  set nets [dict create]
  foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
  foreach {-> x0 y0 x1 y1} $boxes {
    set x0 [expr {round(($x0 - $reach) * $dbu)}]
    set y0 [expr {round(($y0 - $reach) * $dbu)}]
    set x1 [expr {round(($x1 + $reach) * $dbu)}]
    set y1 [expr {round(($y1 + $reach) * $dbu)}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[[$inst getMaster] isBlock]} {
          set box [$iterm getBBox]
          if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
        }
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "6_eco: [expr {[llength $boxes] / 5}] markers left, wires taken off [dict size $nets] nets around them"
  return [dict size $nets]
}

# Routing keep-outs of the level, from its eco_keepouts: {layer x0 y0 x1 y1} in um
# The router reads obstructions when it first loads the design, so a keep-out that a later attempt in the same
# session adds is not seen; the level's keep-outs are therefore in place before the first detailed route.
# Returns the obstructions.
proc add_keepouts {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set obstructions {}
  foreach keepout [expr {[info exists ::eco_keepouts] ? $::eco_keepouts : {}}] {
    lassign $keepout name x0 y0 x1 y1
    set layer [$tech findLayer $name]
    if {[llength $keepout] != 5 || $layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      error "eco: keep-out {$keepout} is not a routing layer and a box"
    }
    lappend obstructions [odb::dbObstruction_create $block $layer [expr {round($x0 * $dbu)}] \
      [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  }
  puts "eco: [llength $obstructions] routing keep-outs"
  return $obstructions
}

# Markers against a supply net, as keep-outs for the level's eco_keepouts
# A marker between a signal wire and a supply's fixed via stack can stay through every pass and attempt. Each
# such marker is printed as a keep-out over it, grown by its layer's spacing, for the level's settings.
proc report_supply_markers {report} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set handle [open $report]
  set text [read $handle]
  close $handle
  foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    set supply 0
    foreach {-> name} [regexp -all -inline {net:(\S+)} $entry] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        set supply 1
      }
    }
    if {!$supply} continue
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $entry -> x0 y0 x1 y1 name]} {
      error "eco: a marker against a supply net has no box and layer in $report"
    }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      error "eco: marker layer $name in $report is not a routing layer"
    }
    set grow [expr {[$layer getSpacing] / double([$block getDbUnitsPerMicron])}]
    puts [format "eco: marker against a supply net, keep-out {%s %.3f %.3f %.3f %.3f}" $name \
      [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
  }
}

# Detailed route of a database whose changed nets have global routes, with the tiles' bands in place
proc route_clean {stage} {
  global build_dir
  set block [ord::get_db_block]
  set tile_bands [add_tile_bands 0.15]
  lappend tile_bands {*}[add_keepouts]

  # Detailed route
  # A pin without an access point (DRT-1231) can stop the router on a net that was not touched: that net's wires
  # are removed too and the router runs again. The router's messages are kept in a file to find the pin. In run
  # top-e6 the router ended with two spacing markers against tile 0's west edge, among its sample pins, which
  # twenty rounds did not move: the nets at the markers and around them are then routed again from their guides.
  set routed 0
  for {set attempt 0} {$attempt < 4 && !$routed} {incr attempt} {
    set route_log $build_dir/$stage.route.$attempt.log
    utl::teeFileBegin $route_log
    set failed [catch {detailed_route -output_drc $build_dir/$stage.drc.rpt -droute_end_iter 20 -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} {
      if {[detailed_route_num_drvs] == 0} {
        set routed 1
      } else {
        file copy -force $build_dir/$stage.drc.rpt $build_dir/$stage.drc.$attempt.rpt
        report_supply_markers $build_dir/$stage.drc.rpt
        clear_markers $build_dir/$stage.drc.rpt 3.0
      }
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
      error "$stage: the router's pin $stuck_inst/$stuck_pin names no instance"
    }
    set net [[$inst findITerm $stuck_pin] getNet]
    puts "$stage: no access point at $stuck_inst/$stuck_pin; routing [$net getName] again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {!$routed} {
    write_db $build_dir/$stage.failed.odb
    error "$stage: detailed route did not finish clean; the database is kept in $stage.failed.odb"
  }

  # Repair antennas on the rerouted nets
  for {set round 0} {$round < 3 && [check_antennas -report_file $build_dir/$stage.antenna.rpt]} {incr round} {
    repair_antennas
    detailed_route -output_drc $build_dir/$stage.drc.rpt -droute_end_iter 20 -verbose 1
  }
  if {[check_antennas -report_file $build_dir/$stage.antenna.rpt]} {
    error "$stage: antenna violations left after the ECO"
  }
  set violations [detailed_route_num_drvs]
  puts "$stage: $violations routing violations left"
  if {$violations > 0} {
    error "$stage: $violations routing violations after the ECO"
  }

  # Take the bands and the keep-outs off again, since the routes now keep clear of them
  foreach obstruction $tile_bands {
    odb::dbObstruction_destroy $obstruction
  }
}

# A net's pins, as a sorted list of {instance pin}
proc net_pin_list {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# Take the wires off the nets that an ECO changed
# A net is changed when its pins differ from the snapshot, or when one of its cells is new, moved or has a new
# master; blocks' pins count as unchanged. Nets under a non-default rule (the clock tree's root nets) are taken
# too, so that the router lays them and their neighbours in one pass. Returns the number of nets.
proc take_off_changed_wires {before net_pins} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    set changed [expr {[$net getNonDefaultRule] ne "NULL"}]
    set name [$net getName]
    if {!$changed && (![dict exists $net_pins $name] || [dict get $net_pins $name] ne [net_pin_list $net])} {
      set changed 1
    }
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne
            [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Give nets to the incremental global route again
# The incremental global route lays only nets whose pins changed in its session; taking a load off and putting
# it back marks a net so. Nets without a load are left alone.
proc mark_for_global_route {names} {
  set block [ord::get_db_block]
  set marked 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
        incr marked
        break
      }
    }
  }
  return $marked
}

# Long nets that the repair made or changed
# The placement estimate cannot see how a net will be routed: in run top-e4, two nets that the slew repair
# gave to stage G registers on the west edge ran 176 and 179 um almost all on M2 and M3, and one whose load
# it replaced took 282 um of wire for 99 um between its pins, to 339 to 363 ps of slew where the estimate
# read 84 to 214 ps. On each net with a new cell as driver or load, the loads farther than the level's
# length from the driver get a buffer of their own halfway between, or beside the block that covers that
# point, until every such net is within it. It runs on legal positions, since the slew repair puts buffers
# over the tiles: legalizing carried the load of that net 47 um on to the west strip. Clock nets and nets
# with a port are left alone. Nets named in seeds are taken as well, whatever their cells. Returns the nets whose
# far loads got a buffer.
# Whether a box blocks both L-shaped wires between two points
proc l_blocked {box ax ay bx by} {
  lassign $box x0 y0 x1 y1
  set blocked 1
  foreach corner [list [list $bx $ay] [list $ax $by]] {
    lassign $corner cx cy
    if {![segment_crosses $box $ax $ay $cx $cy] && ![segment_crosses $box $cx $cy $bx $by]} {
      set blocked 0
    }
  }
  return $blocked
}

# Whether an upright or level segment passes through a box's inside
proc segment_crosses {box ax ay bx by} {
  lassign $box x0 y0 x1 y1
  if {$ay == $by} {
    return [expr {$ay > $y0 && $ay < $y1 && min($ax, $bx) < $x1 && max($ax, $bx) > $x0}]
  }
  return [expr {$ax > $x0 && $ax < $x1 && min($ay, $by) < $y1 && max($ay, $by) > $y0}]
}

proc split_long_nets {before {seeds {}}} {
  global eco_split_length eco_split_buffer
  set block [ord::get_db_block]
  set limit [expr {round($eco_split_length * [$block getDbUnitsPerMicron])}]
  set nets {}
  foreach name $seeds {
    dict set nets $name 1
  }
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || [[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [$net getName] 1
      }
    }
  }
  # Outlines of the tiles and SRAMs, with the halo that placement keeps
  set halo [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set added 0
  set split {}
  for {set round 0} {$round < 4 && [dict size $nets]} {incr round} {
    set next {}
    foreach name [dict keys $nets] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set far {}
      set far_x 0
      set far_y 0
      foreach load $loads {
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} {
          set box [$load getBBox]
          set x [$box xCenter]
          set y [$box yCenter]
        } else {
          lassign [$inst getLocation] x y
        }
        if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
          lappend far "[$inst getName]/[[$load getMTerm] getName]"
          incr far_x $x
          incr far_y $y
        }
      }
      if {![llength $far]} continue
      set count [llength $far]
      # Halfway, or where a block covers that, the point beside the block's edge that the two wires can reach
      # most directly around it
      set load_x [expr {$far_x / $count}]
      set load_y [expr {$far_y / $count}]
      set x [expr {($driver_x + $load_x) / 2}]
      set y [expr {($driver_y + $load_y) / 2}]
      foreach box $blocks {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set best {}
          foreach point [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
            lassign $point px py
            set cost [expr {abs($px - $driver_x) + abs($py - $driver_y) + abs($px - $load_x) + abs($py - $load_y)}]
            if {[l_blocked $box $driver_x $driver_y $px $py] || [l_blocked $box $px $py $load_x $load_y]} {
              set cost [expr {$cost + 4 * ($x1 - $x0 + $y1 - $y0)}]
            }
            if {![llength $best] || $cost < [lindex $best 0]} {
              set best [list $cost $px $py]
            }
          }
          lassign $best -> x y
          break
        }
      }
      # A point beside a block can fall where the driver already stands: the net is then left as it is.
      if {abs($x - $driver_x) + abs($y - $driver_y) < $limit / 4} continue
      set pins [lmap pin $far {sta::find_pin [string map {\\ {}} $pin]}]
      insert_buffer -buffer_cell $eco_split_buffer -load_pins $pins \
        -buffer_name eco_split_buffer -net_name eco_split_net
      set buffer [sta::sta_to_db_inst [get_cells -of_objects \
        [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==output"]]]
      $buffer setLocation $x $y
      incr added
      lappend split $name
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set next [[$iterm getNet] getName] 1
        }
      }
    }
    set nets $next
  }
  puts "eco: $added buffers on long nets that the repair made or changed"
  return $split
}

# Nets over the slew limit on their extracted parasitics that are as the snapshot has them
# A net whose route runs far round crowding misses the limit on its wire alone, and repair_design, which
# rebuilds a net from its placement estimate, reads it as short and leaves it. Every line of the report that
# names a violation must name a pin of the block.
proc route_slew_misses {before net_pins} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set names [dict create]
  set violations 0
  foreach line [split $text \n] {
    if {![string match {*(VIOLATED)*} $line]} continue
    incr violations
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
      error "eco: unread slew report line: $line"
    }
    set pin [string map {\\ {}} $pin]
    if {[string first / $pin] < 0} {
      set port [$block findBTerm $pin]
      if {$port eq "NULL"} {
        error "eco: the slew report's pin $pin names no port"
      }
      set net [$port getNet]
    } else {
      set sta_pin [sta::find_pin $pin]
      if {$sta_pin eq "NULL" || $sta_pin eq ""} {
        error "eco: the slew report's pin $pin names no pin"
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $sta_pin]]
    }
    if {$net eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [net_pin_list $net]} continue
    set kept 1
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[[$cell getMaster] isBlock]} continue
      if {![dict exists $before [$cell getName]] || [dict get $before [$cell getName]] ne
          [list {*}[$cell getLocation] [[$cell getMaster] getName]]} {
        set kept 0
        break
      }
    }
    if {$kept} {
      dict set names $name 1
    }
  }
  puts "eco: $violations pins over the slew limit, on [dict size $names] nets as routed"
  return [dict keys $names]
}

# Mend slew misses that come from the route alone
# Each such net whose far loads lie beyond the split length gets a buffer halfway; the others lose their wires
# and are laid again by the incremental global route.
proc mend_route_slew_misses {before net_pins} {
  set misses [route_slew_misses $before $net_pins]
  set split [split_long_nets $before $misses]
  set block [ord::get_db_block]
  set again {}
  set buffered 0
  foreach name $misses {
    if {$name in $split} {
      incr buffered
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend again $name
  }
  mark_for_global_route $again
  puts "eco: $buffered of the route's slew misses split, [llength $again] routed globally again"
}
