// Latency test

module latency_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import xeng_pkg::*;

  localparam int FOLD_LATENCY = 5;
  localparam int FOLD_LIMIT = 9;
  localparam int TRANSFER_TO_WRITE = FOLD_LATENCY - 1;
  localparam int DUMPS_PER_FOLD = 8;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int START_DELAY = 40;
  localparam int SETTLE_CYCLES = 64;
  localparam int CYCLE_LIMIT = 200000;
  localparam int REPORT_LIMIT = 8;

  localparam logic [11:0] CTRL_ADDRESS = 12'h000;
  localparam logic [11:0] L1_LEN_ADDRESS = 12'h004;
  localparam logic [11:0] L3_LEN_ADDRESS = 12'h008;

  // Ports
  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic [255:0] smp_data = '0;
  logic         smp_valid = 1'b0;
  logic         smp_pass = 1'b0;
  logic [63:0]  eg_tdata;
  logic [1:0]   eg_tuser;
  logic         eg_tlast;
  logic         eg_tvalid;
  logic         eg_tready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = 3'd0;
  logic [3:0]   ahb_hprot = 4'd0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [28:0]  scan_in = '0;
  logic [28:0]  scan_out;

  // Run settings
  bit level1_emit = 1'b1;
  int gap_percent = 0;
  int seed = 1;

  // Fold measurement
  int   cycle = 0;
  int   beat_count = 0;
  bit   beat_seen = 1'b0;
  bit   level1_room_before = 1'b0;
  int   beat_first_cycle;
  int   first_valid_cycle[WORDS_PER_PASS];
  int   transfer_cycle[WORDS_PER_PASS];
  bit   fold_pending[WORDS_PER_PASS];
  logic [3:0][63:0] level2_sum[WORDS_PER_PASS];
  int   fold_written = 0;
  int   free_count = 0;
  int   free_min = 0;
  int   free_max = 0;
  int   held_count = 0;
  int   held_wait_max = 0;
  int   held_write_min = 0;
  int   held_write_max = 0;
  int   fold_errors = 0;
  bit   fold_done = 1'b0;

  assign ahb_hready = ahb_hreadyout;

  xeng_top dut (.*);

  always #0.5 clk = ~clk;
  always #2.0 hclk = ~hclk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Report one failed fold check
  function automatic void fold_fail(input string message);
    fold_errors++;
    if (fold_errors <= REPORT_LIMIT) begin
      $display("[latency] FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // Add two words part by part, modulo 2^32
  function automatic logic [63:0] add_parts(input logic [63:0] a, input logic [63:0] b);
    return {a[63:32] + b[63:32], a[31:0] + b[31:0]};
  endfunction

  // Write one register, driving the bus on the falling edge
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    while (!ahb_hreadyout) begin
      @(negedge hclk);
    end
    @(negedge hclk);
    $display("[latency] wrote %h to register %h", data, address);
  endtask

  // Follow the dump beats at the tile ports and the level-3 writes
  logic [3:0]        dump_valid;
  logic [3:0]        dump_last;
  logic [3:0][63:0]  dump_data;
  logic              dump_ready;
  logic [3:0]        level3_ce;
  logic [3:0]        level3_we;
  logic [3:0][7:0]   level3_address;
  logic [3:0][255:0] level3_wdata;

  assign dump_valid = {dut.u_tile3.dump_valid, dut.u_tile2.dump_valid,
                       dut.u_tile1.dump_valid, dut.u_tile0.dump_valid};
  assign dump_last = {dut.u_tile3.dump_last, dut.u_tile2.dump_last,
                      dut.u_tile1.dump_last, dut.u_tile0.dump_last};
  assign dump_data = {dut.u_tile3.dump_data, dut.u_tile2.dump_data,
                      dut.u_tile1.dump_data, dut.u_tile0.dump_data};
  assign dump_ready = dut.u_tile0.dump_ready;

  for (genvar k = 0; k < 4; k++) begin : g_level3
    assign level3_ce[k] = dut.u_cascade.gen_channel[k].u_level3.ce;
    assign level3_we[k] = dut.u_cascade.gen_channel[k].u_level3.we;
    assign level3_address[k] = dut.u_cascade.gen_channel[k].u_level3.addr;
    assign level3_wdata[k] = dut.u_cascade.gen_channel[k].u_level3.wdata;
  end

  // Measure one level-3 write against its beat
  function automatic void take_level3_write(input int k);
    int v;
    int latency;
    int wait_cycles;

    v = 4 * int'(level3_address[k]) + k;
    if (v >= WORDS_PER_PASS || !fold_pending[v]) begin
      fold_fail($sformatf("level-3 macro %0d writes address %0d with no fold beat under way",
                          k, level3_address[k]));
      return;
    end
    fold_pending[v] = 1'b0;
    fold_written++;

    if (level3_wdata[k] !== level2_sum[v]) begin
      fold_fail($sformatf("v %0d: level-3 write data %h, expected %h", v, level3_wdata[k], level2_sum[v]));
    end

    latency = cycle - first_valid_cycle[v];
    wait_cycles = transfer_cycle[v] - first_valid_cycle[v] - 1;
    if (wait_cycles == 0) begin
      if (free_count == 0 || latency < free_min) begin
        free_min = latency;
      end
      if (free_count == 0 || latency > free_max) begin
        free_max = latency;
      end
      free_count++;
      if (latency != FOLD_LATENCY) begin
        fold_fail($sformatf("v %0d: fold latency %0d, expected %0d (limit %0d)",
                            v, latency, FOLD_LATENCY, FOLD_LIMIT));
      end
    end else begin
      latency = cycle - transfer_cycle[v];
      if (held_count == 0 || latency < held_write_min) begin
        held_write_min = latency;
      end
      if (held_count == 0 || latency > held_write_max) begin
        held_write_max = latency;
      end
      if (wait_cycles > held_wait_max) begin
        held_wait_max = wait_cycles;
      end
      held_count++;
      if (latency != TRANSFER_TO_WRITE) begin
        fold_fail($sformatf("v %0d: held beat written %0d cycles after its transfer, expected %0d",
                            v, latency, TRANSFER_TO_WRITE));
      end
    end

    if (fold_written == WORDS_PER_PASS) begin
      fold_done = 1'b1;
    end
  endfunction

  // Sample in mid-cycle, when every flop and macro output has settled
  always @(negedge clk) begin
    int  v;
    int  dump;
    bit  fold;

    v = beat_count % WORDS_PER_PASS;
    dump = beat_count / WORDS_PER_PASS;
    fold = (dump % DUMPS_PER_FOLD) == DUMPS_PER_FOLD - 1;

    // Mark C0 of the beat at the ports
    if (&dump_valid && !beat_seen) begin
      beat_seen = 1'b1;
      beat_first_cycle = cycle;
    end

    // Check that a beat waits only while the level-1 buffer is full
    if (beat_seen && !dump_ready && cycle > beat_first_cycle && level1_room_before) begin
      fold_fail($sformatf("beat %0d of dump %0d waits with room in the level-1 buffer", v, dump));
    end
    level1_room_before = dut.u_cascade.level1_room;

    // Take the beat at its transfer
    if (dump_ready) begin
      if (!beat_seen || !(&dump_valid)) begin
        fold_fail($sformatf("dump_ready without all four dump_valid (valid %b)", dump_valid));
      end
      if (dump_last != {4{v == WORDS_PER_PASS - 1}}) begin
        fold_fail($sformatf("beat %0d of dump %0d has dump_last %b", v, dump, dump_last));
      end
      for (int t = 0; t < 4; t++) begin
        level2_sum[v][t] = (dump % DUMPS_PER_FOLD == 0) ? dump_data[t] : add_parts(level2_sum[v][t], dump_data[t]);
      end
      if (fold) begin
        if (fold_pending[v]) begin
          fold_fail($sformatf("v %0d taken again before its level-3 write", v));
        end
        fold_pending[v] = 1'b1;
        first_valid_cycle[v] = beat_first_cycle;
        transfer_cycle[v] = cycle;
      end
      if (v == 0) begin
        $display("[latency] cycle %0d: dump %0d starts%s, %0d level-1 slot updates measured in tile 0",
                 cycle, dump, fold ? string'(", a fold") : string'(""), dut.u_tile0.u_level1_probe.slot_count);
      end
      beat_count++;
      beat_seen = 1'b0;
    end

    // Match the level-3 writes
    for (int k = 0; k < 4; k++) begin
      if (level3_ce[k] && level3_we[k]) begin
        take_level3_write(k);
      end
    end
  end

  // Drive the block as a user would
  initial begin
    int word;
    int errors;
    int slot_total;
    int pair_total;
    int slots[4];
    int pairs[4];
    int minimum[4];
    int maximum[4];
    int unfinished[4];

    void'($value$plusargs("level1_emit=%d", level1_emit));
    void'($value$plusargs("gap_percent=%d", gap_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("[latency] L1_EMIT %0d, L3_EMIT 1, %0d%% gaps in smp_valid, seed %0d",
             level1_emit, gap_percent, seed);

    // Reset both sides
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (FABRIC_RESET_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
    repeat (8) @(negedge hclk);

    // Configure and enable
    ahb_write(L1_LEN_ADDRESS, 32'd5);
    ahb_write(L3_LEN_ADDRESS, 32'd1);
    ahb_write(CTRL_ADDRESS, {29'd0, 1'b1, level1_emit, 1'b1});
    repeat (START_DELAY) @(negedge clk);

    // Send passes until one fold is written, driving the port on the falling edge
    $display("[latency] cycle %0d: samples start", cycle);
    word = 0;
    while (!fold_done && cycle < CYCLE_LIMIT) begin
      @(negedge clk);
      if ($urandom_range(99) < gap_percent) begin
        smp_valid = 1'b0;
        smp_pass = 1'b0;
      end else begin
        smp_valid = 1'b1;
        smp_pass = word == 0;
        for (int n = 0; n < 8; n++) begin
          smp_data[32*n +: 32] = $urandom;
        end
        word = (word + 1) % WORDS_PER_PASS;
      end
    end
    @(negedge clk);
    smp_valid = 1'b0;
    smp_pass = 1'b0;

    // Let the updates under way finish
    repeat (SETTLE_CYCLES) @(negedge clk);
    $display("[latency] cycle %0d: samples stopped", cycle);

    // Gather the level-1 results of the four tiles
    slots = '{dut.u_tile0.u_level1_probe.slot_count, dut.u_tile1.u_level1_probe.slot_count,
              dut.u_tile2.u_level1_probe.slot_count, dut.u_tile3.u_level1_probe.slot_count};
    pairs = '{dut.u_tile0.u_level1_probe.pair_count, dut.u_tile1.u_level1_probe.pair_count,
              dut.u_tile2.u_level1_probe.pair_count, dut.u_tile3.u_level1_probe.pair_count};
    minimum = '{dut.u_tile0.u_level1_probe.latency_min, dut.u_tile1.u_level1_probe.latency_min,
                dut.u_tile2.u_level1_probe.latency_min, dut.u_tile3.u_level1_probe.latency_min};
    maximum = '{dut.u_tile0.u_level1_probe.latency_max, dut.u_tile1.u_level1_probe.latency_max,
                dut.u_tile2.u_level1_probe.latency_max, dut.u_tile3.u_level1_probe.latency_max};
    unfinished = '{dut.u_tile0.u_level1_probe.open_count, dut.u_tile1.u_level1_probe.open_count,
                   dut.u_tile2.u_level1_probe.open_count, dut.u_tile3.u_level1_probe.open_count};
    errors = dut.u_tile0.u_level1_probe.error_count + dut.u_tile1.u_level1_probe.error_count
           + dut.u_tile2.u_level1_probe.error_count + dut.u_tile3.u_level1_probe.error_count
           + fold_errors;

    // Report level 1
    slot_total = 0;
    pair_total = 0;
    for (int t = 0; t < 4; t++) begin
      if (pairs[t] == 0) begin
        $display("[latency] FAIL tile %0d: no slot update measured", t);
        errors++;
      end else begin
        $display("[latency] tile %0d level-1 update: min %0d, max %0d over %0d slots",
                 t, minimum[t], maximum[t], slots[t]);
      end
      if (unfinished[t] != 0) begin
        $display("[latency] FAIL tile %0d: %0d slot updates never fully written", t, unfinished[t]);
        errors++;
      end
      slot_total += slots[t];
      pair_total += pairs[t];
    end
    if (pair_total != 0) begin
      $display("[latency] level-1 update: %0d cycles (min %0d, max %0d over %0d slots in 4 tiles, %0d lane pairs)",
               maximum.max()[0], minimum.min()[0], maximum.max()[0], slot_total, pair_total);
    end

    // Report the fold
    if (!fold_done) begin
      $display("[latency] FAIL fold: %0d of %0d beats written by cycle %0d",
               fold_written, WORDS_PER_PASS, cycle);
      errors++;
    end
    if (free_count == 0) begin
      $display("[latency] FAIL fold: no beat taken without a hold");
      errors++;
    end else begin
      $display("[latency] fold: %0d cycles (min %0d, max %0d over %0d beats)",
               free_max, free_min, free_max, free_count);
    end
    if (held_count != 0) begin
      $display("[latency] fold: %0d more beats waited at the tile ports (longest wait %0d), written min %0d, max %0d cycles after their transfer",
               held_count, held_wait_max, held_write_min, held_write_max);
    end

    if (errors == 0) begin
      $display("LATENCY PASS");
      $finish;
    end else begin
      $display("LATENCY FAIL");
      $fatal(1, "%0d latency checks failed", errors);
    end
  end

endmodule
