// Clock gating miter of the block decision selector
module gating_select
  import mde_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic [TILES-1:0]        cost_valid,
  input  logic [TILES-1:0][31:0]  cost_value,
  input  logic [TILES-1:0][5:0]   cost_mode,
  input  logic [TILES-1:0]        cost_empty,
  input  logic                    block_start,
  input  logic [15:0]             block_tag,
  input  logic [3:0]              block_number
);

`include "gating_hold.svh"

  logic         started = 1'b0;

  logic         gated_block_room;
  logic         gated_dec_valid;
  logic [15:0]  gated_dec_tag;
  logic [3:0]   gated_dec_block;
  logic [4:0]   gated_dec_slot;
  logic [5:0]   gated_dec_mode;
  logic [31:0]  gated_dec_cost;
  logic         gated_dec_empty;

  logic         ungated_block_room;
  logic         ungated_dec_valid;
  logic [15:0]  ungated_dec_tag;
  logic [3:0]   ungated_dec_block;
  logic [4:0]   ungated_dec_slot;
  logic [5:0]   ungated_dec_mode;
  logic [31:0]  ungated_dec_cost;
  logic         ungated_dec_empty;

  // both releases on the same inputs, the gated one in function mode
  select gated (
    .*,
    .scan_en    (1'b0),
    .block_room (gated_block_room),
    .dec_valid  (gated_dec_valid),
    .dec_tag    (gated_dec_tag),
    .dec_block  (gated_dec_block),
    .dec_slot   (gated_dec_slot),
    .dec_mode   (gated_dec_mode),
    .dec_cost   (gated_dec_cost),
    .dec_empty  (gated_dec_empty)
  );

  select_1v0 ungated (
    .*,
    .block_room (ungated_block_room),
    .dec_valid  (ungated_dec_valid),
    .dec_tag    (ungated_dec_tag),
    .dec_block  (ungated_dec_block),
    .dec_slot   (ungated_dec_slot),
    .dec_mode   (ungated_dec_mode),
    .dec_cost   (ungated_dec_cost),
    .dec_empty  (ungated_dec_empty)
  );

  // mark the first cycle
  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  // Release 1.0 holds these arrays unpacked, and the stream puts its entry 0 at the packed low end
  logic [TILES-1:0] ungated_run_empty;
  logic [TILES*32-1:0] ungated_run_cost;
  logic [TILES*6-1:0] ungated_run_mode;
  logic [TILES*2-1:0] ungated_run_round;
  logic [TILES*44-1:0] ungated_done;
  logic [4*16-1:0] ungated_queue_tag;
  logic [4*4-1:0] ungated_queue_block;
  assign ungated_run_empty = {<<{ungated.run_empty_q}};
  assign ungated_run_cost = {<<32{ungated.run_cost_q}};
  assign ungated_run_mode = {<<6{ungated.run_mode_q}};
  assign ungated_run_round = {<<2{ungated.run_round_q}};
  assign ungated_done = {<<44{ungated.done_q}};
  assign ungated_queue_tag = {<<16{ungated.queue_tag_q}};
  assign ungated_queue_block = {<<4{ungated.queue_block_q}};

  // hold the spine and the best of each tile equal
  always_comb begin
    `HOLD(spine_valid_equal, gated.spine_valid_q, ungated.spine_valid_q)
    `HOLD(spine_value_equal, gated.spine_value_q, ungated.spine_value_q)
    `HOLD(spine_mode_equal, gated.spine_mode_q, ungated.spine_mode_q)
    `HOLD(spine_empty_equal, gated.spine_empty_q, ungated.spine_empty_q)
    `HOLD(round_equal, gated.round_q, ungated.round_q)
    `HOLD(run_empty_equal, gated.run_empty_q, ungated_run_empty)
    `HOLD(run_cost_equal, gated.run_cost_q, ungated_run_cost)
    `HOLD(run_mode_equal, gated.run_mode_q, ungated_run_mode)
    `HOLD(run_round_equal, gated.run_round_q, ungated_run_round)
    `HOLD(done_valid_equal, gated.done_valid_q, ungated.done_valid_q)
    `HOLD(done_equal, gated.done_q, ungated_done)
  end

  // hold the tree, the queue and the decision equal
  always_comb begin
    `HOLD(half_valid_equal, gated.half_valid_q, ungated.half_valid_q)
    `HOLD(half_equal, gated.half_q, ungated.half_q)
    `HOLD(best_valid_equal, gated.best_valid_q, ungated.best_valid_q)
    `HOLD(best_equal, gated.best_q, ungated.best_q)
    `HOLD(queue_tag_equal, gated.queue_tag_q, ungated_queue_tag)
    `HOLD(queue_block_equal, gated.queue_block_q, ungated_queue_block)
    `HOLD(queue_write_equal, gated.queue_write_q, ungated.queue_write_q)
    `HOLD(queue_read_equal, gated.queue_read_q, ungated.queue_read_q)
    `HOLD(queue_count_equal, gated.queue_count_q, ungated.queue_count_q)
    `HOLD(block_room_equal, gated.block_room, ungated.block_room)
    `HOLD(dec_valid_equal, gated.dec_valid_q, ungated.dec_valid_q)
    `HOLD(dec_tag_equal, gated.dec_tag_q, ungated.dec_tag_q)
    `HOLD(dec_block_equal, gated.dec_block_q, ungated.dec_block_q)
    `HOLD(dec_slot_equal, gated.dec_slot_q, ungated.dec_slot_q)
    `HOLD(dec_mode_equal, gated.dec_mode_q, ungated.dec_mode_q)
    `HOLD(dec_cost_equal, gated.dec_cost_q, ungated.dec_cost_q)
    `HOLD(dec_empty_equal, gated.dec_empty_q, ungated.dec_empty_q)
  end

  // compare every output
  always_comb begin
    block_room_port: assert (gated_block_room == ungated_block_room);
    dec_valid_port: assert (gated_dec_valid == ungated_dec_valid);
    dec_tag_port: assert (gated_dec_tag == ungated_dec_tag);
    dec_block_port: assert (gated_dec_block == ungated_dec_block);
    dec_slot_port: assert (gated_dec_slot == ungated_dec_slot);
    dec_mode_port: assert (gated_dec_mode == ungated_dec_mode);
    dec_cost_port: assert (gated_dec_cost == ungated_dec_cost);
    dec_empty_port: assert (gated_dec_empty == ungated_dec_empty);
  end

endmodule
