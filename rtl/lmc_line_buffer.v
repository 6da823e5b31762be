// Above-context line buffer: one 256x64 macro, eight 8-bit units a word.
module lmc_line_buffer (
  input         clk,
  input         rst,
  input         scan_mode,
  input         lb_ce,
  input         lb_we,
  input  [7:0]  lb_addr,
  input  [63:0] lb_wdata,
  output [63:0] lb_rdata,
  input  [14:0] bist_bus,
  output        bist_fail
);

  lmc_sram_256x64 u_sram (
    .clk       (clk),
    .rst       (rst),
    .scan_mode (scan_mode),
    .ce        (lb_ce),
    .we        (lb_we),
    .addr      (lb_addr),
    .wdata     (lb_wdata),
    .rdata     (lb_rdata),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail)
  );

endmodule
