# Resolved constraints of one mode

source flow/settings.tcl
source flow/scripts/common.tcl

if {![info exists ::env(SIGNOFF_MODE)] || ![info exists ::env(HANDOFF_DIR)]} {
  error "handoff_sdc: SIGNOFF_MODE and HANDOFF_DIR must be set"
}
set mode $::env(SIGNOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)
stage_start "handoff_sdc $mode"
set odb $build_dir/6_final.odb
set spef $build_dir/6_final.spef
foreach file [list $odb $spef] {
  if {![file exists $file]} {
    error "handoff_sdc: $file is missing"
  }
}
puts "handoff_sdc: $top_module from $odb, mode $mode"

# Read the cells at the slow and the fast corner, as the back end does
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  set corner_macro_libs $macro_libs
  if {[info exists macro_corner_libs]} {
    set corner_macro_libs [dict get $macro_corner_libs $kit_corner]
  }
  foreach lib [concat [corner_libs LVT $kit_corner] [corner_libs SLVT $kit_corner] $corner_macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $odb

# Read the extracted parasitics ahead of the constraints
# The port budgets take the register nearest the mean clock arrival as their reference pin, so the choice is
# made on the built tree and the extracted wires.
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $sdc_file

# Write the mode's constraints as the timer holds them
file mkdir $handoff_dir
set sdc $handoff_dir/${top_module}_$mode.sdc
write_sdc -no_timestamp $sdc

# Count what was written
set handle [open $sdc]
set text [read $handle]
close $handle
foreach command {create_clock set_input_delay set_output_delay set_case_analysis} {
  set count($command) [regexp -all -line "^$command " $text]
}
puts [format "handoff_sdc: wrote %s, %d clocks, %d input and %d output delays, %d case values" $sdc \
  $count(create_clock) $count(set_input_delay) $count(set_output_delay) $count(set_case_analysis)]
if {$count(create_clock) == 0 || $count(set_input_delay) == 0 || $count(set_output_delay) == 0} {
  error "handoff_sdc: $sdc lacks clocks or port delays"
}
stage_done
