// Clock gating miter of the JND threshold builder
module gating_jnd_build
  import mde_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         src_valid,
  input  logic [39:0]  src_samples,
  input  logic         src_first,
  input  logic [5:0]   src_qp,
  input  logic [15:0]  src_tag,
  input  logic         cfg_needed,
  input  jnd_cfg_t     jnd_cfg,
  input  logic [23:0]  lookup_lambda,
  input  logic         out_hold
);

`include "gating_hold.svh"

  logic         started = 1'b0;

  logic         gated_src_ready;
  logic [5:0]   gated_lookup_qp;
  logic         gated_out_valid;
  logic [39:0]  gated_out_samples;
  logic [31:0]  gated_out_jnd;
  logic [15:0]  gated_ctu_tag;
  logic [23:0]  gated_ctu_lambda;

  logic         ungated_src_ready;
  logic [5:0]   ungated_lookup_qp;
  logic         ungated_out_valid;
  logic [39:0]  ungated_out_samples;
  logic [31:0]  ungated_out_jnd;
  logic [15:0]  ungated_ctu_tag;
  logic [23:0]  ungated_ctu_lambda;

  // both releases on the same inputs, the gated one in function mode
  jnd_build gated (
    .*,
    .scan_en     (1'b0),
    .src_ready   (gated_src_ready),
    .lookup_qp   (gated_lookup_qp),
    .out_valid   (gated_out_valid),
    .out_samples (gated_out_samples),
    .out_jnd     (gated_out_jnd),
    .ctu_tag     (gated_ctu_tag),
    .ctu_lambda  (gated_ctu_lambda)
  );

  jnd_build_1v0 ungated (
    .*,
    .src_ready   (ungated_src_ready),
    .lookup_qp   (ungated_lookup_qp),
    .out_valid   (ungated_out_valid),
    .out_samples (ungated_out_samples),
    .out_jnd     (ungated_out_jnd),
    .ctu_tag     (ungated_ctu_tag),
    .ctu_lambda  (ungated_ctu_lambda)
  );

  // mark the first cycle
  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  // Release 1.0 holds these arrays unpacked, and the stream puts its entry 0 at the packed low end
  logic [3*16*40-1:0] ungated_line;
  assign ungated_line = {<<40{ungated.line_q}};

  // hold the input side and the read position equal
  always_comb begin
    `HOLD(src_ready_equal, gated.src_ready_q, ungated.src_ready_q)
    `HOLD(synced_equal, gated.synced_q, ungated.synced_q)
    `HOLD(in_group_equal, gated.in_group_q, ungated.in_group_q)
    `HOLD(in_slot_equal, gated.in_slot_q, ungated.in_slot_q)
    `HOLD(line_equal, gated.line_q, ungated_line)
    `HOLD(next_tag_equal, gated.next_tag_q, ungated.next_tag_q)
    `HOLD(next_qp_equal, gated.next_qp_q, ungated.next_qp_q)
    `HOLD(lead_equal, gated.lead_q, ungated.lead_q)
    `HOLD(rd_row_equal, gated.rd_row_q, ungated.rd_row_q)
    `HOLD(rd_group_equal, gated.rd_group_q, ungated.rd_group_q)
    `HOLD(rd_slot_equal, gated.rd_slot_q, ungated.rd_slot_q)
    `HOLD(cfg_equal, gated.cfg_q, ungated.cfg_q)
    `HOLD(tag_equal, gated.tag_q, ungated.tag_q)
    `HOLD(lambda_equal, gated.lambda_q, ungated.lambda_q)
  end

  // hold the window and the sums equal
  always_comb begin
    `HOLD(w_valid_equal, gated.w_valid_q, ungated.w_valid_q)
    `HOLD(w_first_equal, gated.w_first_q, ungated.w_first_q)
    `HOLD(w_pixel_equal, gated.w_pixel_q, ungated.w_pixel_q)
    `HOLD(a_valid_equal, gated.a_valid_q, ungated.a_valid_q)
    `HOLD(a_first_equal, gated.a_first_q, ungated.a_first_q)
    `HOLD(a_sum_equal, gated.a_sum_q, ungated.a_sum_q)
    `HOLD(a_diff_equal, gated.a_diff_q, ungated.a_diff_q)
    `HOLD(a_samples_equal, gated.a_samples_q, ungated.a_samples_q)
  end

  // hold the background, gradient and adaptation stages equal
  always_comb begin
    `HOLD(b_valid_equal, gated.b_valid_q, ungated.b_valid_q)
    `HOLD(b_first_equal, gated.b_first_q, ungated.b_first_q)
    `HOLD(b_bg_equal, gated.b_bg_q, ungated.b_bg_q)
    `HOLD(b_gx_equal, gated.b_gx_q, ungated.b_gx_q)
    `HOLD(b_gy_equal, gated.b_gy_q, ungated.b_gy_q)
    `HOLD(b_samples_equal, gated.b_samples_q, ungated.b_samples_q)
    `HOLD(b_knee_equal, gated.b_knee_q, ungated.b_knee_q)
    `HOLD(b_dark_equal, gated.b_dark_q, ungated.b_dark_q)
    `HOLD(b_dark_slope_equal, gated.b_dark_slope_q, ungated.b_dark_slope_q)
    `HOLD(b_bright_equal, gated.b_bright_q, ungated.b_bright_q)
    `HOLD(b_bright_slope_equal, gated.b_bright_slope_q, ungated.b_bright_slope_q)
    `HOLD(c_valid_equal, gated.c_valid_q, ungated.c_valid_q)
    `HOLD(c_first_equal, gated.c_first_q, ungated.c_first_q)
    `HOLD(c_grad_equal, gated.c_grad_q, ungated.c_grad_q)
    `HOLD(c_distance_equal, gated.c_distance_q, ungated.c_distance_q)
    `HOLD(c_slope_equal, gated.c_slope_q, ungated.c_slope_q)
    `HOLD(c_base_equal, gated.c_base_q, ungated.c_base_q)
    `HOLD(c_samples_equal, gated.c_samples_q, ungated.c_samples_q)
    `HOLD(c_cm_slope_equal, gated.c_cm_slope_q, ungated.c_cm_slope_q)
    `HOLD(c_edge_threshold_equal, gated.c_edge_threshold_q, ungated.c_edge_threshold_q)
  end

  // hold the product, masking and output stages equal
  always_comb begin
    `HOLD(d_valid_equal, gated.d_valid_q, ungated.d_valid_q)
    `HOLD(d_first_equal, gated.d_first_q, ungated.d_first_q)
    `HOLD(d_la_low_equal, gated.d_la_low_q, ungated.d_la_low_q)
    `HOLD(d_la_high_equal, gated.d_la_high_q, ungated.d_la_high_q)
    `HOLD(d_base_equal, gated.d_base_q, ungated.d_base_q)
    `HOLD(d_cm_low_equal, gated.d_cm_low_q, ungated.d_cm_low_q)
    `HOLD(d_cm_high_equal, gated.d_cm_high_q, ungated.d_cm_high_q)
    `HOLD(d_edge_equal, gated.d_edge_q, ungated.d_edge_q)
    `HOLD(d_samples_equal, gated.d_samples_q, ungated.d_samples_q)
    `HOLD(e_valid_equal, gated.e_valid_q, ungated.e_valid_q)
    `HOLD(e_la_equal, gated.e_la_q, ungated.e_la_q)
    `HOLD(e_cm_equal, gated.e_cm_q, ungated.e_cm_q)
    `HOLD(e_edge_equal, gated.e_edge_q, ungated.e_edge_q)
    `HOLD(e_samples_equal, gated.e_samples_q, ungated.e_samples_q)
    `HOLD(e_edge_weight_equal, gated.e_edge_weight_q, ungated.e_edge_weight_q)
    `HOLD(f_valid_equal, gated.f_valid_q, ungated.f_valid_q)
    `HOLD(f_la_equal, gated.f_la_q, ungated.f_la_q)
    `HOLD(f_cm_equal, gated.f_cm_q, ungated.f_cm_q)
    `HOLD(f_cm_weighted_equal, gated.f_cm_weighted_q, ungated.f_cm_weighted_q)
    `HOLD(f_edge_equal, gated.f_edge_q, ungated.f_edge_q)
    `HOLD(f_samples_equal, gated.f_samples_q, ungated.f_samples_q)
    `HOLD(out_valid_equal, gated.out_valid_q, ungated.out_valid_q)
    `HOLD(out_samples_equal, gated.out_samples_q, ungated.out_samples_q)
    `HOLD(out_jnd_equal, gated.out_jnd_q, ungated.out_jnd_q)
  end

  // compare every output
  always_comb begin
    src_ready_port: assert (gated_src_ready == ungated_src_ready);
    lookup_qp_port: assert (gated_lookup_qp == ungated_lookup_qp);
    out_valid_port: assert (gated_out_valid == ungated_out_valid);
    out_samples_port: assert (gated_out_samples == ungated_out_samples);
    out_jnd_port: assert (gated_out_jnd == ungated_out_jnd);
    ctu_tag_port: assert (gated_ctu_tag == ungated_ctu_tag);
    ctu_lambda_port: assert (gated_ctu_lambda == ungated_ctu_lambda);
  end

endmodule
