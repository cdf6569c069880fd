# Tile constraints

source /opt/signoff/sdc.tcl

# Mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "xeng_tile.sdc: unknown mode '$mode', expected func or shift"
}

# Clock
create_clock -name clk -period [dict get {func 1000 shift 10000} $mode] [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros come with a typical view only, so they take 10% toward pessimism: their delays 0.90 early and 1.10
# late, and their setup and hold requirements 1.10 (-cell_check takes its early factor for hold and its late one
# for setup).
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x64]

# Test pins
# Both pins are static in each mode: 0 in func, and 1 in shift, where the root gate is held open and every flop shifts.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports {scan_en test_mode}]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

if {$mode eq "func"} {
  # Sample, control and dump handshake inputs: 40% of the period for the top, 60% for the tile
  # tile_id is tied at the top and never switches; it is timed as data so that no path from it goes unchecked.
  set data_inputs [get_ports {smp_data[*] smp_valid smp_pass swap dump_ready rst_n run tile_id[*] scan_in[*]}]
  set_input_delay {*}$outside -max 400 $data_inputs
  set_input_delay {*}$outside -min 0 $data_inputs

  # Dump, status and chain outputs
  set data_outputs [get_ports {dump_data[*] dump_last dump_valid sts_busy scan_out[*]}]
  set_output_delay {*}$outside -max 400 $data_outputs
  set_output_delay {*}$outside -min 0 $data_outputs
} else {
  # Shift: every port at 2 ns of the 10 ns period
  set_input_delay {*}$outside -max 2000 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 2000 $outputs
  set_output_delay {*}$outside -min 0 $outputs
}
