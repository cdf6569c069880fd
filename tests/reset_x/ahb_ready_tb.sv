// AHB ready through the fabric reset
`timescale 1ns / 1ps

module ahb_ready_tb;

  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RELEASE_LIMIT = 6;
  localparam int WAIT_LIMIT = 16;
  localparam logic [11:0] ADDR_L1_LEN = 12'h004;
  localparam logic [11:0] ADDR_ID = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h5845_4E47;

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
  integer       hcycle = 0;
  integer       rise_hcycle = -1;
  bit           in_reset_checked = 0;

  xeng_top dut (.*);

  // The only slave on the bus drives its own ready, except in the netlist calibration
  logic hready_tied = 1'b0;
  assign ahb_hready = hready_tied ? 1'b1 : ahb_hreadyout;

  always #0.5 clk = ~clk;
  always #2.0 hclk = ~hclk;

  always @(posedge hclk) begin
    hcycle <= hcycle + 1;
  end

  // Start from a captured transfer with the reset wait at 7, the rest unknown
`ifdef GATE_LEVEL
  // Set the cells' state variables. Synthesis may store a flop inverted, so each cell's IQN is taken
  // from a calibration run that holds the flop at 0.
  logic       valid_at_zero;
  logic [2:0] count_at_zero;
  logic [1:0] pipe_at_zero;

  initial begin
    if (!$test$plusargs("calibrate")) begin
      if (!$value$plusargs("valid_at_zero=%b", valid_at_zero) || !$value$plusargs("count_at_zero=%b", count_at_zero)
          || !$value$plusargs("pipe_at_zero=%b", pipe_at_zero)) begin
        $display("[reset-x] FAIL: no calibration given for the netlist flops");
        $finish;
      end
      dut.\u_ahb_regs.address_valid_q$_DFFE_PP_ .IQN = 1'b1 ^ valid_at_zero;
      dut.\u_ahb_regs.reset_wait_count_q[0]$_SDFF_PN0_ .IQN = 1'b1 ^ count_at_zero[0];
      dut.\u_ahb_regs.reset_wait_count_q[1]$_SDFF_PN0_ .IQN = 1'b1 ^ count_at_zero[1];
      dut.\u_ahb_regs.reset_wait_count_q[2]$_SDFF_PN0_ .IQN = 1'b1 ^ count_at_zero[2];
      if ($test$plusargs("fabric_reset_asserted")) begin
        dut.\u_fabric_reset.pipe_q[0]$_DFF_P_ .IQN = pipe_at_zero[0];
        dut.\u_fabric_reset.pipe_q[1]$_DFF_P_ .IQN = pipe_at_zero[1];
      end
    end
  end

  // Hold the flops at 0 for three edges in reset with the bus idle, then report their cells' IQN
  initial begin
    if ($test$plusargs("calibrate")) begin
      hready_tied = 1'b1;
      #13.0;
      $display("[reset-x] calibration valid_at_zero=%b count_at_zero=%b%b%b pipe_at_zero=%b%b",
               dut.\u_ahb_regs.address_valid_q$_DFFE_PP_ .IQN,
               dut.\u_ahb_regs.reset_wait_count_q[2]$_SDFF_PN0_ .IQN,
               dut.\u_ahb_regs.reset_wait_count_q[1]$_SDFF_PN0_ .IQN,
               dut.\u_ahb_regs.reset_wait_count_q[0]$_SDFF_PN0_ .IQN,
               dut.\u_fabric_reset.pipe_q[1]$_DFF_P_ .IQN,
               dut.\u_fabric_reset.pipe_q[0]$_DFF_P_ .IQN);
      $finish;
    end
  end
