# Block abstract

source flow/settings.tcl
source flow/scripts/common.tcl

set source_stage [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "4_place"}]
set corner [expr {[info exists ::env(ABSTRACT_CORNER)] ? $::env(ABSTRACT_CORNER) : "SS"}]
set out_dir [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : $build_dir}]
if {$corner ni {SS TT FF}} {
  error "abstract: unknown corner '$corner', expected SS, TT or FF"
}
stage_start "abstract $corner"
set odb $build_dir/$source_stage.odb
if {![file exists $odb]} {
  error "abstract: $odb is missing"
}
puts "abstract: $top_module from $odb at $corner"

# Swap each hardened tile's slow view for its view at this corner
# The level's settings name the slow view alone. The kit's memories have a typical view only, used at every corner.
set corner_macro_libs $macro_libs
if {[info exists hardened_modules]} {
  foreach module $hardened_modules {
    set corner_macro_libs [string map [list ${module}_SS.lib ${module}_$corner.lib] $corner_macro_libs]
  }
}

# Read this corner's cells alone
# With several corners loaded, every view gets the slow corner's clock-to-output and hides hold at the top.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs LVT $corner] [corner_libs SLVT $corner] $corner_macro_libs] {
  read_liberty $lib
}
puts "abstract: macro views [join $corner_macro_libs {, }]"
read_db $odb

# Read the block's constraints without their port drivers
# write_timing_model counts a driving cell on the clock port into every arc, about 25 ps, which the top
# would then count again through its own tree; the top's drivers are its own cells.
rename set_driving_cell block_set_driving_cell
proc set_driving_cell {args} {
  puts "abstract: port driver left out on [llength [lindex $args end]] ports"
}
read_sdc $sdc_file
rename set_driving_cell {}
rename block_set_driving_cell set_driving_cell

# Leave the test pins free, so that the view has the shift arcs as well
unset_case_analysis [get_ports $test_ports]

# Clocks and parasitics of the stage
# Clocks are propagated first: estimate_parasitics gives the nets of an ideal clock no wire at all.
set propagated [expr {[string index $source_stage 0] >= 5}]
if {$propagated} {
  set_propagated_clock [all_clocks]
  puts "abstract: clocks propagated through the built tree"
} else {
  puts "abstract: clocks ideal, no tree in $source_stage"
}
set spef $build_dir/$source_stage.spef
if {[file exists $spef]} {
  read_spef $spef
  puts "abstract: parasitics from $spef"
} else {
  set_parasitics_estimate
  estimate_parasitics -placement
  puts "abstract: parasitics estimated from placement"
}

# The model takes the source latency as its own, so set none
set_clock_latency -source 0 [all_clocks]

# Timing view
# The model leaves out the block's derates and uncertainty, so the top applies its own to the arcs once.
file mkdir $out_dir
set library $out_dir/${top_module}_$corner.lib
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $library
puts "abstract: wrote $library"

# Drop the clock tree paths from a view written with ideal clocks
# This OpenSTA writes them even then, and a top with ideal clocks takes them off arcs that never held them: the
# placed tile's unbuffered clock net gave 2.9 ns, which moved every arc of the tile by as much at the top.
if {!$propagated} {
  set handle [open $library]
  set text [read $handle]
  close $handle
  set tree_path {\n *timing\(\) \{\n *timing_sense : \w+;\n *timing_type : (min|max)_clock_tree_path;\n *cell_rise\(scalar\) \{\n[^\}]*\}\n *cell_fall\(scalar\) \{\n[^\}]*\}\n *\}}
  set dropped [regsub -all $tree_path $text {} text]
  if {[string first clock_tree_path $text] >= 0} {
    error "abstract: $library keeps a clock tree path in a form this script does not know"
  }
  set handle [open $library w]
  puts -nonewline $handle $text
  close $handle
  puts "abstract: $dropped clock tree paths dropped"
}

# Physical view, once, from the slow corner's session
if {$corner eq "SS"} {
  set lef $out_dir/$top_module.lef
  write_abstract_lef -bloat_occupied_layers $lef
  puts "abstract: wrote $lef"
}
stage_done
