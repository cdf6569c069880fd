# Finishing

source flow/settings.tcl
source flow/scripts/common.tcl
source flow/scripts/timing.tcl
stage_start 7_finish

set ::clock_tree_built 1
set finish_source [expr {[info exists ::env(FINISH_SOURCE)] ? $::env(FINISH_SOURCE) : "6_route"}]
open_stage_corners $build_dir/$finish_source.odb
set_propagated_clock [all_clocks]

# Cells before fill
report_cell_figures

# Fill every row gap
# Plain fillers only, in both flavors so that each gap takes its neighbours' implant: the decap cells carry
# M1 shapes that the routed wires did not see.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fill_cells
check_placement -verbose
puts "7_finish: rows filled"

# Supply pins of every added cell
global_connect

# Final views
# They are written ahead of extraction, which drops the router's patches from the database.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/6_final.v
puts "7_finish: wrote 6_final.odb, 6_final.def and 6_final.v"

# Extracted parasitics, read at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
puts "7_finish: parasitics extracted"

# Summary at both corners
utl::teeFileBegin $build_dir/6_final.summary.rpt
puts "7_finish: summary, mode func, extracted parasitics"
report_clock_sinks
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
  > $build_dir/6_final.timing.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 >> $build_dir/6_final.timing.rpt
stage_done
