// Clock gate cell model for proofs
module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_q;

  // hold the enable while the clock is high
  always_latch begin
    if (!CLK) begin
      enable_q <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule
