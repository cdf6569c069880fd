--- a/tb/xeng_tb.sv
+++ b/tb/xeng_tb.sv
@@ -129,6 +129,7 @@
 
   // Fabric reset record
   longint fabric_rise_hcycle = -1000;
+  longint fabric_rise_cycle = -1000;
   longint running_trust_from = 0;
 
   // Sample stream
@@ -183,6 +184,7 @@
   int ready_free_percent = 0;
   int ready_burst_left = 0;
   bit ready_level = 1;
+  bit ready_hold_low = 0;
   longint ready_duty_until = 0;
   bit valid_forbidden = 0;
   bit prev_valid = 0;
@@ -204,8 +206,19 @@
   bit hready_edge = 1;
   logic [31:0] hrdata_edge = '0;
   logic hresp_edge = 0;
+  logic hresetn_edge = 1'b0;
   realtime hclk_fall_time = 0.0;
 
+  // Write put on the bus while hresetn is low
+  bit capture_write = 0;
+  bit capture_held = 0;
+  logic [11:0] capture_addr = '0;
+  logic [31:0] capture_data = '0;
+  bit capture_pending = 0;
+  longint capture_address_hcycle = 0;
+  longint capture_done_hcycle = -1;
+  bit capture_done_in_reset = 0;
+
   // Reporting
   function automatic void bench_error(string message);
     bench_errors++;
@@ -244,10 +257,16 @@
     end
   end
 
+  // Note the time of each fall of hclk before making it, so that a process woken by the fall already
+  // sees it. The AHB master relies on this to drive the first cycle after a reset.
   initial begin
     #(hclk_phase_ns);
     forever begin
-      #(hclk_period_ns / 2.0) hclk = ~hclk;
+      #(hclk_period_ns / 2.0);
+      if (hclk) begin
+        hclk_fall_time = $realtime;
+      end
+      hclk = ~hclk;
     end
   end
 
@@ -276,6 +295,7 @@
     hready_edge <= ahb_hreadyout;
     hrdata_edge <= ahb_hrdata;
     hresp_edge <= ahb_hresp;
+    hresetn_edge <= hresetn;
   end
 
   // Watchdog
@@ -289,15 +309,25 @@
     end
   end
 
-  // AHB response
-  always @(negedge hclk) begin
-    hclk_fall_time = $realtime;
-    if (hresetn && hcycle > 4 && hresp_edge !== 1'b0) begin
-      bench_error("ahb_hresp is not OKAY");
+  // AHB response and ready, from time zero (Interface, Registers and Resets)
+  function automatic void check_ahb_outputs(logic reset_n, logic ready, logic response, string half);
+    if (reset_n !== 1'b1 && ready !== 1'b1) begin
+      bench_error($sformatf("ahb_hreadyout low while hresetn is low, hclk cycle %0d, %s half", hcycle, half));
     end
-    if (!hresetn && hcycle > 4 && ahb_hreadyout !== 1'b1) begin
-      bench_error("ahb_hreadyout low during hresetn");
+    if (response !== 1'b0) begin
+      bench_error($sformatf("ahb_hresp is not OKAY, hclk cycle %0d, %s half", hcycle, half));
     end
+  endfunction
+
+  // Check the low half as sampled at the rising edge, which also covers the time before the first edge
+  always @(negedge hclk) begin
+    check_ahb_outputs(hresetn_edge, hready_edge, hresp_edge, "low");
+  end
+
+  // Check the high half a quarter period after the rising edge, clear of every input change
+  always @(posedge hclk) begin
+    #(hclk_period_ns / 4.0);
+    check_ahb_outputs(hresetn, ahb_hreadyout, ahb_hresp, "high");
   end
 
   // Give RUNNING as the fabric should read it at cycle c
@@ -498,6 +528,9 @@
 
   // Choose eg_tready for the next edge
   function automatic bit next_ready();
+    if (ready_hold_low) begin
+      return 0;
+    end
     if (ready_mode == READY_ALWAYS) begin
       return 1;
     end
@@ -524,12 +557,16 @@
       drop_pending = 0;
     end
 
+    // Expect eg_tvalid low from 4 cycles after rst_n falls, power-up included, until the core can take
+    // words again, since no new data can be ready before then
+    if ((!rst_n || cycle <= rst_rise_cycle + IGNORED_AFTER_RESET) && cycle >= rst_fall_cycle + 4
+        && eg_tvalid !== 1'b0) begin
+      bench_error($sformatf("eg_tvalid high %0d cycles after rst_n fell", cycle - rst_fall_cycle));
+    end
+
     // Check the output rules once reset has acted
     after_reset = cycle >= 5;
     if (after_reset) begin
-      if (!rst_n && cycle >= rst_fall_cycle + 4 && eg_tvalid) begin
-        bench_error("eg_tvalid high during core reset");
-      end
       if (valid_forbidden && eg_tvalid) begin
         bench_error("eg_tvalid rises while the core is disabled");
       end
@@ -624,11 +661,6 @@
 
   // Apply a completed transfer to the register model
   function automatic void complete_transfer(int n);
-    register_model previous;
-    register_model if_idle;
-    register_model if_running;
-    int running;
-    logic [11:0] word_addr;
     seq_done[n] = cycle;
     seq_done_hcycle[n] = hcycle;
     seq_rdata[n] = hrdata_edge;
@@ -636,20 +668,51 @@
       check_read(n);
       return;
     end
-    word_addr = {seq_addr[n][11:2], 2'b00};
+
+    // A write in its data phase when hresetn falls completes before the registers enter reset, so only its
+    // sticky-bit clears outlast the reset (Interface, Resets)
+    apply_write(seq_addr[n], seq_wdata[n], hresetn_edge === 1'b1);
+  endfunction
+
+  // Apply a write that has taken effect, to the registers too if they are out of reset
+  function automatic void apply_write(logic [11:0] addr, logic [31:0] data, bit registers);
+    logic [11:0] word_addr;
+    word_addr = {addr[11:2], 2'b00};
+    if (registers) begin
+      update_registers(word_addr, data);
+    end
+
+    // Follow the sticky-bit clears
+    if (word_addr == ADDR_STATUS && data[STATUS_FRAME_ERR]) begin
+      frame_clear_cycle = cycle;
+      if (frame_expect != 0 || frame_valid_from > cycle) begin
+        frame_expect = 0;
+        frame_valid_from = cycle + (HANDSHAKE_HCLK + 2) * hclk_ratio;
+      end
+    end
+    if (word_addr == ADDR_STATUS && data[STATUS_LATE] && late_expect != UNKNOWN) begin
+      late_expect = 0;
+    end
+  endfunction
+
+  function automatic void update_registers(logic [11:0] word_addr, logic [31:0] data);
+    register_model previous;
+    register_model if_idle;
+    register_model if_running;
+    int running;
     previous = regs.copy();
     running = running_expected(cycle);
     if (running == UNKNOWN && regs.depends_on_running(word_addr)) begin
       if_idle = regs.copy();
       if_running = regs.copy();
-      if_idle.write(word_addr, seq_wdata[n], 0);
-      if_running.write(word_addr, seq_wdata[n], 1);
+      if_idle.write(word_addr, data, 0);
+      if_running.write(word_addr, data, 1);
       if (!if_idle.same(if_running)) begin
         bench_error($sformatf("write to 0x%03h depends on RUNNING, which the bench cannot know here", word_addr));
       end
       running = 1;
     end
-    regs.write(word_addr, seq_wdata[n], running == 1);
+    regs.write(word_addr, data, running == 1);
 
     // Follow ENABLE
     if (previous.enable && !regs.enable) begin
@@ -670,18 +733,6 @@
         end
       end
     end
-
-    // Follow the sticky-bit clears
-    if (word_addr == ADDR_STATUS && seq_wdata[n][STATUS_FRAME_ERR]) begin
-      frame_clear_cycle = cycle;
-      if (frame_expect != 0 || frame_valid_from > cycle) begin
-        frame_expect = 0;
-        frame_valid_from = cycle + (HANDSHAKE_HCLK + 2) * hclk_ratio;
-      end
-    end
-    if (word_addr == ADDR_STATUS && seq_wdata[n][STATUS_LATE] && late_expect != UNKNOWN) begin
-      late_expect = 0;
-    end
   endfunction
 
   task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
@@ -977,29 +1028,108 @@
     $display("[bench] cycle %0d: hresetn falls", cycle);
   endfunction
 
-  // Hold hresetn low, then start a write in the first cycle after it rises
-  task automatic fabric_reset(int length, bit write_after, logic [11:0] addr, logic [31:0] data);
+  // Put a transfer on the bus for one cycle while hresetn is low, as a master that ignores reset would.
+  // The slave captures it, since ahb_hready must be high during reset. It is a read unless capture_write
+  // asks for a write, whose data is then held until the transfer completes.
+  task automatic capture_transfer();
+    logic [11:0] addr;
+    string kind;
+    addr = {10'(rng_bus.below(8)), 2'b00};
+    kind = "read";
+    if (capture_write) begin
+      addr = capture_addr;
+      kind = "write";
+    end
+    ahb_hsel = 1'b1;
+    ahb_htrans = 2'b10;
+    ahb_haddr = addr;
+    ahb_hwrite = capture_write;
     @(negedge hclk);
+    $display("[bench] cycle %0d: %s of 0x%03h put on the bus in hresetn, ahb_hready %0d", cycle, kind, addr,
+             hready_edge);
     drive_bus_idle();
     ahb_htrans = 2'b00;
-    hresetn = 1'b0;
-    on_fabric_reset_fall();
-    repeat (length) begin
-      @(negedge hclk);
+    if (capture_write) begin
+      ahb_hwdata = capture_data;
+      capture_address_hcycle = hcycle;
+      capture_done_hcycle = -1;
+      capture_pending = 1;
+    end
+  endtask
+
+  // Complete a captured write at the first later edge with ahb_hready high. Give it effect only if it was
+  // captured at the last edge at which hresetn is low and completes after the rise (Interface, Resets).
+  always @(negedge hclk) begin
+    if (capture_pending && hcycle > capture_address_hcycle) begin
+      if (hready_edge) begin
+        capture_pending = 0;
+        capture_done_hcycle = hcycle;
+        capture_done_in_reset = hresetn_edge !== 1'b1;
+        if (capture_held && !capture_done_in_reset) begin
+          apply_write(capture_addr, capture_data, 1);
+        end
+      end else if (hcycle > capture_address_hcycle + 64) begin
+        fail_now("captured write held with ahb_hreadyout low for 64 cycles");
+      end
+    end
+  end
+
+  // Hold hresetn for a number of falling edges of hclk, with a captured transfer in one of them if asked
+  task automatic hold_fabric_reset(int length, int capture_at);
+    for (int index = 0; index < length; index++) begin
+      if (index == capture_at) begin
+        capture_transfer();
+      end else begin
+        @(negedge hclk);
+      end
     end
     hresetn = 1'b1;
     fabric_rise_hcycle = hcycle;
+    fabric_rise_cycle = cycle;
+  endtask
+
+  // Make an access in the first cycle after hresetn rises; it must complete within 6 hclk cycles
+  task automatic access_after_fabric_reset(bit write, logic [11:0] addr, logic [31:0] data);
+    logic [31:0] value;
+    if (write) begin
+      ahb_write(addr, data);
+    end else begin
+      ahb_read(addr, value);
+    end
+    if (seq_start_cycle != fabric_rise_cycle) begin
+      bench_error($sformatf("the access after hresetn started %0d cycles after the rise",
+                            seq_start_cycle - fabric_rise_cycle));
+    end
+    if (seq_done_hcycle[0] > fabric_rise_hcycle + 6) begin
+      bench_error($sformatf("access to 0x%03h after hresetn completes %0d hclk cycles after the rise", addr,
+                            seq_done_hcycle[0] - fabric_rise_hcycle));
+    end
+    $display("[bench] cycle %0d: access to 0x%03h after hresetn done %0d hclk cycles after the rise", cycle, addr,
+             seq_done_hcycle[0] - fabric_rise_hcycle);
+  endtask
+
+  // Hold hresetn low, then start a write in the first cycle after it rises
+  task automatic fabric_reset(int length, bit write_after, logic [11:0] addr, logic [31:0] data,
+                              int capture_at = -1);
+    @(negedge hclk);
+    drive_bus_idle();
+    ahb_htrans = 2'b00;
+    hresetn = 1'b0;
+    on_fabric_reset_fall();
+    end_fabric_reset(length, write_after, addr, data, capture_at);
+  endtask
+
+  // Go on from a fall of hresetn
+  task automatic end_fabric_reset(int length, bit write_after, logic [11:0] addr, logic [31:0] data,
+                                  int capture_at);
+    hold_fabric_reset(length, capture_at);
     running_trust_from = cycle + 12 * hclk_ratio;
     count_last_l1 = -1;
     count_last_l3 = -1;
     count_hold = 2;
     $display("[bench] cycle %0d: hresetn rises", cycle);
     if (write_after) begin
-      ahb_write(addr, data);
-      if (seq_done_hcycle[0] > fabric_rise_hcycle + 6) begin
-        bench_error($sformatf("write after hresetn completes %0d hclk cycles after the rise",
-                              seq_done_hcycle[0] - fabric_rise_hcycle));
-      end
+      access_after_fabric_reset(1, addr, data);
       check_register(addr);
     end
   endtask
@@ -1152,6 +1282,88 @@
     end
   endtask
 
+  // Start a STATUS write of the given bits and let hresetn fall in its data phase, early or late in the
+  // cycle. The write completes at the next edge, before the registers enter reset, so the written sticky
+  // bits clear in the core and the others keep their values (Interface, Resets).
+  task automatic status_clear_at_fabric_reset(logic [31:0] bits, bit late_fall);
+    real delay;
+    longint fall_hcycle;
+    bit address_taken;
+    logic [31:0] status_before;
+    logic [31:0] value;
+    logic [3:1] expected_sticky;
+    delay = (late_fall ? 2.25 : 0.25) + 0.5 * real'(rng_bus.below(4));
+    read_status(status_before);
+    hold_pass = 1;
+    seq_start_cycle = -1;
+    fork
+      ahb_write(ADDR_STATUS, bits);
+      begin
+        wait (seq_start_cycle >= 0);
+        @(posedge hclk);
+        #(delay);
+        address_taken = hready_edge;
+        hresetn = 1'b0;
+        fall_hcycle = hcycle;
+        on_fabric_reset_fall();
+        $display("[bench] cycle %0d: hresetn falls %.2f ns into the data phase of a STATUS write of %h", cycle,
+                 delay, bits);
+      end
+    join
+    if (!address_taken || seq_done_hcycle[0] != fall_hcycle + 1) begin
+      bench_error($sformatf("STATUS write in its data phase at the fall of hresetn completes %0d edges after it",
+                            seq_done_hcycle[0] - fall_hcycle));
+    end
+    end_fabric_reset(FABRIC_RESET_CYCLES, 0, ADDR_CTRL, 32'd0, -1);
+
+    // Read the sticky bits once the clear handshake and the synchronizers have settled
+    wait_idle(20000);
+    while (cycle < frame_valid_from || cycle < running_trust_from) begin
+      read_status(value);
+    end
+    read_status(value);
+    expected_sticky = status_before[3:1] & ~bits[3:1];
+    if (value[3:1] !== expected_sticky) begin
+      bench_error($sformatf("sticky bits read %b after a write of %b in its data phase at hresetn, expected %b",
+                            value[3:1], bits[3:1], expected_sticky));
+    end
+    $display("[bench] cycle %0d: sticky bits %b before, %b after the write of %b", cycle, status_before[3:1],
+             value[3:1], bits[3:1]);
+  endtask
+
+  // Put a write to L1_LEN on the bus in a fabric reset, with the core idle, and a write to L3_LEN in the
+  // first cycle after it. Only a write captured at the last edge at which hresetn is low is held, and it
+  // completes within the limit after the rise and takes effect. An earlier one ends in reset with no effect
+  // (Interface, Resets).
+  task automatic captured_write_in_fabric_reset(bit last_edge);
+    int length;
+    int capture_at;
+    logic [31:0] value;
+    length = FABRIC_RESET_CYCLES + rng_main.range(0, 3);
+    capture_at = last_edge ? length - 1 : rng_bus.range(0, length - 2);
+    capture_addr = ADDR_L1_LEN;
+    capture_data = 32'hA000 + 32'(rng_bus.below(4096));
+    capture_held = last_edge;
+    capture_write = 1;
+    fabric_reset(length, 1, ADDR_L3_LEN, 32'(rng_bus.range(2, 9)), capture_at);
+    capture_write = 0;
+    if (capture_pending) begin
+      bench_error("captured write still under way after the access that follows it");
+    end
+    if (last_edge && (capture_done_in_reset || capture_done_hcycle <= fabric_rise_hcycle
+                      || capture_done_hcycle > fabric_rise_hcycle + 6)) begin
+      bench_error($sformatf("write captured at the last edge in hresetn completes %0d hclk cycles after the rise",
+                            capture_done_hcycle - fabric_rise_hcycle));
+    end
+    if (!last_edge && !capture_done_in_reset) begin
+      bench_error($sformatf("write captured %0d edges before the rise of hresetn completes after it",
+                            length - capture_at));
+    end
+    ahb_read(ADDR_L1_LEN, value);
+    $display("[bench] cycle %0d: write of %h captured %0d edges before the rise, done %0d cycles after it, L1_LEN %h",
+             cycle, capture_data, length - capture_at, capture_done_hcycle - fabric_rise_hcycle, value);
+  endtask
+
   task automatic run_resets();
     longint point;
     longint count_before;
@@ -1160,6 +1372,7 @@
     logic [31:0] value;
     int kind;
     int kind_offset;
+    int length;
     configure(5, 1, 1, 1);
     strict_mode = 1;
     stream_mode = STREAM_FULL;
@@ -1190,7 +1403,7 @@
     read_counts(l1_count, l3_count);
     count_before = l1_count;
     hold_pass = 1;
-    fabric_reset(FABRIC_RESET_CYCLES, 1, ADDR_CTRL, 32'd1);
+    fabric_reset(FABRIC_RESET_CYCLES, 1, ADDR_CTRL, 32'd1, FABRIC_RESET_CYCLES - 1);
     wait_idle(20000);
     read_status(value);
     restore_running();
@@ -1203,7 +1416,7 @@
     hold_pass = 1;
     fork
       core_reset(CORE_RESET_CYCLES, -1);
-      fabric_reset(FABRIC_RESET_CYCLES, 1, ADDR_CTRL, 32'h7);
+      fabric_reset(FABRIC_RESET_CYCLES, 1, ADDR_CTRL, 32'h7, rng_bus.range(0, FABRIC_RESET_CYCLES - 1));
     join
     enable_core();
     restart_stream(cycle + 1);
@@ -1221,23 +1434,47 @@
         core_reset(CORE_RESET_CYCLES + rng_main.range(0, 8), IGNORED_AFTER_RESET - 1);
       end else if (kind == 1) begin
         hold_pass = 1;
-        fabric_reset(FABRIC_RESET_CYCLES + rng_main.range(0, 4), 1, ADDR_CTRL, 32'd1);
+        length = FABRIC_RESET_CYCLES + rng_main.range(0, 4);
+        fabric_reset(length, 1, ADDR_CTRL, 32'd1, rng_bus.range(0, length - 1));
       end else begin
         hold_pass = 1;
         fork
           core_reset(CORE_RESET_CYCLES, -1);
           begin
             wait_clk(rng_main.range(0, 20));
-            fabric_reset(FABRIC_RESET_CYCLES, 1, ADDR_CTRL, 32'd1);
+            fabric_reset(FABRIC_RESET_CYCLES, 1, ADDR_CTRL, 32'd1, rng_bus.range(0, FABRIC_RESET_CYCLES - 1));
           end
         join
       end
       restore_running();
     end
 
+    // Core reset with a level-1 word held at the port by eg_tready low
+    wait_l1_word(rng_main.range(50, 900), 14000);
+    ready_hold_low = 1;
+    wait_clk(rng_main.range(1, 8));
+    $display("[bench] cycle %0d: core reset with eg_tvalid %0d and eg_tready low", cycle, eg_tvalid);
+    core_reset(CORE_RESET_CYCLES, IGNORED_AFTER_RESET - 1);
+    ready_hold_low = 0;
+    restore_running();
+
+    // STATUS clears in their data phase when hresetn falls, with FRAME_ERR set
+    misplace_pass(1, 2000);
+    status_clear_at_fabric_reset(32'd1 << STATUS_FRAME_ERR, 0);
+    restore_running();
+    misplace_pass(1, 2000);
+    status_clear_at_fabric_reset((32'd1 << STATUS_LATE) | (32'd1 << STATUS_DRAIN_LATE) | (32'd1 << STATUS_CFG_ERR),
+                                 1);
+    clear_frame_err();
+    restore_running();
+
     // Resume to a whole dump
     wait_dumps(model.l1_dumps_total + 1, 0, 14000);
     stop_core(20000);
+
+    // Writes captured in fabric resets with the core idle
+    captured_write_in_fabric_reset(1);
+    captured_write_in_fabric_reset(0);
   endtask
 
   // Set FRAME_ERR, then start its clear; give the clear's completion
@@ -1628,10 +1865,13 @@
         finish_run();
       end
     endcase
-    repeat (FABRIC_RESET_CYCLES + 2) begin
-      @(negedge hclk);
+    // Capture a transfer in the power-up reset and read ID in the first cycle after it in the resets run
+    if (test_name == "resets") begin
+      hold_fabric_reset(FABRIC_RESET_CYCLES + 2, rng_bus.range(0, FABRIC_RESET_CYCLES + 1));
+      access_after_fabric_reset(0, ADDR_ID, '0);
+    end else begin
+      hold_fabric_reset(FABRIC_RESET_CYCLES + 2, -1);
     end
-    hresetn = 1'b1;
     wait (rst_n == 1'b1);
     repeat (12) begin
       @(negedge hclk);
--- a/tests/reset_x/ahb_ready_tb.sv
+++ b/tests/reset_x/ahb_ready_tb.sv
@@ -0,0 +1,262 @@
+// AHB ready through the fabric reset
+`timescale 1ns / 1ps
+
+module ahb_ready_tb;
+
+  localparam int FABRIC_RESET_CYCLES = 8;
+  localparam int CORE_RESET_CYCLES = 16;
+  localparam int RELEASE_LIMIT = 6;
+  localparam int WAIT_LIMIT = 16;
+  localparam logic [11:0] ADDR_L1_LEN = 12'h004;
+  localparam logic [11:0] ADDR_ID = 12'h018;
+  localparam logic [31:0] ID_VALUE = 32'h5845_4E47;
+
+  logic         clk = 1'b0;
+  logic         hclk = 1'b0;
+  logic         rst_n;
+  logic         hresetn;
+  logic [255:0] smp_data;
+  logic         smp_valid;
+  logic         smp_pass;
+  logic [63:0]  eg_tdata;
+  logic [1:0]   eg_tuser;
+  logic         eg_tlast;
+  logic         eg_tvalid;
+  logic         eg_tready;
+  logic         ahb_hsel;
+  logic [11:0]  ahb_haddr;
+  logic [1:0]   ahb_htrans;
+  logic         ahb_hwrite;
+  logic [2:0]   ahb_hsize;
+  logic [2:0]   ahb_hburst;
+  logic [3:0]   ahb_hprot;
+  logic [31:0]  ahb_hwdata;
+  logic         ahb_hready;
+  logic         ahb_hreadyout;
+  logic         ahb_hresp;
+  logic [31:0]  ahb_hrdata;
+  logic         scan_en;
+  logic         test_mode;
+  logic [20:0]  scan_in;
+  logic [20:0]  scan_out;
+  integer       errors = 0;
+  integer       hcycle = 0;
+  integer       rise_hcycle = -1;
+  bit           in_reset_checked = 0;
+
+  xeng_top dut (.*);
+
+  // The only slave on the bus drives its own ready, except in the netlist calibration
+  logic hready_tied = 1'b0;
+  assign ahb_hready = hready_tied ? 1'b1 : ahb_hreadyout;
+
+  always #0.5 clk = ~clk;
+  always #2.0 hclk = ~hclk;
+
+  always @(posedge hclk) begin
+    hcycle <= hcycle + 1;
+  end
+
+  // Start from a captured transfer with the reset wait at 7, the rest unknown
+`ifdef GATE_LEVEL
+  // Set the cells' state variables. Synthesis may store a flop inverted, so each cell's IQN is taken
+  // from a calibration run that holds the flop at 0.
+  logic       valid_at_zero;
+  logic [2:0] count_at_zero;
+  logic [1:0] pipe_at_zero;
+
+  initial begin
+    if (!$test$plusargs("calibrate")) begin
+      if (!$value$plusargs("valid_at_zero=%b", valid_at_zero) || !$value$plusargs("count_at_zero=%b", count_at_zero)
+          || !$value$plusargs("pipe_at_zero=%b", pipe_at_zero)) begin
+        $display("[reset-x] FAIL: no calibration given for the netlist flops");
+        $finish;
+      end
+      dut.\u_ahb_regs.address_valid_q$_DFFE_PP_ .IQN = 1'b1 ^ valid_at_zero;
+      dut.\u_ahb_regs.reset_wait_count_q[0]$_SDFF_PN0_ .IQN = 1'b1 ^ count_at_zero[0];
+      dut.\u_ahb_regs.reset_wait_count_q[1]$_SDFF_PN0_ .IQN = 1'b1 ^ count_at_zero[1];
+      dut.\u_ahb_regs.reset_wait_count_q[2]$_SDFF_PN0_ .IQN = 1'b1 ^ count_at_zero[2];
+      if ($test$plusargs("fabric_reset_asserted")) begin
+        dut.\u_fabric_reset.pipe_q[0]$_DFF_P_ .IQN = pipe_at_zero[0];
+        dut.\u_fabric_reset.pipe_q[1]$_DFF_P_ .IQN = pipe_at_zero[1];
+      end
+    end
+  end
+
+  // Hold the flops at 0 for three edges in reset with the bus idle, then report their cells' IQN
+  initial begin
+    if ($test$plusargs("calibrate")) begin
+      hready_tied = 1'b1;
+      #13.0;
+      $display("[reset-x] calibration valid_at_zero=%b count_at_zero=%b%b%b pipe_at_zero=%b%b",
+               dut.\u_ahb_regs.address_valid_q$_DFFE_PP_ .IQN,
+               dut.\u_ahb_regs.reset_wait_count_q[2]$_SDFF_PN0_ .IQN,
+               dut.\u_ahb_regs.reset_wait_count_q[1]$_SDFF_PN0_ .IQN,
+               dut.\u_ahb_regs.reset_wait_count_q[0]$_SDFF_PN0_ .IQN,
+               dut.\u_fabric_reset.pipe_q[1]$_DFF_P_ .IQN,
+               dut.\u_fabric_reset.pipe_q[0]$_DFF_P_ .IQN);
+      $finish;
+    end
+  end
+`else
+  initial begin
+    dut.u_ahb_regs.address_valid_q = 1'b1;
+    dut.u_ahb_regs.reset_wait_count_q = 3'd7;
+    if ($test$plusargs("fabric_reset_asserted")) begin
+      dut.u_fabric_reset.pipe_q = 2'b00;
+    end
+    #0.5;
+    if (dut.u_ahb_regs.address_valid_q !== 1'b1 || dut.u_ahb_regs.reset_wait_count_q !== 3'd7) begin
+      $display("[reset-x] FAIL: the power-up state did not take");
+      errors = errors + 1;
+    end
+  end
+`endif
+
+  // Check both halves of every hclk cycle a quarter period after the edge, from time zero
+  initial begin
+    #1.0;
+    forever begin
+      if (hresetn === 1'b0) begin
+        in_reset_checked = 1;
+        if (ahb_hreadyout !== 1'b1) begin
+          $display("[reset-x] FAIL ahb_hreadyout is %b at %0t, hclk cycle %0d, with hresetn low", ahb_hreadyout,
+                   $time, hcycle);
+          errors = errors + 1;
+        end
+      end else if (ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1) begin
+        $display("[reset-x] FAIL ahb_hreadyout is %b at %0t, hclk cycle %0d", ahb_hreadyout, $time, hcycle);
+        errors = errors + 1;
+      end
+      if (ahb_hresp !== 1'b0) begin
+        $display("[reset-x] FAIL ahb_hresp is %b at %0t", ahb_hresp, $time);
+        errors = errors + 1;
+      end
+      #2.0;
+    end
+  end
+
+  // Sample ready and read data a quarter period before the next rising edge, then pass that edge
+  task automatic finish_cycle(output logic ready, output logic [31:0] rdata);
+    #1.0;
+    ready = ahb_hreadyout;
+    rdata = ahb_hrdata;
+    @(negedge hclk);
+  endtask
+
+  // Hold one address phase, with the data of the one before, until the slave takes it
+  task automatic bus_cycle(input logic [1:0] htrans, input logic write, input logic [11:0] addr,
+                           input logic [31:0] wdata, output logic [31:0] rdata, output integer done_hcycle);
+    logic ready;
+    integer waits;
+    ahb_hsel = htrans[1];
+    ahb_htrans = htrans;
+    ahb_hwrite = write;
+    ahb_haddr = addr;
+    ahb_hwdata = wdata;
+    waits = 0;
+    do begin
+      finish_cycle(ready, rdata);
+      waits = waits + 1;
+    end while (ready !== 1'b1 && waits < WAIT_LIMIT);
+    done_hcycle = hcycle;
+    if (ready !== 1'b1) begin
+      $display("[reset-x] FAIL ahb_hreadyout still %b after %0d cycles", ready, waits);
+      errors = errors + 1;
+    end
+  endtask
+
+  initial begin
+    logic [31:0] rdata;
+    integer done_hcycle;
+
+    // Hold both resets from power-up, the bus idle
+    rst_n = 1'b0;
+    hresetn = 1'b0;
+    smp_data = '0;
+    smp_valid = 1'b0;
+    smp_pass = 1'b0;
+    eg_tready = 1'b0;
+    ahb_hsel = 1'b0;
+    ahb_haddr = '0;
+    ahb_htrans = 2'b00;
+    ahb_hwrite = 1'b0;
+    ahb_hsize = 3'b010;
+    ahb_hburst = 3'b000;
+    ahb_hprot = 4'b0011;
+    ahb_hwdata = '0;
+    scan_en = 1'b0;
+    test_mode = 1'b0;
+    scan_in = '0;
+    $timeformat(-9, 1, " ns", 0);
+    if ($test$plusargs("fabric_reset_asserted")) begin
+      $display("[reset-x] power-up with a captured transfer, the reset wait at 7 and the fabric reset asserted");
+    end else begin
+      $display("[reset-x] power-up with a captured transfer and the reset wait at 7");
+    end
+
+    // Release rst_n after its minimum length, hresetn after its own, on a falling edge of hclk
+    fork
+      begin
+        repeat (CORE_RESET_CYCLES) @(posedge clk);
+        #0.25 rst_n = 1'b1;
+      end
+      begin
+        repeat (FABRIC_RESET_CYCLES) @(negedge hclk);
+        hresetn = 1'b1;
+        rise_hcycle = hcycle;
+        $display("[reset-x] hresetn rises at %0t after %0d hclk cycles", $time, FABRIC_RESET_CYCLES);
+      end
+    join
+    if (!in_reset_checked) begin
+      $display("[reset-x] FAIL ahb_hreadyout was never checked during reset");
+      errors = errors + 1;
+    end
+
+    // Write L1_LEN in the first cycle after the rise, then read it and ID back to back
+    bus_cycle(2'b10, 1'b1, ADDR_L1_LEN, 32'h0, rdata, done_hcycle);
+    if (done_hcycle != rise_hcycle + 1) begin
+      $display("[reset-x] FAIL address phase taken %0d hclk cycles after the rise, not in the first",
+               done_hcycle - rise_hcycle);
+      errors = errors + 1;
+    end
+    bus_cycle(2'b10, 1'b0, ADDR_L1_LEN, 32'd9, rdata, done_hcycle);
+    if (done_hcycle > rise_hcycle + RELEASE_LIMIT) begin
+      $display("[reset-x] FAIL write after hresetn completes %0d hclk cycles after the rise, limit %0d",
+               done_hcycle - rise_hcycle, RELEASE_LIMIT);
+      errors = errors + 1;
+    end else begin
+      $display("[reset-x] ok   write after hresetn completes %0d hclk cycles after the rise",
+               done_hcycle - rise_hcycle);
+    end
+    bus_cycle(2'b10, 1'b0, ADDR_ID, 32'h0, rdata, done_hcycle);
+    if (rdata !== 32'd9) begin
+      $display("[reset-x] FAIL L1_LEN reads %h after writing 9", rdata);
+      errors = errors + 1;
+    end else begin
+      $display("[reset-x] ok   L1_LEN reads %0d", rdata);
+    end
+    bus_cycle(2'b00, 1'b0, 12'h000, 32'h0, rdata, done_hcycle);
+    if (rdata !== ID_VALUE) begin
+      $display("[reset-x] FAIL ID reads %h", rdata);
+      errors = errors + 1;
+    end else begin
+      $display("[reset-x] ok   ID reads %h", rdata);
+    end
+
+    if (errors == 0) begin
+      $display("[reset-x] PASS: ahb_hreadyout high through hresetn, first access after it completed");
+    end else begin
+      $display("[reset-x] FAIL: %0d errors in the AHB reset case", errors);
+    end
+    $finish;
+  end
+
+  // Stop a hung run
+  initial begin
+    #2000;
+    $display("[reset-x] FAIL: time-out");
+    $finish;
+  end
+
+endmodule
--- a/tests/reset_x/reset_x_tb.sv
+++ b/tests/reset_x/reset_x_tb.sv
@@ -70,6 +70,7 @@
     scan_en = 1'b0;
     test_mode = 1'b0;
     scan_in = '0;
+    $timeformat(-9, 1, " ns", 0);
     $display("[reset-x] both resets low from power-up, ENABLE never written");
 
     // Hold each reset for its minimum length
@@ -77,7 +78,7 @@
     rst_n = 1'b1;
     repeat (8) @(posedge hclk);
     hresetn = 1'b1;
-    $display("[reset-x] resets released at %0t ns", $time);
+    $display("[reset-x] resets released at %0t", $time);
 
     // Let the release pipelines settle, then look at every control output
     repeat (40) @(posedge clk);
@@ -107,9 +108,11 @@
     @(posedge hclk);
     ahb_hsel <= 1'b0;
     ahb_htrans <= 2'b00;
-    @(posedge hclk);
+
+    // Sample the read data half a cycle before its data phase ends, while the bus still holds it
+    @(negedge hclk);
     while (ahb_hreadyout !== 1'b1) begin
-      @(posedge hclk);
+      @(negedge hclk);
     end
     expect_known("STATUS", {32'd0, ahb_hrdata}, 32);
 
--- a/tests/reset_x/run.sh
+++ b/tests/reset_x/run.sh
@@ -20,13 +20,55 @@
 done
 echo "[reset-x] RTL from $rtl_root (${#rtl_files[@]} files)"
 
-# Build in Icarus, four-state; the RTL's concurrent assertions are for Verilator
+# Build both benches in Icarus, four-state; the RTL's concurrent assertions are for Verilator
 mkdir -p "$build_dir"
-iverilog -g2012 -gno-assertions -o "$build_dir/sim.vvp" \
-  "${rtl_files[@]}" "$repo"/tb/models/*.sv "$test_dir/reset_x_tb.sv" > "$build_dir/build.log" 2>&1 \
-  || { tail -20 "$build_dir/build.log"; fail "Icarus could not build the design"; }
-
-# Run and judge by the bench's own verdict
-timeout 300 vvp -n "$build_dir/sim.vvp" > "$build_dir/sim.log" 2>&1 || true
-cat "$build_dir/sim.log"
-grep -q "^\[reset-x\] PASS" "$build_dir/sim.log" || fail "see $build_dir/sim.log"
+for bench in reset_x_tb ahb_ready_tb; do
+  iverilog -g2012 -gno-assertions -s "$bench" -o "$build_dir/$bench.vvp" \
+    "${rtl_files[@]}" "$repo"/tb/models/*.sv "$test_dir/$bench.sv" > "$build_dir/$bench.build.log" 2>&1 \
+    || { tail -20 "$build_dir/$bench.build.log"; fail "Icarus could not build $bench"; }
+done
+
+# Run each case and judge it by its own verdict
+failed=()
+run_case() {
+  local name=$1
+  local bench=$2
+  shift 2
+  echo "[reset-x] case $name"
+  timeout 300 vvp -n "$build_dir/$bench.vvp" "$@" > "$build_dir/$name.log" 2>&1 || true
+  cat "$build_dir/$name.log"
+  grep -q "^\[reset-x\] PASS" "$build_dir/$name.log" || failed+=("$name")
+}
+
+run_case power_up reset_x_tb
+run_case ahb_ready ahb_ready_tb
+run_case ahb_ready_reset_asserted ahb_ready_tb +fabric_reset_asserted
+
+# Repeat the AHB case on a netlist, with the tiles as port shells
+netlist=${RESET_X_NETLIST:-}
+if [ -n "$netlist" ]; then
+  [ -f "$netlist" ] || fail "missing netlist $netlist"
+  cells=${RESET_X_CELLS:-}
+  if [ -z "$cells" ]; then
+    cells=$build_dir/cells.v
+    (cd "$repo" && source tests/scan/gate_level.sh && cell_models "$cells")
+  fi
+  [ -f "$cells" ] || fail "missing cell models $cells"
+  echo "[reset-x] netlist $netlist"
+  iverilog -g2012 -gno-assertions -DGATE_LEVEL -s ahb_ready_tb -o "$build_dir/ahb_ready_gate.vvp" \
+    "$cells" "$repo/tests/scan/clock_gate_cells.v" "$repo/tests/scan/sram_stubs.v" "$test_dir/tile_shell.v" \
+    "$netlist" "$test_dir/ahb_ready_tb.sv" > "$build_dir/ahb_ready_gate.build.log" 2>&1 \
+    || { tail -20 "$build_dir/ahb_ready_gate.build.log"; fail "Icarus could not build the netlist"; }
+
+  # Find how each flop stores its value, then start from the same state as in RTL
+  timeout 300 vvp -n "$build_dir/ahb_ready_gate.vvp" +calibrate > "$build_dir/gate_calibration.log" 2>&1 || true
+  calibration=$(grep -o "valid_at_zero=[01] count_at_zero=[01]\{3\} pipe_at_zero=[01]\{2\}" \
+    "$build_dir/gate_calibration.log") || { cat "$build_dir/gate_calibration.log"; fail "no calibration of the netlist flops"; }
+  echo "[reset-x] netlist flops at 0: $calibration"
+  read -r -a plusargs <<< "$(echo "$calibration" | sed 's/\([a-z_]*=\)/+\1/g')"
+  run_case gate_ahb_ready ahb_ready_gate "${plusargs[@]}"
+  run_case gate_ahb_ready_reset_asserted ahb_ready_gate "${plusargs[@]}" +fabric_reset_asserted
+fi
+
+[ "${#failed[@]}" -eq 0 ] || fail "${failed[*]}, see the logs in $build_dir"
+echo "[reset-x] PASS: all cases"
--- a/tests/reset_x/tile_shell.v
+++ b/tests/reset_x/tile_shell.v
@@ -0,0 +1,29 @@
+// Tile port shell for netlist runs
+
+// The AHB reset case does not involve the tiles, so their outputs are tied low.
+module xeng_tile (smp_data, smp_valid, smp_pass, swap, dump_data, dump_last, dump_valid, dump_ready, clk, rst_n,
+                  tile_id, run, sts_busy, scan_en, test_mode, scan_in, scan_out);
+  input [255:0] smp_data;
+  input smp_valid;
+  input smp_pass;
+  input swap;
+  output [63:0] dump_data;
+  output dump_last;
+  output dump_valid;
+  input dump_ready;
+  input clk;
+  input rst_n;
+  input [1:0] tile_id;
+  input run;
+  output sts_busy;
+  input scan_en;
+  input test_mode;
+  input [3:0] scan_in;
+  output [3:0] scan_out;
+
+  assign dump_data = 64'd0;
+  assign dump_last = 1'b0;
+  assign dump_valid = 1'b0;
+  assign sts_busy = 1'b0;
+  assign scan_out = 4'd0;
+endmodule
