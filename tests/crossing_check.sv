// Configuration crossing check

// The constraints time the crossing set into the core's copy with one core
// period of max delay and no hold check. That holds only while the set stays
// put from two core edges before a load to the edge after it.
module crossing_check
  import mde_pkg::*;
(
  input  logic                        core_clk,
  input  logic [QPS*LAMBDA_BITS-1:0]  cross_lambda,
  input  jnd_cfg_t                    cross_jnd,
  input  logic                        load
);

  logic [QPS*LAMBDA_BITS-1:0] lambda_seen [2];
  jnd_cfg_t                   jnd_seen [2];
  bit                         loaded = 0;
  int                         loads = 0;
  int                         failures = 0;

  // Compare the set with the last two core edges
  always @(posedge core_clk) begin
    automatic bit same_as_last = cross_lambda === lambda_seen[0] && cross_jnd === jnd_seen[0];
    automatic bit same_as_two_ago = cross_lambda === lambda_seen[1] && cross_jnd === jnd_seen[1];

    if (load === 1'b1) begin
      loads++;
      if (!same_as_last || !same_as_two_ago) begin
        failures++;
        $error("crossing: set changed within the two core edges before load %0d of the core's copy", loads);
      end
    end
    if (loaded && !same_as_last) begin
      failures++;
      $error("crossing: set changed at the core edge after load %0d of the core's copy", loads);
    end

    loaded = load === 1'b1;
    lambda_seen[1] = lambda_seen[0];
    jnd_seen[1] = jnd_seen[0];
    lambda_seen[0] = cross_lambda;
    jnd_seen[0] = cross_jnd;
  end

  // Report the loads seen
  final begin
    if (failures == 0 && loads > 0)
      $display("crossing PASS: set steady from two core edges before to one edge after each of %0d loads", loads);
    else
      $display("crossing FAIL: %0d failures over %0d loads", failures, loads);
  end

endmodule

bind cfg_core crossing_check u_crossing_check (
  .core_clk     (core_clk),
  .cross_lambda (cross_lambda),
  .cross_jnd    (cross_jnd),
  .load         (load)
);
