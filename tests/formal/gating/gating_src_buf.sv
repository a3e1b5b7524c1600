// Clock gating miter of the source double buffer
module gating_src_buf (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [39:0]  in_samples,
  input  logic [31:0]  in_jnd,
  input  logic [15:0]  in_tag,
  input  logic [23:0]  in_lambda,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  input  logic         rd_last
);

`include "gating_hold.svh"

  logic          started = 1'b0;

  logic          gated_in_hold;
  logic          gated_rd_busy;
  logic [15:0]   gated_rd_tag;
  logic [23:0]   gated_rd_lambda;
  logic [159:0]  gated_rd_samples;
  logic [127:0]  gated_rd_jnd;

  logic          ungated_in_hold;
  logic          ungated_rd_busy;
  logic [15:0]   ungated_rd_tag;
  logic [23:0]   ungated_rd_lambda;
  logic [159:0]  ungated_rd_samples;
  logic [127:0]  ungated_rd_jnd;

  // both releases on the same inputs, the gated one in function mode
  src_buf gated (
    .*,
    .scan_en    (1'b0),
    .in_hold    (gated_in_hold),
    .rd_busy    (gated_rd_busy),
    .rd_tag     (gated_rd_tag),
    .rd_lambda  (gated_rd_lambda),
    .rd_samples (gated_rd_samples),
    .rd_jnd     (gated_rd_jnd)
  );

  src_buf_1v0 ungated (
    .*,
    .in_hold    (ungated_in_hold),
    .rd_busy    (ungated_rd_busy),
    .rd_tag     (ungated_rd_tag),
    .rd_lambda  (ungated_rd_lambda),
    .rd_samples (ungated_rd_samples),
    .rd_jnd     (ungated_rd_jnd)
  );

  // mark the first cycle
  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  // give both copies of each SRAM the same read data
  // An SRAM's read data follows from the history of its ports, which the
  // bank_ports assertion below holds equal. Both copies start with the same
  // Release 1.0 holds these arrays unpacked, and the stream puts its entry 0 at the packed low end
  logic [3*40-1:0] ungated_gather_samples;
  logic [3*32-1:0] ungated_gather_jnd;
  assign ungated_gather_samples = {<<40{ungated.gather_samples_q}};
  assign ungated_gather_jnd = {<<32{ungated.gather_jnd_q}};

  // contents, as every register does.
  always_comb begin
    sram_read_same: assume (gated.bank_samples == ungated.bank_samples
                            && gated.bank_jnd == ungated.bank_jnd);
  end

  // hold every register pair equal
  always_comb begin
    `HOLD(pos_equal, gated.pos_q, ungated.pos_q)
    `HOLD(gather_samples_equal, gated.gather_samples_q, ungated_gather_samples)
    `HOLD(gather_jnd_equal, gated.gather_jnd_q, ungated_gather_jnd)
    `HOLD(fill_tag_equal, gated.fill_tag_q, ungated.fill_tag_q)
    `HOLD(fill_lambda_equal, gated.fill_lambda_q, ungated.fill_lambda_q)
    `HOLD(fill_sel_equal, gated.fill_sel_q, ungated.fill_sel_q)
    `HOLD(fill_full_equal, gated.fill_full_q, ungated.fill_full_q)
    `HOLD(read_busy_equal, gated.read_busy_q, ungated.read_busy_q)
    `HOLD(read_tag_equal, gated.read_tag_q, ungated.read_tag_q)
    `HOLD(read_lambda_equal, gated.read_lambda_q, ungated.read_lambda_q)
    `HOLD(rd_bank_equal, gated.rd_bank_q, ungated.rd_bank_q)
  end

  // compare every output and the SRAM ports
  always_comb begin
    in_hold_port: assert (gated_in_hold == ungated_in_hold);
    rd_busy_port: assert (gated_rd_busy == ungated_rd_busy);
    rd_tag_port: assert (gated_rd_tag == ungated_rd_tag);
    rd_lambda_port: assert (gated_rd_lambda == ungated_rd_lambda);
    rd_samples_port: assert (gated_rd_samples == ungated_rd_samples);
    rd_jnd_port: assert (gated_rd_jnd == ungated_rd_jnd);
    bank_ports: assert (gated.bank_ce == ungated.bank_ce
                        && gated.bank_we == ungated.bank_we
                        && gated.bank_addr == ungated.bank_addr
                        && gated.wr_samples == ungated.wr_samples
                        && gated.wr_jnd == ungated.wr_jnd);
  end

endmodule
