// Mutant 103 rate term proof
module mutant_103_proof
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

  localparam int POSITION_BITS = $clog2(BEATS);
  localparam int CREDIT_BITS = $clog2(BCAST_DEPTH + 1);
  localparam int FIRST_BIT = 10 * LANES + 16 + 6 + 1;

  logic [TILE_SCAN_CHAINS-1:0]  scan_out;
  logic                         cand_ready;
  logic                         bcast_credit;
  logic                         cost_valid;
  logic [31:0]                  cost_value;
  logic [5:0]                   cost_mode;
  logic                         cost_empty;
  logic [29:0]                  mutant_rate_term;

  logic                         scan_en;
  logic [1:0]                   phase = 2'd0;
  logic                         rst_q;
  logic                         tile_in_reset;
  logic [CREDIT_BITS-1:0]       credits;
  logic [POSITION_BITS-1:0]     bcast_position;
  logic                         cand_accept;
  logic                         cand_synced;
  logic [POSITION_BITS-1:0]     cand_position;

  logic [4:0]                   bcast_held;
  logic [1:0]                   cand_held;
  logic [POSITION_BITS-1:0]     bcast_head_position;
  logic [POSITION_BITS-1:0]     cand_head_position;

  // The positions below count modulo a power of two.
  if (BEATS != 2 ** POSITION_BITS) begin : g_beats_check
    $error("BEATS must be a power of two");
  end

  // hold function mode
  assign scan_en = 1'b0;

  mde_tile tile (.*);

  // drive the mutant's rate term from the tile
  tile_rate_term_m103 mutant (
    .core_clk  (core_clk),
    .load      (tile.start),
    .lambda    (tile.lambda),
    .rate      (tile.cand_head_rate),
    .rate_term (mutant_rate_term)
  );

  // count the first two cycles
  always_ff @(posedge core_clk) begin
    if (phase != 2'd2) begin
      phase <= phase + 2'd1;
    end
  end

  // follow the tile's copy of the reset
  // The tile registers rst_n, so it stays in reset for the cycle after the pin rises.
  always_ff @(posedge core_clk) begin
    rst_q <= rst_n;
  end

  assign tile_in_reset = !rst_n || !rst_q;

  // count the credits held by the sender
  always_ff @(posedge core_clk) begin
    if (tile_in_reset) begin
      credits <= CREDIT_BITS'(BCAST_DEPTH);
    end else begin
      credits <= credits - CREDIT_BITS'(bcast_valid) + CREDIT_BITS'(bcast_credit);
    end
  end

  // count broadcast beats in their round
  always_ff @(posedge core_clk) begin
    if (tile_in_reset) begin
      bcast_position <= '0;
    end else if (bcast_valid) begin
      bcast_position <= bcast_position + 1'b1;
    end
  end

  // count candidate beats from the first accepted beat with cand_first high
  assign cand_accept = cand_valid && cand_ready;

  always_ff @(posedge core_clk) begin
    if (tile_in_reset) begin
      cand_synced <= 1'b0;
      cand_position <= '0;
    end else if (cand_accept && (cand_synced || cand_first)) begin
      cand_synced <= 1'b1;
      cand_position <= cand_first ? POSITION_BITS'(1) : cand_position + 1'b1;
    end
  end

  // start in reset, with both rate terms alike
  // The mutation changes the load logic only, so both rate terms power up alike.
  always_comb begin
    if (phase == 2'd0) begin
      power_up_reset: assume (!rst_n);
      same_start: assume (mutant.lambda_q == tile.u_rate_term.lambda_q
                          && mutant.rate_q == tile.u_rate_term.rate_q
                          && mutant.low_q == tile.u_rate_term.low_q
                          && mutant.high_q == tile.u_rate_term.high_q
                          && mutant.rate_term == tile.u_rate_term.rate_term);
    end
  end

  // send a broadcast beat only against a credit
  // The tile holds no credit while it is in reset and BCAST_DEPTH once it has
  // left it. A credit returned in a cycle may be spent in the same cycle.
  always_comb begin
    if (tile_in_reset) begin
      credit_reset_rule: assume (!bcast_valid);
    end else if (bcast_valid) begin
      credit_rule: assume (credits != '0 || bcast_credit);
    end
  end

  // mark the first beat of each round of BEATS beats
  always_comb begin
    if (bcast_valid && !tile_in_reset) begin
      bcast_round_rule: assume (bcast_first == (bcast_position == '0));
    end
  end

  // mark beat 0 of each candidate of BEATS beats
  // Beats before the first one with cand_first high are free, because the tile drops them.
  always_comb begin
    if (cand_accept && cand_synced && !tile_in_reset) begin
      cand_beat_rule: assume (cand_first == (cand_position == '0));
    end
  end

  // count beats inside the tile
  assign bcast_held = 5'(tile.u_bcast_fifo.in_valid)
                    + 5'(tile.u_bcast_fifo.count)
                    + 5'(tile.u_bcast_fifo.head_valid);
  assign cand_held = 2'(tile.u_cand_skid.skid_valid)
                   + 2'(tile.u_cand_skid.in_live);

  assign bcast_head_position = bcast_position - POSITION_BITS'(bcast_held);
  assign cand_head_position = cand_position - POSITION_BITS'(cand_held);

  // hold the reset sequence
  always_comb begin
    phase_range: assert (phase != 2'd3);

    if (phase != 2'd0) begin
      reset_followed: assert (rst_q == tile.reset_n);
    end

    if (phase == 2'd1) begin
      reset_second: assert (!rst_q);
    end
  end

  // hold the monitors to the tile
  always_comb begin
    if (phase == 2'd2 && rst_q) begin
      credits_held: assert (5'(credits) + bcast_held + 5'(bcast_credit) == 5'(BCAST_DEPTH));
      store_behind_head: assert (tile.u_bcast_fifo.count == '0 || tile.u_bcast_fifo.head_valid);
      bcast_first_position: assert (!tile.u_bcast_fifo.in_valid
                                    || tile.u_bcast_fifo.in_first == (bcast_position == POSITION_BITS'(1)));

      cand_synced_kept: assert (cand_synced == (tile.u_cand_skid.synced
                                || (tile.u_cand_skid.in_valid && tile.u_cand_skid.in_beat[FIRST_BIT])));
      skid_synced: assert (!tile.u_cand_skid.skid_valid || tile.u_cand_skid.synced);
      skid_full: assert (!(tile.u_cand_skid.skid_valid && tile.u_cand_skid.in_valid) || !cand_ready);
      cand_in_position: assert (!tile.u_cand_skid.in_live
                                || tile.u_cand_skid.in_beat[FIRST_BIT] == (cand_position == POSITION_BITS'(1)));
      cand_skid_position: assert (!tile.u_cand_skid.skid_valid
                                  || tile.u_cand_skid.skid_beat[FIRST_BIT] == (cand_head_position == '0));

      unsynced_empty: assert (cand_synced || (cand_position == '0 && bcast_head_position == '0));
      aligned: assert (cand_head_position == bcast_head_position);
      lambda_settled: assert (!(tile.start && tile.u_bcast_fifo.in_valid && tile.u_bcast_fifo.in_first));
    end
  end

  // compare the multiplier operands one cycle after each start
  // From here the rate term is two unconditional stages of arithmetic, so the
  // operands being equal in this cycle makes the rate terms equal when the
  // accumulator takes them. The pipe task proves that step.
  always_comb begin
    rate_kept: assert (mutant.rate_q == tile.u_rate_term.rate_q);

    if (phase == 2'd2 && tile.stage_valid[0] && tile.stage_first[0]) begin
      lambda_kept: assert (tile.lambda == tile.u_rate_term.lambda_q);
    end

    if (phase == 2'd2 && tile.stage_valid[1] && tile.stage_first[1]) begin
      operands_same: assert (mutant.lambda_q == tile.u_rate_term.lambda_q);
    end
  end

endmodule
