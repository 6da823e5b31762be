// Clock gate with the domain reset forced into the enable.
module lmc_clock_gate (
  input  clk,
  input  enable,
  input  rst,
  input  test_enable,
  output gated_clk
);

  // A gated register must see its synchronous reset, so reset opens the gate.
  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (enable | rst),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
