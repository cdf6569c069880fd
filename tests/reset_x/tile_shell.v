// Tile port shell for netlist runs

// The AHB reset case does not involve the tiles, so their outputs are tied low.
module xeng_tile (smp_data, smp_valid, smp_pass, swap, dump_data, dump_last, dump_valid, dump_ready, clk, rst_n,
                  tile_id, run, sts_busy, scan_en, test_mode, scan_in, scan_out);
  input [255:0] smp_data;
  input smp_valid;
  input smp_pass;
  input swap;
  output [63:0] dump_data;
  output dump_last;
  output dump_valid;
  input dump_ready;
  input clk;
  input rst_n;
  input [1:0] tile_id;
  input run;
  output sts_busy;
  input scan_en;
  input test_mode;
  input [3:0] scan_in;
  output [3:0] scan_out;

  assign dump_data = 64'd0;
  assign dump_last = 1'b0;
  assign dump_valid = 1'b0;
  assign sts_busy = 1'b0;
  assign scan_out = 4'd0;
endmodule
