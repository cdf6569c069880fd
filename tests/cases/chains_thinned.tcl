# Every fourth flop of each core chain taken out of its chain and the block
source flow/settings.tcl
read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Read the core chains in shift order from the stitching's list
set members {}
set handle [open [file rootname $::env(CASE_IN)].chains]
foreach line [split [read $handle] \n] {
  if {[regexp {^(\d+) (\d+) (.+)$} $line -> chain position name]} {
    dict lappend members $chain [list $position $name]
  }
}
close $handle

# Join each removed flop's successor to its scan input, keeping every chain's last flop
set kept_list [open [file rootname $::env(CASE_OUT)].chains w]
set removed 0
dict for {chain entries} $members {
  set names {}
  foreach entry [lsort -integer -index 0 $entries] {
    lappend names [lindex $entry 1]
  }
  set kept 0
  for {set index 0} {$index < [llength $names]} {incr index} {
    set name [lindex $names $index]
    if {$chain in $core_chains && $index % 4 == 3 && $index < [llength $names] - 1} {
      set flop [$block findInst $name]
      set next [[$block findInst [lindex $names [expr {$index + 1}]]] findITerm SI]
      set scan_net [[$flop findITerm SI] getNet]
      $next disconnect
      $next connect $scan_net
      odb::dbInst_destroy $flop
      incr removed
      continue
    }
    puts $kept_list "$chain $kept $name"
    incr kept
  }
  puts "case: chain $chain keeps $kept of [llength $names] flops"
}
close $kept_list
puts "case: $removed core flops removed"
write_db $::env(CASE_OUT)
