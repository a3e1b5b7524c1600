// Mutant 103 rate term stages
module mutant_103_pipe (
  input  logic        core_clk,
  input  logic [1:0]  original_load,
  input  logic [1:0]  mutant_load,
  input  logic [23:0] original_lambda [2],
  input  logic [23:0] mutant_lambda [2],
  input  logic [15:0] original_rate [2],
  input  logic [15:0] mutant_rate [2]
);

  logic [29:0] original_rate_term [2];
  logic [29:0] mutant_rate_term [2];
  logic        first_step = 1'b1;

  // pair 0 takes the operands step, pair 1 the halves step
  for (genvar p = 0; p < 2; p++) begin : g_pair
    tile_rate_term original (
      .core_clk  (core_clk),
      .load      (original_load[p]),
      .lambda    (original_lambda[p]),
      .rate      (original_rate[p]),
      .rate_term (original_rate_term[p])
    );

    tile_rate_term_m103 mutant (
      .core_clk  (core_clk),
      .load      (mutant_load[p]),
      .lambda    (mutant_lambda[p]),
      .rate      (mutant_rate[p]),
      .rate_term (mutant_rate_term[p])
    );
  end

  always_ff @(posedge core_clk) begin
    first_step <= 1'b0;
  end

  // start from any state with one stage equal
  always_comb begin
    if (first_step) begin
      same_operands: assume (g_pair[0].original.lambda_q == g_pair[0].mutant.lambda_q
                             && g_pair[0].original.rate_q == g_pair[0].mutant.rate_q);
      same_halves: assume (g_pair[1].original.low_q == g_pair[1].mutant.low_q
                           && g_pair[1].original.high_q == g_pair[1].mutant.high_q);
    end
  end

  // check the next stage one cycle later
  always_comb begin
    if (!first_step) begin
      halves_follow: assert (g_pair[0].original.low_q == g_pair[0].mutant.low_q
                             && g_pair[0].original.high_q == g_pair[0].mutant.high_q);
      rate_term_follows: assert (original_rate_term[1] == mutant_rate_term[1]);
    end
  end

endmodule
