// Mutant 103 miter of the evaluator tile
module mutant_103_miter
  import mde_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic [TILE_SCAN_CHAINS-1:0]   scan_in,

  input  logic                          cand_valid,
  input  logic                          cand_first,
  input  logic [10*LANES-1:0]           cand_samples,
  input  logic [15:0]                   cand_rate,
  input  logic [5:0]                    cand_mode,
  input  logic                          cand_empty,

  input  logic                          bcast_valid,
  input  logic                          bcast_first,
  input  logic [10*LANES-1:0]           bcast_samples,
  input  logic [8*LANES-1:0]            bcast_jnd,
  input  logic [23:0]                   bcast_lambda
);

  logic [TILE_SCAN_CHAINS-1:0]  original_scan_out;
  logic                         original_cand_ready;
  logic                         original_bcast_credit;
  logic                         original_cost_valid;
  logic [31:0]                  original_cost_value;
  logic [5:0]                   original_cost_mode;
  logic                         original_cost_empty;

  logic [TILE_SCAN_CHAINS-1:0]  mutant_scan_out;
  logic                         mutant_cand_ready;
  logic                         mutant_bcast_credit;
  logic                         mutant_cost_valid;
  logic [31:0]                  mutant_cost_value;
  logic [5:0]                   mutant_cost_mode;
  logic                         mutant_cost_empty;

  logic                         scan_en;
  logic [1:0]                   phase = 2'd0;

  logic [LANES-1:0]             same_lane;
  logic                         same_state;
  logic                         same_rate_term;

  // hold function mode
  assign scan_en = 1'b0;

  // both tiles take the same inputs
  mde_tile original (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (original_scan_out),
    .cand_valid    (cand_valid),
    .cand_ready    (original_cand_ready),
    .cand_first    (cand_first),
    .cand_samples  (cand_samples),
    .cand_rate     (cand_rate),
    .cand_mode     (cand_mode),
    .cand_empty    (cand_empty),
    .bcast_valid   (bcast_valid),
    .bcast_first   (bcast_first),
    .bcast_samples (bcast_samples),
    .bcast_jnd     (bcast_jnd),
    .bcast_lambda  (bcast_lambda),
    .bcast_credit  (original_bcast_credit),
    .cost_valid    (original_cost_valid),
    .cost_value    (original_cost_value),
    .cost_mode     (original_cost_mode),
    .cost_empty    (original_cost_empty)
  );

  mde_tile_m103 mutant (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (mutant_scan_out),
    .cand_valid    (cand_valid),
    .cand_ready    (mutant_cand_ready),
    .cand_first    (cand_first),
    .cand_samples  (cand_samples),
    .cand_rate     (cand_rate),
    .cand_mode     (cand_mode),
    .cand_empty    (cand_empty),
    .bcast_valid   (bcast_valid),
    .bcast_first   (bcast_first),
    .bcast_samples (bcast_samples),
    .bcast_jnd     (bcast_jnd),
    .bcast_lambda  (bcast_lambda),
    .bcast_credit  (mutant_bcast_credit),
    .cost_valid    (mutant_cost_valid),
    .cost_value    (mutant_cost_value),
    .cost_mode     (mutant_cost_mode),
    .cost_empty    (mutant_cost_empty)
  );

  // count the first two cycles
  always_ff @(posedge core_clk) begin
    if (phase != 2'd2) begin
      phase <= phase + 2'd1;
    end
  end

  // compare the state of both copies
  for (genvar j = 0; j < LANES; j++) begin : g_same_lane
    assign same_lane[j] = original.g_lane[j].u_lane.excess_q == mutant.g_lane[j].u_lane.excess_q
                       && original.g_lane[j].u_lane.square == mutant.g_lane[j].u_lane.square;
  end

  always_comb begin
    same_state = &same_lane
        && original.reset_n == mutant.reset_n
        && original.beat_count == mutant.beat_count
        && original.stage_valid == mutant.stage_valid
        && original.stage_first == mutant.stage_first
        && original.stage_last == mutant.stage_last
        && original.start_mode == mutant.start_mode
        && original.start_empty == mutant.start_empty
        && original.total == mutant.total
        && original.total_done == mutant.total_done
        && original.total_mode == mutant.total_mode
        && original.total_empty == mutant.total_empty
        && original.cost_valid == mutant.cost_valid
        && original.cost_value == mutant.cost_value
        && original.cost_mode == mutant.cost_mode
        && original.cost_empty == mutant.cost_empty
        && original.u_cand_skid.in_beat == mutant.u_cand_skid.in_beat
        && original.u_cand_skid.skid_beat == mutant.u_cand_skid.skid_beat
        && original.u_cand_skid.in_valid == mutant.u_cand_skid.in_valid
        && original.u_cand_skid.skid_valid == mutant.u_cand_skid.skid_valid
        && original.u_cand_skid.synced == mutant.u_cand_skid.synced
        && original.u_cand_skid.cand_ready == mutant.u_cand_skid.cand_ready
        && original.u_bcast_fifo.in_valid == mutant.u_bcast_fifo.in_valid
        && original.u_bcast_fifo.in_first == mutant.u_bcast_fifo.in_first
        && original.u_bcast_fifo.in_beat == mutant.u_bcast_fifo.in_beat
        && original.u_bcast_fifo.in_lambda == mutant.u_bcast_fifo.in_lambda
        && original.u_bcast_fifo.lambda == mutant.u_bcast_fifo.lambda
        && original.u_bcast_fifo.head_beat == mutant.u_bcast_fifo.head_beat
        && original.u_bcast_fifo.store == mutant.u_bcast_fifo.store
        && original.u_bcast_fifo.write_ptr == mutant.u_bcast_fifo.write_ptr
        && original.u_bcast_fifo.read_ptr == mutant.u_bcast_fifo.read_ptr
        && original.u_bcast_fifo.count == mutant.u_bcast_fifo.count
        && original.u_bcast_fifo.head_valid == mutant.u_bcast_fifo.head_valid
        && original.u_bcast_fifo.bcast_credit == mutant.u_bcast_fifo.bcast_credit
        && original.u_adder_tree.group_sum == mutant.u_adder_tree.group_sum
        && original.u_adder_tree.total == mutant.u_adder_tree.total
        && original.u_rate_term.rate_q == mutant.u_rate_term.rate_q;

    same_rate_term = original.u_rate_term.lambda_q == mutant.u_rate_term.lambda_q
        && original.u_rate_term.low_q == mutant.u_rate_term.low_q
        && original.u_rate_term.high_q == mutant.u_rate_term.high_q
        && original.u_rate_term.rate_term == mutant.u_rate_term.rate_term;
  end

  // start both copies in one state
  // The mutation changes logic only, so both copies power up alike. The state
  // itself is free.
  always_comb begin
    if (phase == 2'd0) begin
      same_start: assume (same_state && same_rate_term);
    end
  end

  // start in reset
  always_comb begin
    if (phase == 2'd0) begin
      power_up_reset: assume (!rst_n);
    end
  end

  // take the rate term proved by the rate and pipe tasks
  // Whenever the accumulator takes a rate term, the two copies hold the same
  // one. The rate task proves this for operands one cycle after each start,
  // and the pipe task carries it through the two stages of arithmetic.
  always_comb begin
    if (original.sum_valid && original.sum_first) begin
      rate_term_used: assume (original.rate_term == mutant.rate_term);
    end
  end

  // hold the copies alike outside the rate term
  always_comb begin
    same_kept: assert (same_state);
  end

  // compare every output
  always_comb begin
    scan_out_equal: assert (original_scan_out == mutant_scan_out);
    cand_ready_equal: assert (original_cand_ready == mutant_cand_ready);
    bcast_credit_equal: assert (original_bcast_credit == mutant_bcast_credit);
    cost_valid_equal: assert (original_cost_valid == mutant_cost_valid);
    cost_value_equal: assert (original_cost_value == mutant_cost_value);
    cost_mode_equal: assert (original_cost_mode == mutant_cost_mode);
    cost_empty_equal: assert (original_cost_empty == mutant_cost_empty);
  end

endmodule
