# Top pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Ports of one group in bit order
proc top_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread a group evenly along one edge, on the layer's tracks
proc spread_pins {names edge from to} {
  global pin_layer_horizontal pin_layer_vertical die_width die_height
  set count [llength $names]
  if {$count == 0} {
    error "pins: no ports for the $edge edge group"
  }
  set pitch [expr {($to - $from) / $count}]
  set track 0.048
  if {$pitch < 2 * $track} {
    error [format "pins: %d pins on %.1f um of the %s edge" $count [expr {$to - $from}] $edge]
  }
  set position [expr {$from + $pitch / 2}]
  foreach name $names {
    set snapped [expr {0.012 + $track * round(($position - 0.012) / $track)}]
    switch $edge {
      west  { place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0.12 $snapped] -pin_size {0.24 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer $pin_layer_horizontal -location [list [expr {$die_width - 0.12}] $snapped] -pin_size {0.24 0.024} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $pin_layer_vertical -location [list $snapped 0.12] -pin_size {0.024 0.24} -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
  puts [format "pins: %3d on the %s edge from %.1f to %.1f um, pitch %.3f um" $count $edge $from $to $pitch]
}

# Samples on the west edge, from the sample strip down a quarter of the tile height
# The port registers sit in the strip's west end, so every sample pin below the strip adds a net to the west
# strip, which also carries the first tile's 256 sample nets. Packed into the top tenth, the port buffers and
# their hold buffers found no room beside the pins after the clock tree.
set sample_ports [top_ports {smp_data*}]
spread_pins $sample_ports west [expr {$tile_y + 0.75 * $tile_height}] [expr {$die_height - 2.0}]

# Sample valid and pass start on the west edge below the tile row, at the lowest place that the pin plan allows
# Their port registers sit with the integration control in the south of the die. From the top of the west edge,
# global routing took the valid's net 600 um round the first tile, since the west strip is full of sample nets,
# and setup read -714 ps there.
set control_sample_ports [top_ports {smp_pass smp_valid}]
spread_pins $control_sample_ports west [expr {0.4 * $die_height + 1.0}] [expr {$tile_y - 2.0}]
lappend sample_ports {*}$control_sample_ports

# Egress on the east edge, level with the join strip and the memory row
set egress_ports [top_ports {eg_*}]
spread_pins $egress_ports east $ram_y $tile_y

# South edge: the AHB-Lite port with its clock, reset and chain in the west third
set fabric_ports [concat [top_ports {ahb_*}] hclk hresetn]
foreach chain $fabric_chains {
  lappend fabric_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $fabric_ports south 2.0 [expr {$die_width / 3}]

# Core clock, reset and test pins in the middle, clock at the centre
set control_ports {rst_n scan_en clk test_mode}
spread_pins $control_ports south [expr {$die_width / 2 - 4.0}] [expr {$die_width / 2 + 4.0}]

# Tile and core chains in the east third, each input beside its output
set chain_ports {}
foreach name [top_ports {scan_in*}] {
  regexp {\[(\d+)\]} $name -> chain
  if {$chain ni $fabric_chains} {
    lappend chain_ports $name "scan_out\[$chain\]"
  }
}
spread_pins $chain_ports south [expr {2 * $die_width / 3}] [expr {$die_width - 2.0}]

# Every port placed
set placed [concat $sample_ports $egress_ports $fabric_ports $control_ports $chain_ports]
set missing {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pins: no place for [join $missing {, }]"
}
