// Mutant 103 rate term stages
module mutant_103_pipe (
  input  logic        core_clk,
  input  logic [2:0]  original_load,
  input  logic [2:0]  mutant_load,
  input  logic [23:0] original_lambda [3],
  input  logic [23:0] mutant_lambda [3],
  input  logic [15:0] original_rate [3],
  input  logic [15:0] mutant_rate [3]
);

  logic [29:0] original_rate_term [3];
  logic [29:0] mutant_rate_term [3];
  logic        first_step = 1'b1;

  // pair 0 takes the operands step, pair 1 the products step, pair 2 the sums step
  for (genvar p = 0; p < 3; p++) begin : g_pair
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
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 2; j++) begin
          assume (g_pair[1].original.byte_product[i][j] == g_pair[1].mutant.byte_product[i][j]);
        end
      end
      same_sums: assume (g_pair[2].original.low_q == g_pair[2].mutant.low_q
                         && g_pair[2].original.high_q == g_pair[2].mutant.high_q);
    end
  end

  // check the next stage one cycle later
  always_comb begin
    if (!first_step) begin
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 2; j++) begin
          assert (g_pair[0].original.byte_product[i][j] == g_pair[0].mutant.byte_product[i][j]);
        end
      end
      sums_follow: assert (g_pair[1].original.low_q == g_pair[1].mutant.low_q
                           && g_pair[1].original.high_q == g_pair[1].mutant.high_q);
      rate_term_follows: assert (original_rate_term[2] == mutant_rate_term[2]);
    end
  end

endmodule
