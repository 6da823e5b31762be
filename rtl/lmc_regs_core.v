// Core-side registers: error flags, superblock and block counters, latency monitor.
module lmc_regs_core (
  input             clk,
  input             rst,
  input             axi_rst,
  input             scan_mode,
  input             ctrl_drain,
  output reg        drain,
  input             errors_clear_toggle,
  input      [2:0]  errors_clear_mask,
  input             lat_clear_toggle,
  input             err_header,
  input             err_link,
  input             err_credit,
  input             sb_done,
  input      [15:0] sb_count,
  input             lat_valid,
  input      [3:0]  lat_cycles,
  input             blk_done,
  input             link_up,
  input             bist_pending,
  input             bist_running,
  input             core_idle,
  output reg [2:0]  errors,
  output reg [31:0] sb_status,     // {finished superblocks, entries of the last}
  output reg [3:0]  lat_max,
  output reg [31:0] blocks,
  output reg [3:0]  status         // {core idle, BIST running, BIST pending, link up}
);

  // REGISTER-DOMAIN EVENTS
  // The toggles change only on s_axi_aclk edges and are seen here one cycle
  // later. The seen copies load even in reset, and a change is ignored while
  // the register domain is in reset, so that neither reset makes an event.
  reg errors_clear_seen;
  reg lat_clear_seen;

  always @(posedge clk) begin
    errors_clear_seen <= errors_clear_toggle;
    lat_clear_seen    <= lat_clear_toggle;
  end

  wire errors_clear = (errors_clear_toggle ^ errors_clear_seen) & ~axi_rst;
  wire lat_clear    = (lat_clear_toggle ^ lat_clear_seen) & ~axi_rst;

  // CONFIGURATION
  always @(posedge clk) begin
    if (rst)
      drain <= 1'b0;
    else
      drain <= ctrl_drain;
  end

  // ERRORS
  // A clear takes effect one cycle after the write, so flags set in the cycle
  // of the write are kept as well.
  wire [2:0] errors_set = {err_credit, err_link, err_header};
  reg  [2:0] errors_set_last;

  always @(posedge clk) begin
    if (rst) begin
      errors          <= 3'd0;
      errors_set_last <= 3'd0;
    end else begin
      errors_set_last <= errors_set;
      if (errors_clear)
        errors <= (errors & ~errors_clear_mask) | errors_set | errors_set_last;
      else
        errors <= errors | errors_set;
    end
  end

  // SUPERBLOCK AND BLOCK COUNTERS
  wire sb_status_clk;
  wire blocks_clk;

  lmc_clock_gate u_sb_status_gate (
    .clk         (clk),
    .enable      (sb_done),
    .rst         (rst),
    .test_enable (scan_mode),
    .gated_clk   (sb_status_clk)
  );

  lmc_clock_gate u_blocks_gate (
    .clk         (clk),
    .enable      (blk_done),
    .rst         (rst),
    .test_enable (scan_mode),
    .gated_clk   (blocks_clk)
  );

  // The counters keep their own events, because scan mode holds both gates
  // open and they would otherwise count clock cycles.
  always @(posedge sb_status_clk) begin
    if (rst)
      sb_status <= 32'd0;
    else if (sb_done)
      sb_status <= {sb_status[31:16] + 16'd1, sb_count};
  end

  always @(posedge blocks_clk) begin
    if (rst)
      blocks <= 32'd0;
    else if (blk_done)
      blocks <= blocks + 32'd1;
  end

  // LATENCY MONITOR
  // A read clears the maximum one cycle late, so it restarts from the latency
  // recorded in the cycle of the read.
  wire [3:0] lat_now = lat_valid ? lat_cycles : 4'd0;
  reg  [3:0] lat_last;
  wire [3:0] lat_base = lat_clear ? lat_last : lat_max;

  always @(posedge clk) begin
    if (rst) begin
      lat_max  <= 4'd0;
      lat_last <= 4'd0;
    end else begin
      lat_last <= lat_now;
      lat_max  <= (lat_now > lat_base) ? lat_now : lat_base;
    end
  end

  // STATUS
  always @(posedge clk) begin
    if (rst)
      status <= 4'd0;
    else
      status <= {core_idle, bist_running, bist_pending, link_up};
  end

endmodule
