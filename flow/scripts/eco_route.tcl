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

# Detailed route of a database whose changed nets have global routes, with the tiles' bands in place
proc route_clean {stage} {
  global build_dir
  set block [ord::get_db_block]
  set tile_bands [add_tile_bands 0.15]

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

  # Take the bands off again, since the routes now keep clear of the tiles
  foreach obstruction $tile_bands {
    odb::dbObstruction_destroy $obstruction
  }
}
