# Top scan chains by clock domain and location
# Synchronizer flops were never swapped to scan flops, so no chain can start or end on one.

set block [ord::get_db_block]
set scan_masters [dict values $scan_flop_map]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan flops of each domain, {x y name} in um
set domains [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "chains: [$inst getName] is clocked from '$port', neither clk nor hclk"
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict lappend domains $port [list $x $y [$inst getName]]
}

# Net on an output pin, made if the pin is open
proc chain_output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Cut each domain into balanced chains, one upright stripe each, and stitch SI to the previous QN
# A chain runs up the west half of its stripe and down the east half, so that both of its ends lie at the south
# edge, where its ports are. Cut into horizontal bands, the upper chains ended 300 um from their ports, and the
# path from the last flop of one to its scan_out port missed setup by 130 ps at global route in func.
set chain_file [open $build_dir/4_place.chains w]
set freed_nets {}
foreach {port chains} [list clk $core_chains hclk $fabric_chains] {
  set flops [lsort -real -index 0 [dict get $domains $port]]
  set count [llength $flops]
  set chain_count [llength $chains]
  if {$count < $chain_count} {
    error "chains: $count scan flops on $port for $chain_count chains"
  }
  foreach chain $chains {
    set part [lsearch -exact $chains $chain]
    set first [expr {$part * $count / $chain_count}]
    set last [expr {($part + 1) * $count / $chain_count - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set order [concat [lsort -real -index 1 [lrange $stripe 0 $half-1]] \
      [lsort -real -decreasing -index 1 [lrange $stripe $half end]]]
    set previous_net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    for {set index $first} {$index <= $last} {incr index} {
      set inst [$block findInst [lindex $order [expr {$index - $first}] 2]]
      [$inst findITerm SI] connect $previous_net
      set previous_net [chain_output_net [$inst findITerm QN]]
      puts $chain_file "$chain [expr {$index - $first}] [$inst getName]"
    }

    # Take the chain output from the RTL's tie
    set out_term [$block findBTerm "$scan_out_port\[$chain\]"]
    set tie_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous_net
    if {$tie_net ne "NULL"} {
      lappend freed_nets [$tie_net getName]
    }
    puts "chains: chain $chain on $port, [expr {$last - $first + 1}] flops"
  }
}
close $chain_file

# Remove the tie cells and buffers left driving nothing
while {[llength $freed_nets]} {
  set net [$block findNet [lindex $freed_nets 0]]
  set freed_nets [lrange $freed_nets 1 end]
  if {$net eq "NULL"} continue
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads || [llength [$net getBTerms]]} continue
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend freed_nets [[$iterm getNet] getName]
      }
    }
    puts "chains: removed [$driver getName] ([[$driver getMaster] getName])"
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
