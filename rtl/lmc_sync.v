// Two-flop synchronizer for a level signal.
module lmc_sync (
  input  clk,
  input  d,
  output q
);

  reg meta;   // first stage, kept out of the scan chains
  reg sync;

  always @(posedge clk) begin
    meta <= d;
    sync <= meta;
  end

  assign q = sync;

endmodule
