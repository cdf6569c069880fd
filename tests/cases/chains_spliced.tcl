# Middle half of the first core chain moved into the middle of the second
source flow/settings.tcl
read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Read both chains in shift order from the stitching's list
set wanted [lrange $core_chains 0 1]
set members {}
set handle [open [file rootname $::env(CASE_IN)].chains]
foreach line [split [read $handle] \n] {
  if {[regexp {^(\d+) (\d+) (.+)$} $line -> chain position name] && $chain in $wanted} {
    dict lappend members $chain [list $position $name]
  }
}
close $handle
foreach chain $wanted {
  set flops {}
  foreach member [lsort -integer -index 0 [dict get $members $chain]] {
    lappend flops [$block findInst [lindex $member 1]]
  }
  dict set members $chain $flops
}
lassign $wanted from to
set source [dict get $members $from]
set target [dict get $members $to]

# Take the middle half of the source, to go after the target's middle flop
set moved [expr {[llength $source] / 2}]
set first [expr {[llength $source] / 4}]
set last [expr {$first + $moved - 1}]
set after [expr {[llength $target] / 2 - 1}]

# Reconnect the three scan inputs at the seams
proc scan_from {flop driver} {
  set input [$flop findITerm SI]
  $input disconnect
  $input connect [[$driver findITerm QN] getNet]
}
scan_from [lindex $source [expr {$last + 1}]] [lindex $source [expr {$first - 1}]]
scan_from [lindex $source $first] [lindex $target $after]
scan_from [lindex $target [expr {$after + 1}]] [lindex $source $last]
puts "case: $moved flops of chain $from moved into chain $to, leaving [expr {[llength $source] - $moved}] and [expr {[llength $target] + $moved}]"
write_db $::env(CASE_OUT)
