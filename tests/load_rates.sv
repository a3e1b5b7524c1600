// Register load rates

// Count the cycles in which a register group loads
module load_rate (
  input logic clk,
  input logic enable
);

  longint cycles = 0;
  longint loads = 0;

  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1) loads++;
  end

  final $display("load_rate %m %0d of %0d cycles", loads, cycles);

endmodule

// Every clock gate, with its test enable
bind clock_gate load_rate u_rate (.clk(clk), .enable(enable || test_enable));

// Groups of 16 or more flops that stay on their multiplexers
bind tile_bcast_fifo load_rate u_head_rate (.clk(core_clk), .enable(from_store || bypass));
bind tile_bcast_fifo load_rate u_lambda_rate (.clk(core_clk), .enable(in_valid && in_first));
bind tile_cand_skid load_rate u_beat_rate (.clk(core_clk), .enable(cand_ready));
bind tile_rate_term load_rate u_operand_rate (.clk(core_clk), .enable(load));
bind mde_tile load_rate u_total_rate (.clk(core_clk), .enable(sum_valid));
bind bcast load_rate u_lambda_rate (.clk(core_clk), .enable(send));
bind bcast load_rate u_stage_rate (.clk(core_clk), .enable(s_valid_q));
bind bcast load_rate u_pair_rate (.clk(core_clk), .enable(m_valid_q));
bind jnd_build load_rate u_window_rate (.clk(core_clk), .enable(read));
bind jnd_build load_rate u_pipe_rate (.clk(core_clk), .enable(advance));
