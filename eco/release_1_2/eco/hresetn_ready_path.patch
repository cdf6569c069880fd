--- a/constraints/xeng_top.sdc
+++ b/constraints/xeng_top.sdc
@@ -89,10 +89,19 @@
   set_output_delay {*}$fabric -max 800 $fabric_chain_outputs
   set_output_delay {*}$fabric -min 0 $fabric_chain_outputs
 
-  # Asynchronous resets
-  # Each reset enters only its reset_sync, whose first two flops take it asynchronously; it gets the crossing bound and no hold check.
-  set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
-  set_false_path -hold -from [get_ports {rst_n hresetn}]
+  # Core reset
+  # rst_n enters only its reset_sync, whose first two flops take it asynchronously; it gets the crossing bound and no hold check.
+  set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
+  set_false_path -hold -from [get_ports rst_n]
+
+  # Fabric reset
+  # hresetn is asserted asynchronously and, as AHB-Lite has it, released on an hclk edge, so it is timed as an AHB
+  # input. It forces ahb_hreadyout high through one gate, and that path keeps the AHB port's share of the period:
+  # 4.0 ns less 1.8 ns at each end and the 100 ps uncertainty leaves 300 ps. Its reset_sync takes it at the
+  # first two flops' asynchronous pins, whose removal it is not timed against.
+  set_input_delay {*}$fabric -max 1800 [get_ports hresetn]
+  set_input_delay {*}$fabric -min 0 [get_ports hresetn]
+  set_false_path -hold -from [get_ports hresetn] -to [get_cells {u_fabric_reset.sync_q*}]
 } else {
   # Shift: every port at 2 ns of the 10 ns period, chains 0 to 19 on clk and chain 20 on hclk
   set core_inputs [concat $sample_inputs $egress_inputs [get_ports {rst_n scan_en test_mode}] $core_chain_inputs]
