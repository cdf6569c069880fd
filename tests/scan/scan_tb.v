// Scan shift bench

`timescale 1ns/1ps

module scan_tb;

  // The runner sets the shift length and the record file
  integer cycles;
  reg [1023:0] record_file;
  integer record;
  integer seed;
  integer cycle;

  // Clocks at 100 MHz; hclk runs a quarter period behind clk
  reg clk = 1'b0;
  reg hclk = 1'b0;
  always #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 hclk = ~hclk;
  end

  // Shift mode with both resets inactive
  reg rst_n = 1'b1;
  reg hresetn = 1'b1;
  reg scan_en = 1'b1;
  reg test_mode = 1'b1;
  reg [28:0] scan_in = 29'd0;
  wire [28:0] scan_out;

  // Functional inputs held low
  wire [63:0] eg_tdata;
  wire [1:0] eg_tuser;
  wire eg_tlast;
  wire eg_tvalid;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  xeng_top dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .smp_data(256'd0),
    .smp_valid(1'b0),
    .smp_pass(1'b0),
    .eg_tdata(eg_tdata),
    .eg_tuser(eg_tuser),
    .eg_tlast(eg_tlast),
    .eg_tvalid(eg_tvalid),
    .eg_tready(1'b0),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Sample the outputs and drive the next bits between edges
  // Each record line holds the bits driven at that falling edge and the outputs seen just before it.
  // Chains 0 to 27 shift on clk and chain 28 on hclk.
  reg [27:0] core_out;
  reg fabric_out;
  always @(negedge clk) begin
    if (cycle < cycles) begin
      core_out = scan_out[27:0];
      scan_in[27:0] = $random(seed);
      $fdisplay(record, "c %b %b", scan_in[27:0], core_out);
    end
  end

  always @(negedge hclk) begin
    if (cycle < cycles) begin
      fabric_out = scan_out[28];
      scan_in[28] = $random(seed);
      $fdisplay(record, "h %b %b", scan_in[28], fabric_out);
    end
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_tb: no +cycles");
      $finish;
    end
    if (!$value$plusargs("record=%s", record_file)) begin
      $display("scan_tb: no +record");
      $finish;
    end
    seed = 20;
    record = $fopen(record_file, "w");
    for (cycle = 0; cycle <= cycles; cycle = cycle + 1) begin
      @(posedge clk);
    end
    #7;
    $fclose(record);
    $display("scan_tb: shifted %0d cycles", cycles);
    $finish;
  end

endmodule
