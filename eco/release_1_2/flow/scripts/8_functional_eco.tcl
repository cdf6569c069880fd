# Functional ECO on a released database

source flow/settings.tcl
source flow/scripts/common.tcl
stage_start 8_functional_eco

# Open the released database, which holds its cells' and tiles' abstracts
read_db $eco_start_odb
set block [ord::get_db_block]
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set start_insts [llength [$block getInsts]]
puts "8_functional_eco: $start_insts instances in $eco_start_odb"

# Find the cells around a port
proc eco_port_driver {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  return [eco_net_driver $net]
}

proc eco_port_load {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $loads] != 1} {
    error "8_functional_eco: port $port has [llength $loads] loads, expected its input buffer alone"
  }
  return [lindex $loads 0]
}

proc eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "8_functional_eco: net [$net getName] has no driver"
}

# Remove a cell of the released netlist
proc eco_remove_inst {inst} {
  puts "8_functional_eco: removed [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
}

# Place a new cell on the free or filled sites nearest a point
# Filler counts as free. Only the fillers under the new cell are removed, and every other cell stays where it
# was, so the change needs no legalization.
proc eco_place_in_fill {inst x y} {
  global fill_cells
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set reach [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

  # Cells and fillers of the rows within reach
  set cells {}
  set fillers {}
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set box [$other getBBox]
    if {[$box yMax] <= $y - $reach || [$box yMin] >= $y + $reach} continue
    set span [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $other]
    if {[[$other getMaster] getName] in $fill_cells} {
      lappend fillers $span
    } else {
      lappend cells $span
    }
  }

  # Nearest free span that the cell fits in, on its row's site grid
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $y - $reach || [$row_box yMin] >= $y + $reach} continue
    set row_y [$row_box yMin]
    set step [[$row getSite] getWidth]
    set taken {}
    foreach span $cells {
      lassign $span from to bottom top
      if {$top > $row_y && $bottom < [$row_box yMax]} {
        lappend taken [list $from $to]
      }
    }
    lappend taken [list [$row_box xMax] [$row_box xMax]]
    set free_from [$row_box xMin]
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span from to
      set free_to [expr {min($from, [$row_box xMax])}]
      if {$free_to - $free_from >= $width} {
        set along [expr {min(max($x, $free_from), $free_to - $width)}]
        set along [expr {[$row_box xMin] + (($along - [$row_box xMin]) / $step) * $step}]
        if {$along < $free_from} {
          incr along $step
        }
        set distance [expr {abs($along - $x) + abs($row_y - $y)}]
        if {$along + $width <= $free_to && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $along $row_y [$row getOrient]]
        }
      }
      set free_from [expr {max($free_from, $to)}]
    }
  }
  if {$best eq ""} {
    error "8_functional_eco: no room for [$inst getName] near $x $y"
  }
  lassign $best distance along row_y orient

  # Take out the fillers under the new cell
  set removed 0
  foreach span $fillers {
    lassign $span from to bottom top filler
    if {$bottom == $row_y && $to > $along && $from < $along + $width} {
      puts "8_functional_eco: removed filler [$filler getName]"
      odb::dbInst_destroy $filler
      incr removed
    }
  }
  $inst setOrient $orient
  $inst setLocation $along $row_y
  $inst setPlacementStatus PLACED
  puts [format "8_functional_eco: placed %s at (%.3f, %.3f) %s, %.3f um from the point, over %d fillers" \
    [$inst getName] [ord::dbu_to_microns $along] [ord::dbu_to_microns $row_y] $orient \
    [ord::dbu_to_microns $distance] $removed]
}

# Apply the level's edits
# They set eco_changed_nets to the nets whose pins changed.
source flow/$level/edits.tcl

# Take the wires off the changed nets only
foreach net $eco_changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "8_functional_eco: wires taken off [llength $eco_changed_nets] nets: [join [lmap net $eco_changed_nets {$net getName}] {, }]"

# Save for the route
write_db $build_dir/8_functional_eco.edits.odb
stage_done
