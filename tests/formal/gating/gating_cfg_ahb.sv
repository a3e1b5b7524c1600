// Clock gating miter of the AHB configuration slave
module gating_cfg_ahb
  import mde_pkg::*;
(
  input  logic         ahb_clk,
  input  logic         ahb_rst_n,
  input  logic         scan_mode,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  input  logic         cross_ack,
  input  logic         core_cfg_needed,
  input  logic         core_in_reset
);

`include "gating_hold.svh"

  localparam logic [9:0] ID_ADDR = 10'h052;

  logic                        started = 1'b0;

  logic                        gated_hreadyout;
  logic                        gated_hresp;
  logic [31:0]                 gated_hrdata;
  logic                        gated_cross_req;
  logic [QPS*LAMBDA_BITS-1:0]  gated_cross_lambda;
  jnd_cfg_t                    gated_cross_jnd;

  logic                        ungated_hreadyout;
  logic                        ungated_hresp;
  logic [31:0]                 ungated_hrdata;
  logic                        ungated_cross_req;
  logic [QPS*LAMBDA_BITS-1:0]  ungated_cross_lambda;
  jnd_cfg_t                    ungated_cross_jnd;

  // both releases on the same inputs, the gated one in function mode
  cfg_ahb gated (
    .*,
    .scan_en       (1'b0),
    .ahb_hreadyout (gated_hreadyout),
    .ahb_hresp     (gated_hresp),
    .ahb_hrdata    (gated_hrdata),
    .cross_req     (gated_cross_req),
    .cross_lambda  (gated_cross_lambda),
    .cross_jnd     (gated_cross_jnd)
  );

  cfg_ahb_1v0 ungated (
    .*,
    .ahb_hreadyout (ungated_hreadyout),
    .ahb_hresp     (ungated_hresp),
    .ahb_hrdata    (ungated_hrdata),
    .cross_req     (ungated_cross_req),
    .cross_lambda  (ungated_cross_lambda),
    .cross_jnd     (ungated_cross_jnd)
  );

  // mark the first cycle
  always_ff @(posedge ahb_clk) begin
    started <= 1'b1;
  end

  // Keep the bus off ID, which release 1.0 does not have and which holds no register.
  // The data phase address is held off it too, because the induction may start anywhere.
  always_comb begin
    assume (ahb_haddr[11:2] != ID_ADDR);
    if (!started) begin
      assume (gated.data_addr != ID_ADDR);
    end
    id_unaddressed: assert (gated.data_addr != ID_ADDR);
  end

`ifdef ERROR_RESPONSE
  // Keep the bus on the mapped words, below 0x048 and at COMMIT and STATUS.
  // Release 1.3 answers the other words with ERROR, which release 1.0 lacks,
  // so its state must stay idle while it answers as release 1.0 does.
  always_comb begin
    assume (ahb_haddr[11:2] < 10'h048 || ahb_haddr[11:2] == 10'h050 || ahb_haddr[11:2] == 10'h051);
    if (!started) begin
      assume (gated.error_state == 2'b00);
    end
    error_idle: assert (gated.error_state == 2'b00);
  end

`endif
  // hold the synchronizers equal
  always_comb begin
    `HOLD(rst_sync_equal, {gated.u_rst_sync.stage1, gated.u_rst_sync.stage2},
          {ungated.u_rst_sync.stage1, ungated.u_rst_sync.stage2})
    `HOLD(ack_sync_equal, {gated.u_ack_sync.stage1, gated.u_ack_sync.stage2},
          {ungated.u_ack_sync.stage1, ungated.u_ack_sync.stage2})
    `HOLD(cfg_needed_sync_equal, {gated.u_cfg_needed_sync.stage1, gated.u_cfg_needed_sync.stage2},
          {ungated.u_cfg_needed_sync.stage1, ungated.u_cfg_needed_sync.stage2})
    `HOLD(in_reset_sync_equal, {gated.u_in_reset_sync.stage1, gated.u_in_reset_sync.stage2},
          {ungated.u_in_reset_sync.stage1, ungated.u_in_reset_sync.stage2})
  end

  // hold the bus, software and crossing registers equal
  always_comb begin
    `HOLD(data_phase_equal, gated.data_phase, ungated.data_phase)
    `HOLD(data_write_equal, gated.data_write, ungated.data_write)
    `HOLD(data_word_equal, gated.data_word, ungated.data_word)
    `HOLD(data_addr_equal, gated.data_addr, ungated.data_addr)
    `HOLD(hreadyout_equal, gated.ahb_hreadyout, ungated.ahb_hreadyout)
    `HOLD(hrdata_equal, gated.ahb_hrdata, ungated.ahb_hrdata)
    `HOLD(lambda_regs_equal, gated.lambda_regs, ungated.lambda_regs)
    `HOLD(jnd_regs_equal, gated.jnd_regs, ungated.jnd_regs)
    `HOLD(commit_pending_equal, gated.commit_pending, ungated.commit_pending)
    `HOLD(committed_equal, gated.committed, ungated.committed)
    `HOLD(cross_req_equal, gated.cross_req, ungated.cross_req)
    `HOLD(cross_lambda_equal, gated.cross_lambda, ungated.cross_lambda)
    `HOLD(cross_jnd_equal, gated.cross_jnd, ungated.cross_jnd)
  end

  // keep to mapped words, which both releases answer alike
  // Release 1.0 answered an unmapped word OKAY, and releases 1.3 and 2.0 answer
  // it with ERROR, so the bus holds to the mapped words here and the bench
  // covers the rest.
  always_comb begin
    mapped_only: assume (!gated.error_taken);
    if (!started) begin
      response_idle: assume (gated.error_state == 2'b00);
    end
    response_stays_idle: assert (gated.error_state == 2'b00);
  end

  // compare every output
  always_comb begin
    hreadyout_port: assert (gated_hreadyout == ungated_hreadyout);
    hresp_port: assert (gated_hresp == ungated_hresp);
    hrdata_port: assert (gated_hrdata == ungated_hrdata);
    cross_req_port: assert (gated_cross_req == ungated_cross_req);
    cross_lambda_port: assert (gated_cross_lambda == ungated_cross_lambda);
    cross_jnd_port: assert (gated_cross_jnd == ungated_cross_jnd);
  end

endmodule