`else
  initial begin
    dut.u_ahb_regs.address_valid_q = 1'b1;
    dut.u_ahb_regs.reset_wait_count_q = 3'd7;
    if ($test$plusargs("fabric_reset_asserted")) begin
      dut.u_fabric_reset.pipe_q = 2'b00;
    end
    #0.5;
    if (dut.u_ahb_regs.address_valid_q !== 1'b1 || dut.u_ahb_regs.reset_wait_count_q !== 3'd7) begin
      $display("[reset-x] FAIL: the power-up state did not take");
      errors = errors + 1;
    end
  end
`endif

  // Check both halves of every hclk cycle a quarter period after the edge, from time zero
  initial begin
    #1.0;
    forever begin
      if (hresetn === 1'b0) begin
        in_reset_checked = 1;
        if (ahb_hreadyout !== 1'b1) begin
          $display("[reset-x] FAIL ahb_hreadyout is %b at %0t, hclk cycle %0d, with hresetn low", ahb_hreadyout,
                   $time, hcycle);
          errors = errors + 1;
        end
      end else if (ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1) begin
        $display("[reset-x] FAIL ahb_hreadyout is %b at %0t, hclk cycle %0d", ahb_hreadyout, $time, hcycle);
        errors = errors + 1;
      end
      if (ahb_hresp !== 1'b0) begin
        $display("[reset-x] FAIL ahb_hresp is %b at %0t", ahb_hresp, $time);
        errors = errors + 1;
      end
      #2.0;
    end
  end

  // Sample ready and read data a quarter period before the next rising edge, then pass that edge
  task automatic finish_cycle(output logic ready, output logic [31:0] rdata);
    #1.0;
    ready = ahb_hreadyout;
    rdata = ahb_hrdata;
    @(negedge hclk);
  endtask

  // Hold one address phase, with the data of the one before, until the slave takes it
  task automatic bus_cycle(input logic [1:0] htrans, input logic write, input logic [11:0] addr,
                           input logic [31:0] wdata, output logic [31:0] rdata, output integer done_hcycle);
    logic ready;
    integer waits;
    ahb_hsel = htrans[1];
    ahb_htrans = htrans;
    ahb_hwrite = write;
    ahb_haddr = addr;
    ahb_hwdata = wdata;
    waits = 0;
    do begin
      finish_cycle(ready, rdata);
      waits = waits + 1;
    end while (ready !== 1'b1 && waits < WAIT_LIMIT);
    done_hcycle = hcycle;
    if (ready !== 1'b1) begin
      $display("[reset-x] FAIL ahb_hreadyout still %b after %0d cycles", ready, waits);
      errors = errors + 1;
    end
  endtask

  initial begin
    logic [31:0] rdata;
    integer done_hcycle;

    // Hold both resets from power-up, the bus idle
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
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    $timeformat(-9, 1, " ns", 0);
    if ($test$plusargs("fabric_reset_asserted")) begin
      $display("[reset-x] power-up with a captured transfer, the reset wait at 7 and the fabric reset asserted");
    end else begin
      $display("[reset-x] power-up with a captured transfer and the reset wait at 7");
    end

    // Release rst_n after its minimum length, hresetn after its own, on a falling edge of hclk
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #0.25 rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(negedge hclk);
        hresetn = 1'b1;
        rise_hcycle = hcycle;
        $display("[reset-x] hresetn rises at %0t after %0d hclk cycles", $time, FABRIC_RESET_CYCLES);
      end
    join
    if (!in_reset_checked) begin
      $display("[reset-x] FAIL ahb_hreadyout was never checked during reset");
      errors = errors + 1;
    end

    // Write L1_LEN in the first cycle after the rise, then read it and ID back to back
    bus_cycle(2'b10, 1'b1, ADDR_L1_LEN, 32'h0, rdata, done_hcycle);
    if (done_hcycle != rise_hcycle + 1) begin
      $display("[reset-x] FAIL address phase taken %0d hclk cycles after the rise, not in the first",
               done_hcycle - rise_hcycle);
      errors = errors + 1;
    end
    bus_cycle(2'b10, 1'b0, ADDR_L1_LEN, 32'd9, rdata, done_hcycle);
    if (done_hcycle > rise_hcycle + RELEASE_LIMIT) begin
      $display("[reset-x] FAIL write after hresetn completes %0d hclk cycles after the rise, limit %0d",
               done_hcycle - rise_hcycle, RELEASE_LIMIT);
      errors = errors + 1;
    end else begin
      $display("[reset-x] ok   write after hresetn completes %0d hclk cycles after the rise",
               done_hcycle - rise_hcycle);
    end
    bus_cycle(2'b10, 1'b0, ADDR_ID, 32'h0, rdata, done_hcycle);
    if (rdata !== 32'd9) begin
      $display("[reset-x] FAIL L1_LEN reads %h after writing 9", rdata);
      errors = errors + 1;
    end else begin
      $display("[reset-x] ok   L1_LEN reads %0d", rdata);
    end
    bus_cycle(2'b00, 1'b0, 12'h000, 32'h0, rdata, done_hcycle);
    if (rdata !== ID_VALUE) begin
      $display("[reset-x] FAIL ID reads %h", rdata);
      errors = errors + 1;
    end else begin
      $display("[reset-x] ok   ID reads %h", rdata);
    end

    if (errors == 0) begin
      $display("[reset-x] PASS: ahb_hreadyout high through hresetn, first access after it completed");
    end else begin
      $display("[reset-x] FAIL: %0d errors in the AHB reset case", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000;
    $display("[reset-x] FAIL: time-out");
    $finish;
  end

endmodule
