# Scan flop swap

set block [ord::get_db_block]

# Synchronizer instances stay out of the chains
set handle [open $build_dir/1_synth.nonscan]
set nonscan_paths [split [string trim [read $handle]] \n]
close $handle
proc in_nonscan_instance {name paths} {
  foreach path $paths {
    if {$path ne "" && [string first "$path." $name] == 0} {
      return 1
    }
  }
  return 0
}

# Scan enable net
set scan_enable_term [$block findBTerm $scan_enable_port]
if {$scan_enable_term eq "NULL"} {
  error "scan_swap: no port $scan_enable_port"
}
set scan_enable_net [$scan_enable_term getNet]

# Swap each flop in place, keeping its name, nets and placement group
# scan_replace fails on this kit, so the swap is made here: DFFHQN to SDFH of the same drive and QN polarity.
set db [ord::get_db]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $old_master]} continue
  set name [$inst getName]
  if {[in_nonscan_instance $name $nonscan_paths]} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $old_master]] $name]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}
puts "scan_swap: $swapped flops swapped, $kept synchronizer flops kept"
