// Clock gating miter of the broadcast FIFO
module gating_tile_bcast_fifo
  import mde_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 reset_n,
  input  logic                 bcast_valid,
  input  logic                 bcast_first,
  input  logic [10*LANES-1:0]  bcast_samples,
  input  logic [8*LANES-1:0]   bcast_jnd,
  input  logic [23:0]          bcast_lambda,
  input  logic                 head_pop
);

`include "gating_hold.svh"

  logic                 started = 1'b0;

  logic                 gated_bcast_credit;
  logic                 gated_head_valid;
  logic [10*LANES-1:0]  gated_head_samples;
  logic [8*LANES-1:0]   gated_head_jnd;
  logic [23:0]          gated_lambda;

  logic                 ungated_bcast_credit;
  logic                 ungated_head_valid;
  logic [10*LANES-1:0]  ungated_head_samples;
  logic [8*LANES-1:0]   ungated_head_jnd;
  logic [23:0]          ungated_lambda;

  // both releases on the same inputs, the gated one in function mode
  tile_bcast_fifo gated (
    .*,
    .scan_en      (1'b0),
    .bcast_credit (gated_bcast_credit),
    .head_valid   (gated_head_valid),
    .head_samples (gated_head_samples),
    .head_jnd     (gated_head_jnd),
    .lambda       (gated_lambda)
  );

  tile_bcast_fifo_1v0 ungated (
    .*,
    .bcast_credit (ungated_bcast_credit),
    .head_valid   (ungated_head_valid),
    .head_samples (ungated_head_samples),
    .head_jnd     (ungated_head_jnd),
    .lambda       (ungated_lambda)
  );

  // mark the first cycle
  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  // hold every register pair equal
  always_comb begin
    `HOLD(in_valid_equal, gated.in_valid, ungated.in_valid)
    `HOLD(in_first_equal, gated.in_first, ungated.in_first)
    `HOLD(in_beat_equal, gated.in_beat, ungated.in_beat)
    `HOLD(in_lambda_equal, gated.in_lambda, ungated.in_lambda)
    `HOLD(lambda_equal, gated.lambda, ungated.lambda)
    `HOLD(head_beat_equal, gated.head_beat, ungated.head_beat)
    `HOLD(write_ptr_equal, gated.write_ptr, ungated.write_ptr)
    `HOLD(read_ptr_equal, gated.read_ptr, ungated.read_ptr)
    `HOLD(count_equal, gated.count, ungated.count)
    `HOLD(head_valid_equal, gated.head_valid, ungated.head_valid)
    `HOLD(bcast_credit_equal, gated.bcast_credit, ungated.bcast_credit)
  end

  // map each gated store entry to its place in the release 1.0 array
  for (genvar k = 0; k < BCAST_DEPTH - 1; k++) begin : g_store
    always_comb begin
      `HOLD(store_equal, gated.g_store[k].entry, ungated.store[k])
    end
  end

  // compare every output
  always_comb begin
    bcast_credit_port: assert (gated_bcast_credit == ungated_bcast_credit);
    head_valid_port: assert (gated_head_valid == ungated_head_valid);
    head_samples_port: assert (gated_head_samples == ungated_head_samples);
    head_jnd_port: assert (gated_head_jnd == ungated_head_jnd);
    lambda_port: assert (gated_lambda == ungated_lambda);
  end

endmodule
