# Routing

source flow/settings.tcl
source flow/scripts/common.tcl
source flow/scripts/timing.tcl
stage_start 6_route

# Open the tree with port budgets that follow it
set ::clock_tree_built 1
open_stage_corners $build_dir/5_cts.odb
set_parasitics_estimate
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Layer capacity
source flow/$level/route.tcl

# Global route
pin_access
global_route -congestion_report_file $build_dir/6_route.congestion.rpt -verbose
puts "6_route: global route done"

# Timing repair on global-route parasitics
# Hold takes 20 ps unless the level sets its own: the routed and extracted tile read fast-corner hold 12 ps
# worse than this estimate, and the top's flat timing reads a few ps worse again. Detailed routing has come
# out better for setup.
set setup_margin 10
set hold_margin [expr {[info exists route_hold_margin] ? $route_hold_margin : 20}]
estimate_parasitics -global_routing
unset_dont_use $slvt_cells

# Repair slew and load with 10% in hand: at 0% the routed tile kept 18 pins about 11 ps over the
# fast library's 320 ps slew limit
# A level that sets route_repair_test_ports lifts the test ports' case analysis meanwhile, so that the scan
# enable's nets are repaired too.
set free_test_ports [expr {[info exists route_repair_test_ports] && $route_repair_test_ports}]
if {$free_test_ports} {
  unset_case_analysis [get_ports $test_ports]
}
repair_design -slew_margin 10 -cap_margin 10
if {$free_test_ports} {
  set_case_analysis 0 [get_ports $test_ports]
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/6_route.congestion_repair.rpt
check_placement -verbose
global_connect
puts "6_route: timing repaired at global route"

# Figures at global route
estimate_parasitics -global_routing
utl::teeFileBegin $build_dir/6_route.global.rpt
puts "6_route: global route, mode func, global-route parasitics"
report_cell_figures
report_clock_sinks
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

# Detailed route
# The router had settled by its tenth pass on a test run and then stayed on the same few markers, so it
# stops at twenty.
detailed_route -output_drc $build_dir/6_route.drc.rpt -droute_end_iter 20 -verbose 1
puts "6_route: detailed route done"

# Route checks
check_antennas -report_file $build_dir/6_route.antenna.rpt
set violations [detailed_route_num_drvs]
puts "6_route: $violations routing violations left"

write_db $build_dir/6_route.odb
stage_done
