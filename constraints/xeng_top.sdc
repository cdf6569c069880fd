# Top constraints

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
  error "xeng_top.sdc: unknown mode '$mode', expected func or shift"
}

# Core clock
create_clock -name clk -period [dict get {func 1000 shift 10000} $mode] [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period [dict get {func 4000 shift 10000} $mode] [get_ports hclk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The level-2 and level-3 macros come with a typical view only, so they take 10% toward pessimism: their delays
# 0.90 early and 1.10 late, and their setup and hold requirements 1.10 (-cell_check takes its early factor for
# hold and its late one for setup). The tiles have a view at each corner and keep the 5% above.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_256x256]

# Test pins
# Both pins are static in each mode: 0 in func, and 1 in shift, where the gates are held open and the reset synchronizers bypassed.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports {scan_en test_mode}]

# Port groups by clock and interface
set sample_inputs [get_ports {smp_data[*] smp_valid smp_pass}]
set egress_inputs [get_ports eg_tready]
set egress_outputs [get_ports {eg_tdata[*] eg_tuser[*] eg_tlast eg_tvalid}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 28} {incr chain} {
  lappend core_chain_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_chain_outputs [get_ports "scan_out\[$chain\]"]
}
set fabric_chain_inputs [get_ports {scan_in[28]}]
set fabric_chain_outputs [get_ports {scan_out[28]}]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the registers' mean clock arrival
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

if {$mode eq "func"} {
  # Sample port
  set_input_delay {*}$core -max 450 $sample_inputs
  set_input_delay {*}$core -min 0 $sample_inputs

  # Egress port
  set_input_delay {*}$core -max 500 $egress_inputs
  set_input_delay {*}$core -min 0 $egress_inputs
  set_output_delay {*}$core -max 500 $egress_outputs
  set_output_delay {*}$core -min 0 $egress_outputs

  # AHB-Lite port
  set_input_delay {*}$fabric -max 1800 $ahb_inputs
  set_input_delay {*}$fabric -min 0 $ahb_inputs
  set_output_delay {*}$fabric -max 1800 $ahb_outputs
  set_output_delay {*}$fabric -min 0 $ahb_outputs

  # Chain ports, idle in func, at the 20% share of the period that they have in shift
  set_input_delay {*}$core -max 200 $core_chain_inputs
  set_input_delay {*}$core -min 0 $core_chain_inputs
  set_output_delay {*}$core -max 200 $core_chain_outputs
  set_output_delay {*}$core -min 0 $core_chain_outputs
  set_input_delay {*}$fabric -max 800 $fabric_chain_inputs
  set_input_delay {*}$fabric -min 0 $fabric_chain_inputs
  set_output_delay {*}$fabric -max 800 $fabric_chain_outputs
  set_output_delay {*}$fabric -min 0 $fabric_chain_outputs

  # Core reset
  # rst_n enters its reset_sync, whose first two flops take it asynchronously, and gets the crossing bound there.
  # It also holds eg_tvalid low through one gate, as AXI4-Stream requires during reset. It falls at or before the
  # first clk edge at which it is low and must reach the sink by the next edge, so the same bound, less the egress
  # output budget, leaves that path 500 ps inside the block. Its rise does not reach eg_tvalid, which the
  # synchronized reset has cleared by then. Neither path has a hold check: the pin is asynchronous to clk, so
  # whatever the delay its fall may reach the sink at either of two edges, and the sink is in reset from it.
  set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]

  # Fabric reset
  # hresetn is asserted asynchronously and, as AHB-Lite has it, released on an hclk edge, so it is timed as an AHB
  # input. It forces ahb_hreadyout high through one gate, and that path keeps the AHB port's share of the period:
  # 4.0 ns less 1.8 ns at each end and the 100 ps uncertainty leaves 300 ps. Its reset_sync takes it at the
  # first two flops' asynchronous pins, whose removal it is not timed against.
  set_input_delay {*}$fabric -max 1800 [get_ports hresetn]
  set_input_delay {*}$fabric -min 0 [get_ports hresetn]
  set_false_path -hold -from [get_ports hresetn] -to [get_cells {u_fabric_reset.sync_q*}]
} else {
  # Shift: every port at 2 ns of the 10 ns period, chains 0 to 27 on clk and chain 28 on hclk
  set core_inputs [concat $sample_inputs $egress_inputs [get_ports {rst_n scan_en test_mode}] $core_chain_inputs]
  set core_outputs [concat $egress_outputs $core_chain_outputs]
  set fabric_inputs [concat $ahb_inputs [get_ports hresetn] $fabric_chain_inputs]
  set fabric_outputs [concat $ahb_outputs $fabric_chain_outputs]
  set_input_delay {*}$core -max 2000 $core_inputs
  set_input_delay {*}$core -min 0 $core_inputs
  set_output_delay {*}$core -max 2000 $core_outputs
  set_output_delay {*}$core -min 0 $core_outputs
  set_input_delay {*}$fabric -max 2000 $fabric_inputs
  set_input_delay {*}$fabric -min 0 $fabric_inputs
  set_output_delay {*}$fabric -max 2000 $fabric_outputs
  set_output_delay {*}$fabric -min 0 $fabric_outputs
}

# Crossings between clk and hclk
# The clocks are asynchronous and every crossing ends in a two-flop synchronizer or in data held behind one.
# Each path gets a bound of one core period, well inside the synchronizer's settling time, and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
