`timescale 1ns/1ps

module bist_netlist_tb;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         q_valid = 1'b0;
  logic         q_header = 1'b0;
  logic [127:0] q_data = '0;
  wire          q_credit;
  wire          q_link_up;
  wire          ac_valid;
  logic         ac_ready = 1'b0;
  wire  [255:0] ac_data;
  wire          ac_last;
  wire          ac_link_up;

  logic         s_axi_aclk = 1'b0;
  logic         s_axi_aresetn = 1'b1;
  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;

  logic         tap_tck = 1'b0;
  logic         tap_trst_n = 1'b1;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  wire          tap_tdo;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  towanda_lmc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .q_valid       (q_valid),
    .q_header      (q_header),
    .q_data        (q_data),
    .q_credit      (q_credit),
    .q_link_up     (q_link_up),
    .ac_valid      (ac_valid),
    .ac_ready      (ac_ready),
    .ac_data       (ac_data),
    .ac_last       (ac_last),
    .ac_link_up    (ac_link_up),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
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
    .tap_tck       (tap_tck),
    .tap_trst_n    (tap_trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // The register clock is the core clock divided by two, rising with it.
  // TCK moves only inside the TAP tasks.
  longint cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    s_axi_aclk <= ~s_axi_aclk;
    cycle <= cycle + 1;
  end

  // FAULT AND LIMIT SETTINGS
  longint cycle_limit = 20000;

  initial begin
    string scope;
    if ($value$plusargs("stuck_scope=%s", scope))
      lmc_fault_pkg::stuck_scope = scope;
    void'($value$plusargs("stuck_bit=%d", lmc_fault_pkg::stuck_bit));
    void'($value$plusargs("stuck_value=%d", lmc_fault_pkg::stuck_value));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
  end

  // TAP MASTER
  localparam logic [3:0] IR_BIST_START  = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;

  longint capture_cycle;

  task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #10.0;
    tdo = tap_tdo;
    tap_tck = 1'b1;
    #10.0;
    tap_tck = 1'b0;
  endtask

  // Both scans start and end in Run-Test/Idle.
  task automatic ir_scan(input logic [3:0] code);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic dr_scan(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    capture_cycle = cycle;
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // SEQUENCE
  string macro_names [9] = '{"level plane third 0 even", "level plane third 0 odd",
                             "level plane third 1 even", "level plane third 1 odd",
                             "level plane third 2 even", "level plane third 2 odd",
                             "line buffer", "output buffer bank 0", "output buffer bank 1"};

  int failures = 0;

  initial begin
    logic [31:0] captured;
    logic [9:0] status;
    longint request_cycle;
    longint previous_capture;

    // An asynchronous reset in the RTL acts on its falling edge, so the
    // resets start high.
    #0.2;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    tap_trst_n = 1'b0;
    repeat (20)
      @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    tap_trst_n = 1'b1;

    while (q_link_up !== 1'b1) begin
      @(posedge clk);
      if (cycle > 1000) begin
        $error("q_link_up not high 1000 cycles after reset");
        $finish;
      end
    end

    ir_scan(IR_BIST_STATUS);
    dr_scan(10, 32'd0, captured);
    if (captured[9:0] !== 10'd0) begin
      $display("FAIL BIST_STATUS %b before the start", captured[9:0]);
      failures++;
    end

    // START
    ir_scan(IR_BIST_START);
    dr_scan(1, 32'd1, captured);
    request_cycle = cycle;
    capture_cycle = cycle;
    if (lmc_fault_pkg::stuck_scope.len() > 0)
      $display("stuck bit %0d at %0d in every macro whose path holds \"%s\"",
               lmc_fault_pkg::stuck_bit, lmc_fault_pkg::stuck_value, lmc_fault_pkg::stuck_scope);

    // POLL
    // Done is seen only at a Capture-DR, so the run ended between the last
    // two captures. The later one is judged against the limit, and polling
    // stops at twice the limit.
    ir_scan(IR_BIST_STATUS);
    status = '0;
    while (status[0] !== 1'b1) begin
      previous_capture = capture_cycle;
      dr_scan(10, 32'd0, captured);
      status = captured[9:0];
      if ($isunknown(status)) begin
        $display("FAIL BIST_STATUS shifted out %b", status);
        failures++;
        break;
      end
      if (capture_cycle - request_cycle > 2 * cycle_limit) begin
        $display("FAIL BIST not done %0d core cycles after the request", capture_cycle - request_cycle);
        failures++;
        break;
      end
    end

    // REPORT
    if (status[0] === 1'b1) begin
      for (int macro = 0; macro < 9; macro++)
        $display("macro %0d %s: %s", macro, macro_names[macro], status[macro + 1] ? "FAIL" : "pass");
      $display("BIST done between %0d and %0d core cycles after the request",
               previous_capture - request_cycle, capture_cycle - request_cycle);
      if (status[9:1] !== 9'd0) begin
        $display("FAIL fail flags %b", status[9:1]);
        failures++;
      end
      if (capture_cycle - request_cycle > cycle_limit) begin
        $display("FAIL BIST took more than %0d core cycles", cycle_limit);
        failures++;
      end
    end

    if (failures == 0)
      $display("PASS March C- on all nine macros");
    else
      $error("BIST check failed");
    $finish;
  end

endmodule
