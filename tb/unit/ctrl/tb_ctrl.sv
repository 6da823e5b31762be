// Testbench for the register slave, the TAP and the BIST sequencer.
`timescale 1ps / 1ps

module tb_ctrl;

  import lmc_fault_pkg::*;

  // CLOCKS
  // clk and s_axi_aclk toggle from their own processes so that their rising
  // edges fall in the same time step, as at the pins.
  reg clk;
  reg s_axi_aclk;

  initial begin
    clk = 1'b0;
    forever #500 clk = ~clk;
  end

  initial begin
    s_axi_aclk = 1'b0;
    #500;
    forever begin
      s_axi_aclk = 1'b1;
      #1000;
      s_axi_aclk = 1'b0;
      #1000;
    end
  end

  integer cycle;
  initial cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  integer failures = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      failures = failures + 1;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // RESETS
  reg rst_n = 1'b0;
  reg s_axi_aresetn = 1'b0;
  reg tap_trst_n = 1'b1;
  wire scan_mode;
  wire rst;
  wire axi_rst;

  lmc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out   (rst)
  );

  lmc_reset_sync u_axi_reset (
    .clk       (s_axi_aclk),
    .rst_in_n  (s_axi_aresetn),
    .scan_mode (scan_mode),
    .rst_out   (axi_rst)
  );

  // CORE STAND-INS
  reg        err_header = 1'b0;
  reg        err_link = 1'b0;
  reg        err_credit = 1'b0;
  reg        sb_done = 1'b0;
  reg [15:0] sb_count = 16'd0;
  reg        lat_valid = 1'b0;
  reg [3:0]  lat_cycles = 4'd0;
  reg        blk_done = 1'b0;
  reg        link_up = 1'b0;
  reg        units_empty = 1'b1;
  wire       drain;

  // AXI4-LITE
  reg         s_axi_awvalid = 1'b0;
  wire        s_axi_awready;
  reg  [11:0] s_axi_awaddr = 12'd0;
  reg         s_axi_wvalid = 1'b0;
  wire        s_axi_wready;
  reg  [31:0] s_axi_wdata = 32'd0;
  reg  [3:0]  s_axi_wstrb = 4'd0;
  wire        s_axi_bvalid;
  reg         s_axi_bready = 1'b0;
  wire [1:0]  s_axi_bresp;
  reg         s_axi_arvalid = 1'b0;
  wire        s_axi_arready;
  reg  [11:0] s_axi_araddr = 12'd0;
  wire        s_axi_rvalid;
  reg         s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;

  // TAP
  reg  tap_tck = 1'b0;
  reg  tap_tms = 1'b1;
  reg  tap_tdi = 1'b0;
  wire tap_tdo;

  // DESIGN UNDER TEST
  wire        bist_request;
  wire        bist_pending;
  wire        bist_running;
  wire        bist_done;
  wire [8:0]  bist_flags;
  wire [14:0] bist_bus;
  wire [8:0]  bist_fail;
  wire        link_enable;
  wire        coder_link_up;

  lmc_regs u_regs (
    .s_axi_aclk    (s_axi_aclk),
    .axi_rst       (axi_rst),
    .clk           (clk),
    .rst           (rst),
    .scan_mode     (scan_mode),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .drain         (drain),
    .err_header    (err_header),
    .err_link      (err_link),
    .err_credit    (err_credit),
    .sb_done       (sb_done),
    .sb_count      (sb_count),
    .lat_valid     (lat_valid),
    .lat_cycles    (lat_cycles),
    .blk_done      (blk_done),
    .link_up       (link_up),
    .bist_pending  (bist_pending),
    .bist_running  (bist_running),
    .core_idle     (units_empty)
  );

  lmc_tap u_tap (
    .tap_tck      (tap_tck),
    .tap_trst_n   (tap_trst_n),
    .tap_tms      (tap_tms),
    .tap_tdi      (tap_tdi),
    .tap_tdo      (tap_tdo),
    .bist_done    (bist_done),
    .bist_fail    (bist_flags),
    .bist_request (bist_request),
    .scan_mode    (scan_mode)
  );

  lmc_mbist u_mbist (
    .clk           (clk),
    .rst           (rst),
    .scan_mode     (scan_mode),
    .bist_request  (bist_request),
    .ingest_empty  (units_empty),
    .plane_empty   (units_empty),
    .rev_idle      (units_empty),
    .fwd_idle      (units_empty),
    .packer_empty  (units_empty),
    .bist_fail     (bist_fail),
    .bist_bus      (bist_bus),
    .bist_pending  (bist_pending),
    .bist_running  (bist_running),
    .bist_done     (bist_done),
    .bist_flags    (bist_flags),
    .link_enable   (link_enable),
    .coder_link_up (coder_link_up)
  );

  // MACROS
  // The nine wrappers carry the instance names of the design, so that a fault
  // can be placed by name. Their functional ports are idle.
  wire [127:0] unused_wide [0:7];
  wire [63:0]  unused_narrow;

  lmc_sram_256x128 u_third0_even (.clk(clk), .rst(rst), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(128'd0), .rdata(unused_wide[0]), .bist_bus(bist_bus), .bist_fail(bist_fail[0]));
  lmc_sram_256x128 u_third0_odd  (.clk(clk), .rst(rst), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(128'd0), .rdata(unused_wide[1]), .bist_bus(bist_bus), .bist_fail(bist_fail[1]));
  lmc_sram_256x128 u_third1_even (.clk(clk), .rst(rst), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(128'd0), .rdata(unused_wide[2]), .bist_bus(bist_bus), .bist_fail(bist_fail[2]));
  lmc_sram_256x128 u_third1_odd  (.clk(clk), .rst(rst), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(128'd0), .rdata(unused_wide[3]), .bist_bus(bist_bus), .bist_fail(bist_fail[3]));
  lmc_sram_256x128 u_third2_even (.clk(clk), .rst(rst), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(128'd0), .rdata(unused_wide[4]), .bist_bus(bist_bus), .bist_fail(bist_fail[4]));
  lmc_sram_256x128 u_third2_odd  (.clk(clk), .rst(rst), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(128'd0), .rdata(unused_wide[5]), .bist_bus(bist_bus), .bist_fail(bist_fail[5]));
  lmc_sram_256x64  u_sram        (.clk(clk), .rst(rst), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(64'd0),  .rdata(unused_narrow),  .bist_bus(bist_bus), .bist_fail(bist_fail[6]));
  lmc_sram_256x128 u_bank0       (.clk(clk), .rst(rst), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(128'd0), .rdata(unused_wide[6]), .bist_bus(bist_bus), .bist_fail(bist_fail[7]));
  lmc_sram_256x128 u_bank1       (.clk(clk), .rst(rst), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(128'd0), .rdata(unused_wide[7]), .bist_bus(bist_bus), .bist_fail(bist_fail[8]));

  // AXI TASKS
  // Inputs change 100 ps after a register clock edge, and a handshake is
  // judged in the middle of the cycle, ahead of the edge that takes it.
  task automatic axi_step;
    @(posedge s_axi_aclk);
    #100;
  endtask

  task automatic axi_write(input [11:0] addr, input [31:0] data, input [3:0] strb,
                           input integer aw_delay, input integer w_delay, output [1:0] resp);
    bit aw_done;
    bit w_done;
    bit aw_take;
    bit w_take;
    integer step;
    aw_done = 1'b0;
    w_done = 1'b0;
    step = 0;
    axi_step();
    while (!(aw_done && w_done)) begin
      s_axi_awvalid = !aw_done && step >= aw_delay;
      s_axi_awaddr = addr;
      s_axi_wvalid = !w_done && step >= w_delay;
      s_axi_wdata = data;
      s_axi_wstrb = strb;
      #800;
      aw_take = s_axi_awvalid && s_axi_awready;
      w_take = s_axi_wvalid && s_axi_wready;
      axi_step();
      aw_done = aw_done | aw_take;
      w_done = w_done | w_take;
      step = step + 1;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    forever begin
      #800;
      if (s_axi_bvalid) begin
        resp = s_axi_bresp;
        axi_step();
        break;
      end
      axi_step();
    end
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input [11:0] addr, output [31:0] data, output [1:0] resp);
    bit taken;
    taken = 1'b0;
    axi_step();
    s_axi_araddr = addr;
    while (!taken) begin
      s_axi_arvalid = 1'b1;
      #800;
      taken = s_axi_arready;
      axi_step();
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    forever begin
      #800;
      if (s_axi_rvalid) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        axi_step();
        break;
      end
      axi_step();
    end
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_read(input [11:0] addr, input [31:0] value, input [1:0] resp_expected, input string what);
    reg [31:0] data;
    reg [1:0]  resp;
    axi_read(addr, data, resp);
    check(data === value && resp === resp_expected,
          $sformatf("%s: read 0x%03h gave 0x%08h resp %0d, expected 0x%08h resp %0d",
                    what, addr, data, resp, value, resp_expected));
  endtask

  task automatic expect_write(input [11:0] addr, input [31:0] value, input [3:0] strb, input [1:0] resp_expected, input string what);
    reg [1:0] resp;
    axi_write(addr, value, strb, 0, 0, resp);
    check(resp === resp_expected, $sformatf("%s: write 0x%03h gave resp %0d", what, addr, resp));
  endtask

  // CORE TASKS
  // Core inputs change 100 ps after a clk edge and are taken at the next one.
  task automatic core_step;
    @(posedge clk);
    #100;
  endtask

  task automatic pulse_error(input integer which);
    if (which == 0) err_header = 1'b1;
    if (which == 1) err_link = 1'b1;
    if (which == 2) err_credit = 1'b1;
    core_step();
    err_header = 1'b0;
    err_link = 1'b0;
    err_credit = 1'b0;
  endtask

  task automatic record_latency(input [3:0] value);
    lat_valid = 1'b1;
    lat_cycles = value;
    core_step();
    lat_valid = 1'b0;
  endtask

  // TAP TASKS
  reg tap_sample;

  task automatic tap_step(input bit tms, input bit tdi);
    tap_tms = tms;
    tap_tdi = tdi;
    #5000;
    tap_sample = tap_tdo;
    tap_tck = 1'b1;
    #10000;
    tap_tck = 1'b0;
    #5000;
  endtask

  task automatic tap_shift_ir(input [3:0] code);
    tap_step(1, 0);
    tap_step(1, 0);
    tap_step(0, 0);
    tap_step(0, 0);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i]);
    tap_step(1, 0);
    tap_step(0, 0);
  endtask

  task automatic tap_shift_ir_capture(input [3:0] code, output [3:0] captured);
    tap_step(1, 0);
    tap_step(1, 0);
    tap_step(0, 0);
    tap_step(0, 0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i]);
      captured[i] = tap_sample;
    end
    tap_step(1, 0);
    tap_step(0, 0);
  endtask

  reg [31:0] dr_out;

  task automatic tap_shift_dr(input integer length, input [31:0] data_in);
    dr_out = 32'd0;
    tap_step(1, 0);
    tap_step(0, 0);
    tap_step(0, 0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i]);
      dr_out[i] = tap_sample;
    end
    tap_step(1, 0);
    tap_step(0, 0);
  endtask

  task automatic tap_idle(input integer steps);
    for (int i = 0; i < steps; i++)
      tap_step(0, 0);
  endtask

  task automatic tap_reset_pin;
    tap_trst_n = 1'b0;
    #30000;
    tap_trst_n = 1'b1;
  endtask

  task automatic bist_status(output [9:0] status);
    tap_shift_ir(4'b0011);
    tap_shift_dr(10, 32'd0);
    status = dr_out[9:0];
  endtask

  task automatic set_bist_request(input bit value);
    tap_shift_ir(4'b0010);
    tap_shift_dr(1, {31'd0, value});
  endtask

  // BIST MONITOR
  integer bist_start_cycle;
  integer bist_cycles;
  integer bist_starts;
  reg     done_last;

  initial begin
    bist_start_cycle = 0;
    bist_cycles = 0;
    bist_starts = 0;
    done_last = 1'b0;
  end

  always @(posedge clk) begin
    done_last <= bist_done;
    if (u_mbist.start) begin
      bist_start_cycle <= cycle;
      bist_starts <= bist_starts + 1;
    end
    if (bist_done && !done_last)
      bist_cycles <= cycle - bist_start_cycle;
  end

  always @(posedge clk) begin
    if (bist_running)
      assert (!link_enable || cycle == bist_start_cycle + 1)
        else $error("link_enable high while BIST runs");
  end

  // TEST SEQUENCE
  reg [1:0]  write_resp;
  reg [3:0]  ir_out;
  reg [9:0]  status;
  integer    starts_before;

  initial begin
    #100;
    tap_trst_n = 1'b0;
    #20000;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    tap_trst_n = 1'b1;
    tap_idle(1);
    axi_step();

    // ----------------------------------------------------------------------
    // REGISTER MAP
    expect_read(12'h000, 32'h544C_4D03, 2'd0, "ID");
    expect_read(12'h004, 32'd0, 2'd0, "CTRL after reset");
    expect_read(12'h008, 32'd0, 2'd0, "SCRATCH after reset");
    expect_read(12'h010, 32'd0, 2'd0, "ERRORS after reset");
    expect_read(12'h014, 32'd0, 2'd0, "SB_COUNT after reset");
    expect_read(12'h018, 32'd0, 2'd0, "LAT_MAX after reset");
    expect_read(12'h01C, 32'd0, 2'd0, "BLOCKS after reset");

    expect_write(12'h008, 32'hDEAD_BEEF, 4'hF, 2'd0, "SCRATCH");
    expect_read(12'h008, 32'hDEAD_BEEF, 2'd0, "SCRATCH");
    expect_write(12'h008, 32'h1234_5678, 4'b0101, 2'd0, "SCRATCH strobes");
    expect_read(12'h008, 32'hDE34_BE78, 2'd0, "SCRATCH strobes");
    axi_write(12'h008, 32'hCAFE_F00D, 4'hF, 3, 0, write_resp);
    check(write_resp == 2'd0, "data before address");
    expect_read(12'h008, 32'hCAFE_F00D, 2'd0, "data before address");
    axi_write(12'h008, 32'h0BAD_CAFE, 4'hF, 0, 4, write_resp);
    check(write_resp == 2'd0, "address before data");
    expect_read(12'h008, 32'h0BAD_CAFE, 2'd0, "address before data");

    expect_write(12'h004, 32'hFFFF_FFFF, 4'hF, 2'd0, "CTRL");
    expect_read(12'h004, 32'h0000_0001, 2'd0, "CTRL reserved bits");
    core_step();
    core_step();
    check(drain == 1'b1, "DRAIN reaches the core");
    expect_write(12'h004, 32'h0, 4'hF, 2'd0, "CTRL clear");

    expect_write(12'h000, 32'hFFFF_FFFF, 4'hF, 2'd0, "write to ID");
    expect_read(12'h000, 32'h544C_4D03, 2'd0, "ID after write");
    expect_write(12'h01C, 32'hFFFF_FFFF, 4'hF, 2'd0, "write to BLOCKS");
    expect_read(12'h01C, 32'd0, 2'd0, "BLOCKS after write");

    expect_read(12'h020, 32'd0, 2'd2, "unmapped 0x020");
    expect_read(12'h800, 32'd0, 2'd2, "unmapped 0x800");
    expect_read(12'h00A, 32'd0, 2'd2, "unaligned 0x00A");
    expect_write(12'h024, 32'h1, 4'hF, 2'd2, "unmapped write");
    expect_write(12'h009, 32'h1, 4'hF, 2'd2, "unaligned write");
    expect_read(12'h008, 32'h0BAD_CAFE, 2'd0, "SCRATCH after unaligned write");

    // STATUS
    link_up = 1'b1;
    units_empty = 1'b1;
    core_step();
    core_step();
    expect_read(12'h00C, 32'h0000_0009, 2'd0, "STATUS link up and idle");
    link_up = 1'b0;
    units_empty = 1'b0;
    core_step();
    core_step();
    expect_read(12'h00C, 32'h0000_0000, 2'd0, "STATUS busy");
    units_empty = 1'b1;

    // ERRORS
    pulse_error(0);
    pulse_error(2);
    expect_read(12'h010, 32'h5, 2'd0, "ERRORS header and credit");
    expect_write(12'h010, 32'h4, 4'hF, 2'd0, "ERRORS clear credit");
    expect_read(12'h010, 32'h1, 2'd0, "ERRORS after clear");
    pulse_error(1);
    expect_write(12'h010, 32'h7, 4'hF, 2'd0, "ERRORS clear all");
    expect_read(12'h010, 32'h0, 2'd0, "ERRORS after clear all");

    // The core sets LINK in the cycle that ends at the edge taking the write.
    pulse_error(0);
    axi_step();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = 12'h010;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h3;
    s_axi_wstrb = 4'hF;
    @(posedge clk);
    #100;
    err_link = 1'b1;
    @(posedge s_axi_aclk);
    #100;
    err_link = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    while (!s_axi_bvalid)
      axi_step();
    axi_step();
    s_axi_bready = 1'b0;
    expect_read(12'h010, 32'h2, 2'd0, "ERRORS set in the cycle of its clear");

    // SB_COUNT and BLOCKS
    sb_count = 16'h0123;
    sb_done = 1'b1;
    core_step();
    sb_count = 16'h0456;
    core_step();
    sb_done = 1'b0;
    blk_done = 1'b1;
    repeat (5) core_step();
    blk_done = 1'b0;
    core_step();
    expect_read(12'h014, 32'h0002_0456, 2'd0, "SB_COUNT");
    expect_read(12'h01C, 32'd5, 2'd0, "BLOCKS");

    // LAT_MAX
    record_latency(4'd3);
    record_latency(4'd6);
    record_latency(4'd2);
    expect_read(12'h018, 32'd6, 2'd0, "LAT_MAX");
    expect_read(12'h018, 32'd0, 2'd0, "LAT_MAX cleared by the read");
    record_latency(4'd2);

    // The core records a latency in the cycle that ends at the read's edge.
    axi_step();
    s_axi_araddr = 12'h018;
    s_axi_arvalid = 1'b1;
    @(posedge clk);
    #100;
    lat_valid = 1'b1;
    lat_cycles = 4'd7;
    @(posedge s_axi_aclk);
    #100;
    lat_valid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    while (!s_axi_rvalid)
      axi_step();
    check(s_axi_rdata == 32'd2, $sformatf("LAT_MAX read in the cycle of a record gave %0d", s_axi_rdata));
    axi_step();
    s_axi_rready = 1'b0;
    expect_read(12'h018, 32'd7, 2'd0, "LAT_MAX keeps the record made during a read");

    // READ AND WRITE IN ONE CYCLE
    axi_step();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = 12'h008;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h5555_AAAA;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 12'h008;
    #800;
    check(s_axi_awready && s_axi_wready && s_axi_arready, "all channels ready together");
    axi_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    #800;
    check(s_axi_rvalid && s_axi_bvalid, "read and write answered together");
    check(s_axi_rdata == 32'h0BAD_CAFE, $sformatf("read in the cycle of a write gave 0x%08h", s_axi_rdata));
    axi_step();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    expect_read(12'h008, 32'h5555_AAAA, 2'd0, "SCRATCH after the same-cycle write");

    // CORE RESET ALONE
    // An access during the core reset completes, and the core registers clear.
    pulse_error(2);
    rst_n = 1'b0;
    repeat (4) core_step();
    expect_read(12'h010, 32'd0, 2'd0, "ERRORS in core reset");
    expect_read(12'h008, 32'h5555_AAAA, 2'd0, "SCRATCH kept in core reset");
    rst_n = 1'b1;
    repeat (4) core_step();
    expect_read(12'h01C, 32'd0, 2'd0, "BLOCKS after core reset");

    // REGISTER RESET ALONE
    // The bank has been idle behind its closed gate since the last write. The
    // read goes in the first cycle in which arready is high.
    expect_write(12'h004, 32'h1, 4'hF, 2'd0, "CTRL before register reset");
    pulse_error(1);
    record_latency(4'd5);
    repeat (10) axi_step();
    check(u_regs.u_bank_gate.enable == 1'b0, "bank gate closed before reset");
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = 12'h008;
    s_axi_wvalid = 1'b0;
    axi_step();
    s_axi_awvalid = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (3) axi_step();
    check(!s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid,
          "AXI outputs low in register reset");
    s_axi_aresetn = 1'b1;
    s_axi_araddr = 12'h008;
    s_axi_arvalid = 1'b1;
    #800;
    while (!s_axi_arready) begin
      check(!s_axi_bvalid, "no response to the write cut by the reset");
      axi_step();
      #800;
    end
    axi_step();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    #800;
    check(s_axi_rvalid && s_axi_rdata == 32'd0, $sformatf("SCRATCH in the first read after reset gave 0x%08h", s_axi_rdata));
    axi_step();
    s_axi_rready = 1'b0;
    expect_read(12'h004, 32'd0, 2'd0, "CTRL after register reset");
    core_step();
    core_step();
    check(drain == 1'b0, "DRAIN low after register reset");
    expect_read(12'h010, 32'h2, 2'd0, "ERRORS kept through register reset");
    expect_read(12'h018, 32'd5, 2'd0, "LAT_MAX kept through register reset");
    expect_write(12'h010, 32'h7, 4'hF, 2'd0, "ERRORS clear");

    // ----------------------------------------------------------------------
    // TAP RESET WITH TCK STOPPED
    tap_shift_ir(4'b0100);
    check(scan_mode == 1'b1, "SCAN_MODE selects scan mode");
    tap_shift_ir(4'b0010);
    check(scan_mode == 1'b0, "scan mode off with another instruction");
    tap_shift_ir(4'b0100);
    tap_reset_pin();
    check(scan_mode == 1'b0, "TAP reset clears scan mode with TCK stopped");
    check(u_tap.ir == 4'b0001, "TAP reset selects IDCODE with TCK stopped");

    // IDCODE from the first TCK edge
    tap_idle(1);
    tap_shift_dr(32, 32'd0);
    check(dr_out[31:0] == 32'h37A4_C001, $sformatf("IDCODE read 0x%08h", dr_out[31:0]));

    // Capture-IR and BYPASS
    tap_shift_ir_capture(4'b1111, ir_out);
    check(ir_out == 4'b0101, $sformatf("Capture-IR gave %b", ir_out));
    tap_shift_dr(8, 32'b1011_0011);
    check(dr_out[7:0] == 8'b0110_0110, $sformatf("BYPASS shifted %b", dr_out[7:0]));
    tap_shift_ir(4'b1010);
    tap_shift_dr(4, 32'b1101);
    check(dr_out[3:0] == 4'b1010, $sformatf("unlisted code as BYPASS shifted %b", dr_out[3:0]));

    // Five TMS-high cycles select IDCODE
    tap_shift_ir(4'b0100);
    for (int i = 0; i < 5; i++)
      tap_step(1, 0);
    tap_step(0, 0);
    check(scan_mode == 1'b0 && u_tap.ir == 4'b0001, "five TMS-high cycles reset the TAP");

    // ----------------------------------------------------------------------
    // BIST ON FAULT-FREE MACROS
    bist_status(status);
    check(status == 10'd0, $sformatf("BIST_STATUS before any run %b", status));
    tap_shift_ir(4'b0010);
    tap_shift_dr(1, 32'd1);
    check(dr_out[0] == 1'b0, "BIST_START captures the request low");
    tap_shift_dr(1, 32'd1);
    check(dr_out[0] == 1'b1, "BIST_START captures the request high");
    wait (bist_done);
    tap_idle(8);
    bist_status(status);
    check(status == 10'b00_0000_0001, $sformatf("BIST_STATUS after a clean run %b", status));
    check(bist_cycles > 2560 && bist_cycles < 20000, $sformatf("BIST took %0d cycles", bist_cycles));
    $display("BIST cycles from start to done: %0d", bist_cycles);
    check(bist_bus == 15'd0, "BIST bus idle after the run");
    check(link_enable && coder_link_up, "links enabled after the run");

    // Neither reset alone starts BIST again while the request is held
    starts_before = bist_starts;
    rst_n = 1'b0;
    repeat (4) core_step();
    check(!bist_done, "core reset clears done");
    rst_n = 1'b1;
    repeat (40) core_step();
    check(bist_starts == starts_before && !bist_pending, "core reset alone starts no BIST");
    tap_reset_pin();
    tap_idle(1);
    repeat (40) core_step();
    check(bist_starts == starts_before && !bist_pending, "TAP reset alone starts no BIST");

    // A request dropped before the start is never taken
    units_empty = 1'b0;
    set_bist_request(1'b1);
    repeat (10) core_step();
    check(bist_pending && !link_enable, "request pending while the core is busy");
    expect_read(12'h00C, 32'h0000_0002, 2'd0, "STATUS BIST pending");
    set_bist_request(1'b0);
    repeat (10) core_step();
    check(!bist_pending, "dropped request clears pending");
    units_empty = 1'b1;
    repeat (40) core_step();
    check(bist_starts == starts_before, "dropped request starts no BIST");

    // ----------------------------------------------------------------------
    // BIST WITH A STUCK BIT IN MACRO 3
    stuck_scope = "u_third1_odd";
    stuck_bit = 77;
    stuck_value = 1'b0;
    units_empty = 1'b0;
    set_bist_request(1'b1);
    repeat (20) core_step();
    units_empty = 1'b1;
    wait (bist_running);
    repeat (4) core_step();
    check(!coder_link_up && !link_enable, "links down while BIST runs");
    expect_read(12'h00C, 32'h0000_000C, 2'd0, "STATUS BIST running");
    bist_status(status);
    check(status[0] == 1'b0, "BIST_STATUS done low while running");
    wait (bist_done);
    tap_idle(8);
    bist_status(status);
    check(status == 10'b00_0001_0001, $sformatf("BIST_STATUS with a stuck bit in macro 3 %b", status));

    // TAP reset during a run lets the run complete
    stuck_scope = "u_bank1";
    set_bist_request(1'b0);
    set_bist_request(1'b1);
    wait (bist_running);
    tap_reset_pin();
    tap_idle(1);
    wait (bist_done);
    tap_idle(8);
    bist_status(status);
    check(status == 10'b10_0000_0001, $sformatf("BIST_STATUS after a TAP reset in the run %b", status));

    // Core reset stops a run
    stuck_scope = "";
    set_bist_request(1'b1);
    wait (bist_running);
    repeat (100) core_step();
    rst_n = 1'b0;
    repeat (4) core_step();
    check(!bist_running && bist_bus == 15'd0, "core reset stops BIST");
    rst_n = 1'b1;
    repeat (10) core_step();
    bist_status(status);
    check(status == 10'd0, $sformatf("BIST_STATUS after a core reset %b", status));

    // ----------------------------------------------------------------------
    if (failures == 0)
      $display("PASS tb_ctrl");
    else
      $display("FAIL tb_ctrl: %0d checks failed", failures);
    $finish;
  end

  initial begin
    #2_000_000_000;
    $display("FAIL tb_ctrl: timeout");
    $finish;
  end

endmodule
