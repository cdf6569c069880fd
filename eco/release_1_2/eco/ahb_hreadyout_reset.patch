--- a/rtl/top/ahb_regs.sv
+++ b/rtl/top/ahb_regs.sv
@@ -2,6 +2,7 @@
 module ahb_regs (
   input  logic        hclk,
   input  logic        rst_n,
+  input  logic        hresetn,
   input  logic        ahb_hsel,
   /* verilator lint_off UNUSEDSIGNAL */
   // Accesses are full words, NONSEQ and SEQ alike, and the registers are at most 16 bits wide
@@ -79,7 +80,9 @@
     reset_wait_count_q <= reset_wait ? reset_wait_count_q + 3'd1 : 3'd0;
   end
 
-  assign ahb_hreadyout = !reset_wait;
+  // Release the bus while the hresetn port is low, whatever the capture and the count hold. The
+  // synchronized reset cannot serve here, since it rises four hclk edges after the port.
+  assign ahb_hreadyout = !reset_wait || !hresetn;
   assign ahb_hresp = 1'b0;
 
   // Write the registers
--- a/rtl/top/xeng_top.sv
+++ b/rtl/top/xeng_top.sv
@@ -339,6 +339,7 @@
   ahb_regs u_ahb_regs (
     .hclk                  (hclk),
     .rst_n                 (fabric_rst_n),
+    .hresetn               (hresetn),
     .ahb_hsel              (ahb_hsel),
     .ahb_haddr             (ahb_haddr),
     .ahb_htrans            (ahb_htrans),
