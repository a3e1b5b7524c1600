// SRAM stand-ins for proofs
// The read data is free in every cycle. The miter ties both copies' read
// data together.
module sram_256x32 (
  input         clk,
  input         ce,
  input         we,
  input  [7:0]  addr,
  input  [31:0] wdata,
  output [31:0] rdata
);

  assign rdata = $anyseq;

endmodule

module sram_256x128 (
  input          clk,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [127:0] wdata,
  output [127:0] rdata
);

  assign rdata = $anyseq;

endmodule
