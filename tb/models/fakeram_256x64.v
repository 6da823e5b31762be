// Behavioural model of the 256x64 single-port SRAM macro.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [63:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [63:0] mem [0:255];

  // STUCK-AT FAULT
  reg stuck;
  initial stuck = 1'b0;
  always @(posedge clk)
    stuck <= lmc_fault_pkg::scope_matches($sformatf("%m"));

  // READ AND WRITE
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
      if (stuck)
        rd_out[lmc_fault_pkg::stuck_bit] <= lmc_fault_pkg::stuck_value;
    end
  end

endmodule
