// Clock gating miter of the candidate skid
module gating_tile_cand_skid
  import mde_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 reset_n,
  input  logic                 reset_early_n,
  input  logic                 cand_valid,
  input  logic                 cand_first,
  input  logic [10*LANES-1:0]  cand_samples,
  input  logic [15:0]          cand_rate,
  input  logic [5:0]           cand_mode,
  input  logic                 cand_empty,
  input  logic                 head_pop
);

`include "gating_hold.svh"

  logic                 started = 1'b0;

  logic                 gated_cand_ready;
  logic                 gated_head_valid;
  logic                 gated_head_first;
  logic [10*LANES-1:0]  gated_head_samples;
  logic [15:0]          gated_head_rate;
  logic [5:0]           gated_head_mode;
  logic                 gated_head_empty;

  logic                 ungated_cand_ready;
  logic                 ungated_head_valid;
  logic                 ungated_head_first;
  logic [10*LANES-1:0]  ungated_head_samples;
  logic [15:0]          ungated_head_rate;
  logic [5:0]           ungated_head_mode;
  logic                 ungated_head_empty;

  // both releases on the same inputs, the gated one in function mode
  tile_cand_skid gated (
    .*,
    .scan_en      (1'b0),
    .cand_ready   (gated_cand_ready),
    .head_valid   (gated_head_valid),
    .head_first   (gated_head_first),
    .head_samples (gated_head_samples),
    .head_rate    (gated_head_rate),
    .head_mode    (gated_head_mode),
    .head_empty   (gated_head_empty)
  );

  tile_cand_skid_1v0 ungated (
    .*,
    .cand_ready   (ungated_cand_ready),
    .head_valid   (ungated_head_valid),
    .head_first   (ungated_head_first),
    .head_samples (ungated_head_samples),
    .head_rate    (ungated_head_rate),
    .head_mode    (ungated_head_mode),
    .head_empty   (ungated_head_empty)
  );

  // mark the first cycle
  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  // hold every register pair equal
  always_comb begin
    `HOLD(in_beat_equal, gated.in_beat, ungated.in_beat)
    `HOLD(skid_beat_equal, gated.skid_beat, ungated.skid_beat)
    `HOLD(in_valid_equal, gated.in_valid, ungated.in_valid)
    `HOLD(skid_valid_equal, gated.skid_valid, ungated.skid_valid)
    `HOLD(synced_equal, gated.synced, ungated.synced)
    `HOLD(cand_ready_equal, gated.cand_ready, ungated.cand_ready)
  end

  // compare every output
  always_comb begin
    cand_ready_port: assert (gated_cand_ready == ungated_cand_ready);
    head_valid_port: assert (gated_head_valid == ungated_head_valid);
    head_first_port: assert (gated_head_first == ungated_head_first);
    head_samples_port: assert (gated_head_samples == ungated_head_samples);
    head_rate_port: assert (gated_head_rate == ungated_head_rate);
    head_mode_port: assert (gated_head_mode == ungated_head_mode);
    head_empty_port: assert (gated_head_empty == ungated_head_empty);
  end

endmodule
