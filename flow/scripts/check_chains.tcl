# Scan chain check

source flow/settings.tcl
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/4_place.odb"}]
set rules_file [expr {[info exists ::env(CHECK_RULES)] ? $::env(CHECK_RULES) : "flow/$level/targets.tcl"}]
puts "check_chains: $odb against $rules_file"
set failures {}

read_db $odb
set block [ord::get_db_block]
set scan_masters [dict values $scan_flop_map]
source $rules_file

# Loads reached from a net through buffers and inverters
proc reached_loads {net} {
  set loads {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $ports]
}

# Pin that drives a net, seen back through buffers and inverters
proc driving_pin {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Clock port behind a net, through clock gates, buffers and inverters
set clock_of_net {}
proc clock_port {net} {
  global clock_of_net
  set start [$net getName]
  if {[dict exists $clock_of_net $start]} {
    return [dict get $clock_of_net $start]
  }
  set port ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  dict set clock_of_net $start $port
  return $port
}

# Chains stitched at this level
if {[info exists core_chains]} {
  set stitched [concat $core_chains $fabric_chains]
} else {
  set stitched {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend stitched $chain
  }
}

# Chain ports not stitched here, each through one chain of a hardened block
set port_chains {}
foreach bterm [$block getBTerms] {
  if {[regexp "^$scan_in_port\\\[(\\d+)\\\]\$" [$bterm getName] -> chain] && $chain ni $stitched} {
    lappend port_chains $chain
  }
}
set macro_pins {}
foreach chain [lsort -integer $port_chains] {
  set loads [lindex [reached_loads [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]] 0]
  set source [driving_pin [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]]
  if {[llength $loads] != 1 || $source eq ""} {
    lappend failures "chain $chain is neither stitched here nor joined to a single block pin at each end"
    continue
  }
  set load [lindex $loads 0]
  set inst [$load getInst]
  set bit ""
  regexp {\[(\d+)\]} [[$load getMTerm] getName] -> bit
  if {![[$inst getMaster] isBlock] || [$source getInst] ne $inst
      || [[$load getMTerm] getName] ne "$scan_in_port\[$bit\]"
      || [[$source getMTerm] getName] ne "$scan_out_port\[$bit\]"} {
    lappend failures "chain $chain does not run through one chain of a block, from [$inst getName] [[$load getMTerm] getName]"
    continue
  }
  if {[dict exists $macro_pins "[$inst getName] $bit"]} {
    lappend failures "chain $chain shares chain $bit of [$inst getName] with chain [dict get $macro_pins "[$inst getName] $bit"]"
  }
  dict set macro_pins "[$inst getName] $bit" $chain
  puts "check_chains: chain $chain runs through chain $bit of [$inst getName] ([[$inst getMaster] getName])"
}
if {[dict size $macro_pins]} {
  puts "check_chains: [dict size $macro_pins] chains run through blocks, whose own check traces their flops"
}

# Trace each chain from its input port to its output port, noting the clock of every flop
set on_chain {}
set chain_length {}
set chain_clock {}
foreach chain $stitched {
  set in_port "$scan_in_port\[$chain\]"
  set out_port "$scan_out_port\[$chain\]"
  set net [[$block findBTerm $in_port] getNet]
  set length 0
  set clocks {}
  while 1 {
    lassign [reached_loads $net] loads ports
    set next {}
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] > 1} {
      lappend failures "chain $chain forks after $length flops"
      break
    }
    if {![llength $next]} {
      if {$out_port ni $ports} {
        lappend failures "chain $chain ends after $length flops without reaching $out_port"
      }
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $on_chain [$flop getName]]} {
      lappend failures "chain $chain meets [$flop getName] a second time"
      break
    }
    dict set on_chain [$flop getName] $chain
    incr length
    dict set clocks [clock_port [[$flop findITerm CLK] getNet]] 1
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend failures "chain $chain stops at the open QN of [$flop getName]"
      break
    }
  }
  set clocks [lsort [dict keys $clocks]]
  if {$length == 0} {
    lappend failures "chain $chain holds no flops"
  } elseif {"" in $clocks} {
    lappend failures "chain $chain holds a flop whose clock reaches no port"
  } elseif {[llength $clocks] > 1} {
    lappend failures "chain $chain mixes the clocks [join $clocks {, }]"
  }
  dict set chain_length $chain $length
  dict set chain_clock $chain [join $clocks +]
  puts "check_chains: chain $chain on [join $clocks +], $length flops"
}

# Every scan flop on a chain, shifting with the scan enable
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set enabled {}
foreach iterm [lindex [reached_loads $scan_enable_net] 0] {
  dict set enabled [[$iterm getInst] getName] 1
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  incr scan_flops
  set name [$inst getName]
  if {![dict exists $on_chain $name]} {
    lappend failures "scan flop $name is on no chain"
  }
  if {![dict exists $enabled $name]} {
    lappend failures "scan flop $name does not take $scan_enable_port"
  }
}

# Synchronizer flops left out
set handle [open $build_dir/1_synth.nonscan]
foreach path [split [string trim [read $handle]] \n] {
  foreach name [dict keys $on_chain] {
    if {$path ne "" && [string first "$path." $name] == 0} {
      lappend failures "synchronizer flop $name is on chain [dict get $on_chain $name]"
    }
  }
}
close $handle

# Balanced lengths within each clock
set lengths_by_clock {}
dict for {chain length} $chain_length {
  dict lappend lengths_by_clock [dict get $chain_clock $chain] $length
}
dict for {clock lengths} $lengths_by_clock {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest - $shortest > 1} {
    lappend failures "chain lengths $lengths on $clock are not balanced"
  }
}
puts "check_chains: $scan_flops scan flops, [dict size $on_chain] on chains"

# Core-clock chains against the tile chain's length
if {[info exists target_chain_length]} {
  set low [expr {int(ceil($target_chain_length * (1 - $target_chain_band)))}]
  set high [expr {int(floor($target_chain_length * (1 + $target_chain_band)))}]
  puts [format "check_chains: chains on %s held to %d to %d flops (%d, %g%% either way)" \
    $target_chain_clock $low $high $target_chain_length [expr {100 * $target_chain_band}]]
  dict for {chain length} $chain_length {
    set clock [dict get $chain_clock $chain]
    if {$clock ne $target_chain_clock} {
      puts "check_chains: chain $chain on $clock, $length flops, has no length target"
    } elseif {$length < $low || $length > $high} {
      lappend failures "chain $chain on $clock has $length flops, outside the band of $low to $high"
    }
  }
} else {
  puts "check_chains: no chain length target for $level"
}

# Verdict
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "check_chains: $failure"
  }
  puts "check_chains: FAIL, [llength $failures] problems"
  exit 1
}
puts "check_chains: PASS"
