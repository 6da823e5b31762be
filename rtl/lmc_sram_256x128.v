// Single-port 256x128 SRAM with its March C- collar.
module lmc_sram_256x128 (
  input              clk,
  input              rst,
  input              scan_mode,
  input              ce,
  input              we,
  input      [7:0]   addr,
  input      [127:0] wdata,
  output     [127:0] rdata,
  input      [14:0]  bist_bus,     // {clear, expect, compare, data, addr[7:0], we, ce, enable}
  output reg         bist_fail
);

  // BIST BUS STAGE
  // The collar stays on the free clock. A gate enabled by one bus bit alone
  // would miss either the start of BIST or the cleared operation at its end.
  reg [14:0] bist_q;
  always @(posedge clk) begin
    if (rst)
      bist_q <= 15'd0;
    else
      bist_q <= bist_bus;
  end

  wire       bist_enable  = bist_q[0];
  wire       bist_ce      = bist_q[1];
  wire       bist_we      = bist_q[2];
  wire [7:0] bist_addr    = bist_q[10:3];
  wire       bist_data    = bist_q[11];
  wire       bist_compare = bist_q[12];
  wire       bist_expect  = bist_q[13];
  wire       bist_clear   = bist_q[14];

  // MACRO PORT STEERING
  wire             macro_ce   = bist_enable ? bist_ce : ce;
  wire             macro_we   = bist_enable ? bist_we : we;
  wire [7:0]       macro_addr = bist_enable ? bist_addr : addr;
  wire [127:0] macro_wd   = bist_enable ? {128{bist_data}} : wdata;

  // MACRO CLOCK
  // The macro is clocked only in cycles that access it. ICGx1 cannot drive
  // the macro's clock pin within the clock slew limit, so a buffer follows it.
  wire macro_gate_clk;
  wire macro_clk;

  lmc_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .rst         (rst),
    .test_enable (scan_mode),
    .gated_clk   (macro_gate_clk)
  );

  BUFx4_ASAP7_75t_L u_macro_clock_buffer (
    .A (macro_gate_clk),
    .Y (macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wd),
    .clk     (macro_clk),
    .ce_in   (macro_ce)
  );

  // READ COMPARE
  reg compare_q;
  reg expect_q;
  always @(posedge clk) begin
    if (rst) begin
      compare_q <= 1'b0;
      expect_q  <= 1'b0;
    end else begin
      compare_q <= bist_enable & bist_compare;
      expect_q  <= bist_expect;
    end
  end

  always @(posedge clk) begin
    if (rst || (bist_enable && bist_clear))
      bist_fail <= 1'b0;
    else if (compare_q && (rdata != {128{expect_q}}))
      bist_fail <= 1'b1;
  end

endmodule
