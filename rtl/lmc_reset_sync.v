// Reset synchronizer with a registered synchronous reset output.
module lmc_reset_sync (
  input  clk,
  input  rst_in_n,
  input  scan_mode,
  output rst_out,
  output rst_guard
);

  // ASYNCHRONOUS CLEAR PAIR
  wire stage1_qn;
  wire stage2_qn;

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .QN     (stage1_qn),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .CLK    (clk)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .QN     (stage2_qn),
    .D      (~stage1_qn),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .CLK    (clk)
  );

  // Scan takes the reset from its port, since the pair is outside the chains.
  wire released = scan_mode ? rst_in_n : ~stage2_qn;

  // SYNCHRONOUS DISTRIBUTION
  // Two plain flops drive the reset tree, so that both of its edges are timed
  // against this clock.
  reg [1:0] hold;
  always @(posedge clk)
    hold <= {hold[0], ~released};

  assign rst_out = hold[1];

  // PORT GUARD
  // Rises with the asynchronous clear and falls at the edge at which rst_out
  // falls, so it also covers the two to three edges that rst_out takes to
  // arrive. Its rising edge is untimed, so it is kept to port handshakes.
  assign rst_guard = ~released | hold[0] | hold[1];

endmodule
