// Clock gating miter of the evaluator tile
module gating_mde_tile
  import mde_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         rst_n,
  input  logic [TILE_SCAN_CHAINS-1:0]  scan_in,

  input  logic                         cand_valid,
  input  logic                         cand_first,
  input  logic [10*LANES-1:0]          cand_samples,
  input  logic [15:0]                  cand_rate,
  input  logic [5:0]                   cand_mode,
  input  logic                         cand_empty,

  input  logic                         bcast_valid,
  input  logic                         bcast_first,
  input  logic [10*LANES-1:0]          bcast_samples,
  input  logic [8*LANES-1:0]           bcast_jnd,
  input  logic [23:0]                  bcast_lambda
);

`include "gating_hold.svh"

  logic                         scan_en;
  logic                         started = 1'b0;

  logic [TILE_SCAN_CHAINS-1:0]  gated_scan_out;
  logic                         gated_cand_ready;
  logic                         gated_bcast_credit;
  logic                         gated_cost_valid;
  logic [31:0]                  gated_cost_value;
  logic [5:0]                   gated_cost_mode;
  logic                         gated_cost_empty;

  logic [TILE_SCAN_CHAINS-1:0]  ungated_scan_out;
  logic                         ungated_cand_ready;
  logic                         ungated_bcast_credit;
  logic                         ungated_cost_valid;
  logic [31:0]                  ungated_cost_value;
  logic [5:0]                   ungated_cost_mode;
  logic                         ungated_cost_empty;

  // hold function mode, which release 1.0 ignores
  assign scan_en = 1'b0;

  // both releases on the same inputs
  mde_tile gated (
    .*,
    .scan_out     (gated_scan_out),
    .cand_ready   (gated_cand_ready),
    .bcast_credit (gated_bcast_credit),
    .cost_valid   (gated_cost_valid),
    .cost_value   (gated_cost_value),
    .cost_mode    (gated_cost_mode),
    .cost_empty   (gated_cost_empty)
  );

  mde_tile_1v0 ungated (
    .*,
    .scan_out     (ungated_scan_out),
    .cand_ready   (ungated_cand_ready),
    .bcast_credit (ungated_bcast_credit),
    .cost_valid   (ungated_cost_valid),
    .cost_value   (ungated_cost_value),
    .cost_mode    (ungated_cost_mode),
    .cost_empty   (ungated_cost_empty)
  );

  // mark the first cycle
  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  // hold every register pair of the tile's own logic equal
  always_comb begin
    `HOLD(reset_n_equal, gated.reset_n, ungated.reset_n)
    `HOLD(beat_count_equal, gated.beat_count, ungated.beat_count)
    `HOLD(stage_valid_equal, gated.stage_valid, ungated.stage_valid)
    `HOLD(stage_first_equal, gated.stage_first, ungated.stage_first)
    `HOLD(stage_last_equal, gated.stage_last, ungated.stage_last)
    `HOLD(start_mode_equal, gated.start_mode, ungated.start_mode)
    `HOLD(start_empty_equal, gated.start_empty, ungated.start_empty)
    `HOLD(total_equal, gated.total, ungated.total)
    `HOLD(total_done_equal, gated.total_done, ungated.total_done)
    `HOLD(total_mode_equal, gated.total_mode, ungated.total_mode)
    `HOLD(total_empty_equal, gated.total_empty, ungated.total_empty)
    `HOLD(cost_valid_equal, gated.cost_valid, ungated.cost_valid)
    `HOLD(cost_value_equal, gated.cost_value, ungated.cost_value)
    `HOLD(cost_mode_equal, gated.cost_mode, ungated.cost_mode)
    `HOLD(cost_empty_equal, gated.cost_empty, ungated.cost_empty)
  end

  // hold the candidate skid's registers equal
  always_comb begin
    `HOLD(skid_in_beat_equal, gated.u_cand_skid.in_beat, ungated.u_cand_skid.in_beat)
    `HOLD(skid_beat_equal, gated.u_cand_skid.skid_beat, ungated.u_cand_skid.skid_beat)
    `HOLD(skid_in_valid_equal, gated.u_cand_skid.in_valid, ungated.u_cand_skid.in_valid)
    `HOLD(skid_valid_equal, gated.u_cand_skid.skid_valid, ungated.u_cand_skid.skid_valid)
    `HOLD(skid_synced_equal, gated.u_cand_skid.synced, ungated.u_cand_skid.synced)
    `HOLD(skid_cand_ready_equal, gated.u_cand_skid.cand_ready, ungated.u_cand_skid.cand_ready)
  end

  // hold the broadcast FIFO's registers equal
  always_comb begin
    `HOLD(fifo_in_valid_equal, gated.u_bcast_fifo.in_valid, ungated.u_bcast_fifo.in_valid)
    `HOLD(fifo_in_first_equal, gated.u_bcast_fifo.in_first, ungated.u_bcast_fifo.in_first)
    `HOLD(fifo_in_beat_equal, gated.u_bcast_fifo.in_beat, ungated.u_bcast_fifo.in_beat)
    `HOLD(fifo_in_lambda_equal, gated.u_bcast_fifo.in_lambda, ungated.u_bcast_fifo.in_lambda)
    `HOLD(fifo_lambda_equal, gated.u_bcast_fifo.lambda, ungated.u_bcast_fifo.lambda)
    `HOLD(fifo_head_beat_equal, gated.u_bcast_fifo.head_beat, ungated.u_bcast_fifo.head_beat)
    `HOLD(fifo_write_ptr_equal, gated.u_bcast_fifo.write_ptr, ungated.u_bcast_fifo.write_ptr)
    `HOLD(fifo_read_ptr_equal, gated.u_bcast_fifo.read_ptr, ungated.u_bcast_fifo.read_ptr)
    `HOLD(fifo_count_equal, gated.u_bcast_fifo.count, ungated.u_bcast_fifo.count)
    `HOLD(fifo_head_valid_equal, gated.u_bcast_fifo.head_valid, ungated.u_bcast_fifo.head_valid)
    `HOLD(fifo_credit_equal, gated.u_bcast_fifo.bcast_credit, ungated.u_bcast_fifo.bcast_credit)
  end

  for (genvar k = 0; k < BCAST_DEPTH - 1; k++) begin : g_store
    always_comb begin
      `HOLD(store_equal, gated.u_bcast_fifo.g_store[k].entry, ungated.u_bcast_fifo.store[k])
    end
  end

  // hold the arithmetic's registers equal
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    always_comb begin
      `HOLD(excess_equal, gated.g_lane[j].u_lane.excess_q, ungated.g_lane[j].u_lane.excess_q)
      `HOLD(square_equal, gated.g_lane[j].u_lane.square, ungated.g_lane[j].u_lane.square)
    end
  end

  always_comb begin
    `HOLD(group_sum_equal, gated.u_adder_tree.group_sum, ungated.u_adder_tree.group_sum)
    `HOLD(tree_total_equal, gated.u_adder_tree.total, ungated.u_adder_tree.total)
    `HOLD(rate_lambda_equal, gated.u_rate_term.lambda_q, ungated.u_rate_term.lambda_q)
    `HOLD(rate_equal, gated.u_rate_term.rate_q, ungated.u_rate_term.rate_q)
    `HOLD(rate_low_equal, gated.u_rate_term.low_q, ungated.u_rate_term.low_q)
    `HOLD(rate_high_equal, gated.u_rate_term.high_q, ungated.u_rate_term.high_q)
    `HOLD(rate_product_00_equal, gated.u_rate_term.byte_product[0][0], ungated.u_rate_term.byte_product[0][0])
    `HOLD(rate_product_01_equal, gated.u_rate_term.byte_product[0][1], ungated.u_rate_term.byte_product[0][1])
    `HOLD(rate_product_10_equal, gated.u_rate_term.byte_product[1][0], ungated.u_rate_term.byte_product[1][0])
    `HOLD(rate_product_11_equal, gated.u_rate_term.byte_product[1][1], ungated.u_rate_term.byte_product[1][1])
    `HOLD(rate_product_20_equal, gated.u_rate_term.byte_product[2][0], ungated.u_rate_term.byte_product[2][0])
    `HOLD(rate_product_21_equal, gated.u_rate_term.byte_product[2][1], ungated.u_rate_term.byte_product[2][1])
    `HOLD(rate_term_equal, gated.u_rate_term.rate_term, ungated.u_rate_term.rate_term)
  end

  // compare every output
  always_comb begin
    scan_out_port: assert (gated_scan_out == ungated_scan_out);
    cand_ready_port: assert (gated_cand_ready == ungated_cand_ready);
    bcast_credit_port: assert (gated_bcast_credit == ungated_bcast_credit);
    cost_valid_port: assert (gated_cost_valid == ungated_cost_valid);
    cost_value_port: assert (gated_cost_value == ungated_cost_value);
    cost_mode_port: assert (gated_cost_mode == ungated_cost_mode);
    cost_empty_port: assert (gated_cost_empty == ungated_cost_empty);
  end

endmodule
