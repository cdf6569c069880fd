// Behavioural model of the 256x64 macro
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];

  // Read the old word, then write; output is unknown after an idle cycle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

  // Arm the pin check after 16 idle cycles. The pins are random until the first reset, which holds the
  // macro idle for longer than that.
  logic [3:0] idle_cycles = 4'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    idle_cycles <= ce_in ? 4'd0 : idle_cycles + 4'd1;
    if (!ce_in && idle_cycles == 4'd15) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the level-1 update at the pins, this macro's only use: a write comes in the cycle after an idle
  // cycle (first pass) or after a read of the same word (Specification, Tile pipeline)
  assert property (@(posedge clk) disable iff (!checks_armed)
    !(ce_in && we_in) || !$past(ce_in) || (!$past(we_in) && $past(addr_in) == addr_in));

endmodule
