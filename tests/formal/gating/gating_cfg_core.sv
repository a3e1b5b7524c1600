// Clock gating miter of the core configuration copy
module gating_cfg_core
  import mde_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        cross_req,
  input  logic [QPS*LAMBDA_BITS-1:0]  cross_lambda,
  input  jnd_cfg_t                    cross_jnd,
  input  logic [5:0]                  lookup_qp
);

`include "gating_hold.svh"

  logic                    started = 1'b0;

  logic                    gated_cross_ack;
  logic                    gated_cfg_needed;
  logic                    gated_in_reset;
  logic [LAMBDA_BITS-1:0]  gated_lookup_lambda;
  jnd_cfg_t                gated_jnd_cfg;

  logic                    ungated_cross_ack;
  logic                    ungated_cfg_needed;
  logic                    ungated_in_reset;
  logic [LAMBDA_BITS-1:0]  ungated_lookup_lambda;
  jnd_cfg_t                ungated_jnd_cfg;

  // both releases on the same inputs, the gated one in function mode
  cfg_core gated (
    .*,
    .scan_en       (1'b0),
    .cross_ack     (gated_cross_ack),
    .cfg_needed    (gated_cfg_needed),
    .in_reset      (gated_in_reset),
    .lookup_lambda (gated_lookup_lambda),
    .jnd_cfg       (gated_jnd_cfg)
  );

  cfg_core_1v0 ungated (
    .*,
    .cross_ack     (ungated_cross_ack),
    .cfg_needed    (ungated_cfg_needed),
    .in_reset      (ungated_in_reset),
    .lookup_lambda (ungated_lookup_lambda),
    .jnd_cfg       (ungated_jnd_cfg)
  );

  // mark the first cycle
  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  // hold every register pair equal
  always_comb begin
    `HOLD(req_sync_equal, {gated.u_req_sync.stage1, gated.u_req_sync.stage2},
          {ungated.u_req_sync.stage1, ungated.u_req_sync.stage2})
    `HOLD(cross_ack_equal, gated.cross_ack, ungated.cross_ack)
    `HOLD(cfg_needed_equal, gated.cfg_needed, ungated.cfg_needed)
    `HOLD(in_reset_equal, gated.in_reset, ungated.in_reset)
    `HOLD(lambda_copy_equal, gated.lambda_copy, ungated.lambda_copy)
    `HOLD(jnd_cfg_equal, gated.jnd_cfg, ungated.jnd_cfg)
  end

  // compare every output
  always_comb begin
    cross_ack_port: assert (gated_cross_ack == ungated_cross_ack);
    cfg_needed_port: assert (gated_cfg_needed == ungated_cfg_needed);
    in_reset_port: assert (gated_in_reset == ungated_in_reset);
    lookup_lambda_port: assert (gated_lookup_lambda == ungated_lookup_lambda);
    jnd_cfg_port: assert (gated_jnd_cfg == ungated_jnd_cfg);
  end

endmodule
