// Four-state reset simulation
`timescale 1ns / 1ps

module reset_x_tb;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n;
  logic         hresetn;
  logic [255:0] smp_data;
  logic         smp_valid;
  logic         smp_pass;
  logic [63:0]  eg_tdata;
  logic [1:0]   eg_tuser;
  logic         eg_tlast;
  logic         eg_tvalid;
  logic         eg_tready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en;
  logic         test_mode;
  logic [28:0]  scan_in;
  logic [28:0]  scan_out;
  integer       errors = 0;

  xeng_top dut (.*);

  always #0.5 clk = ~clk;
  always #2.0 hclk = ~hclk;

  // Report one control signal
  task automatic expect_known(input string name, input logic [63:0] value, input integer width);
    logic [63:0] mask;
    mask = (64'd1 << width) - 64'd1;
    if ($isunknown(value & mask)) begin
      $display("[reset-x] FAIL %s is unknown after reset: %b", name, value & mask);
      errors = errors + 1;
    end else begin
      $display("[reset-x] ok   %s = %0h", name, value & mask);
    end
  endtask

  initial begin
    // Start from power-up with both resets low and the bus idle
    rst_n = 1'b0;
    hresetn = 1'b0;
    smp_data = '0;
    smp_valid = 1'b0;
    smp_pass = 1'b0;
    eg_tready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    $timeformat(-9, 1, " ns", 0);
    $display("[reset-x] both resets low from power-up, ENABLE never written");

    // Hold each reset for its minimum length
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge hclk);
    hresetn = 1'b1;
    $display("[reset-x] resets released at %0t", $time);

    // Let the release pipelines settle, then look at every control output
    repeat (40) @(posedge clk);
    repeat (8) @(posedge hclk);
    expect_known("eg_tvalid", {63'd0, eg_tvalid}, 1);
    expect_known("eg_tlast", {63'd0, eg_tlast}, 1);
    expect_known("eg_tuser", {62'd0, eg_tuser}, 2);
    expect_known("ahb_hreadyout", {63'd0, ahb_hreadyout}, 1);
    expect_known("ahb_hresp", {63'd0, ahb_hresp}, 1);
    expect_known("tile0 dump_valid", {63'd0, dut.u_tile0.dump_valid}, 1);
    expect_known("tile1 dump_valid", {63'd0, dut.u_tile1.dump_valid}, 1);
    expect_known("tile2 dump_valid", {63'd0, dut.u_tile2.dump_valid}, 1);
    expect_known("tile3 dump_valid", {63'd0, dut.u_tile3.dump_valid}, 1);
    expect_known("tile0 sts_busy", {63'd0, dut.u_tile0.sts_busy}, 1);
    expect_known("tile1 sts_busy", {63'd0, dut.u_tile1.sts_busy}, 1);
    expect_known("tile2 sts_busy", {63'd0, dut.u_tile2.sts_busy}, 1);
    expect_known("tile3 sts_busy", {63'd0, dut.u_tile3.sts_busy}, 1);
    expect_known("tile0 dump_ready", {63'd0, dut.u_tile0.dump_ready}, 1);
    expect_known("tile0 run", {63'd0, dut.u_tile0.run}, 1);

    // Read STATUS once: RUNNING and the sticky bits must be known
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= 12'h00C;
    ahb_hwrite <= 1'b0;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;

    // Sample the read data half a cycle before its data phase ends, while the bus still holds it
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge hclk);
    end
    expect_known("STATUS", {32'd0, ahb_hrdata}, 32);

    if (errors == 0) begin
      $display("[reset-x] PASS: no control output unknown after reset");
    end else begin
      $display("[reset-x] FAIL: %0d control outputs unknown after reset", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000;
    $display("[reset-x] FAIL: time-out");
    $finish;
  end

endmodule
