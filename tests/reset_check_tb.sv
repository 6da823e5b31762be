`timescale 1ns/1ps

module reset_check_tb;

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
  // The register clock is the core clock divided by two, so both rise
  // together. TCK starts only once the TAP reset has been released.
  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES   = 100;

  bit tck_running = 1'b0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    s_axi_aclk <= ~s_axi_aclk;

  always begin
    #10.0;
    if (tck_running)
      tap_tck = ~tap_tck;
  end

  // CONTROL OUTPUTS
  string control_names [12] = '{"q_credit", "q_link_up", "ac_valid", "ac_last", "ac_link_up",
                                "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
                                "s_axi_rvalid", "tap_tdo", "scan_out"};

  int failures = 0;

  function automatic logic [11:0] unknown_controls();
    return {$isunknown(q_credit), $isunknown(q_link_up), $isunknown(ac_valid), $isunknown(ac_last),
            $isunknown(ac_link_up), $isunknown(s_axi_awready), $isunknown(s_axi_wready),
            $isunknown(s_axi_bvalid), $isunknown(s_axi_arready), $isunknown(s_axi_rvalid),
            $isunknown(tap_tdo), $isunknown(scan_out)};
  endfunction

  // Each output is reported once, at its first unknown value.
  logic [11:0] reported = '0;

  task automatic check_controls(string when);
    logic [11:0] unknown;
    unknown = unknown_controls() & ~reported;
    for (int i = 0; i < 12; i++) begin
      if (unknown[11 - i]) begin
        $display("FAIL %s is unknown %s", control_names[i], when);
        failures++;
      end
    end
    reported |= unknown;
  endtask

  // SEQUENCE
  int cycle_after_release;

  // The resets start inactive and fall shortly after time zero, because a
  // flop with an asynchronous reset in the RTL acts only on the falling edge.
  initial begin
    #0.2;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    tap_trst_n = 1'b0;
    repeat (RESET_CYCLES)
      @(posedge clk);

    // The TAP resets from TRST alone, with TCK never having moved.
    if ($isunknown(tap_tdo)) begin
      $display("FAIL tap_tdo is unknown in the TAP reset with TCK stopped");
      failures++;
    end

    #0.2;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    tap_trst_n = 1'b1;
    #5.0;
    tck_running = 1'b1;

    // The reset synchronizers take two cycles of their own clock, so the
    // outputs are judged from the fourth core cycle after the release.
    for (cycle_after_release = 0; cycle_after_release < RUN_CYCLES; cycle_after_release++) begin
      @(negedge clk);
      if (cycle_after_release >= 4)
        check_controls($sformatf("%0d core cycles after the release", cycle_after_release));
    end

    $display("q_link_up %b ac_link_up %b tap_tdo %b", q_link_up, ac_link_up, tap_tdo);
    if (failures == 0)
      $display("PASS every control output is known after reset");
    else
      $error("%0d control outputs unknown after reset", failures);
    $finish;
  end

endmodule
