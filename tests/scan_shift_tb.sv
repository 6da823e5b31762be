`timescale 1ns/1ps

module scan_shift_tb;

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

  // SHIFT SETTINGS
  // Every chain is shifted with its own random bits for longer than the
  // longest chain may be. A chain's length is the delay at which its input
  // comes back out, whole or inverted, since a link from QN inverts.
  int max_length = 2048;
  int shift_cycles;

  logic [15:0] sent [];
  logic [15:0] seen [];

  // TAP MASTER
  localparam logic [3:0] IR_SCAN_MODE = 4'b0100;

  task automatic tap_step(input bit tms, input bit tdi);
    tap_tms = tms;
    tap_tdi = tdi;
    #10.0;
    tap_tck = 1'b1;
    #10.0;
    tap_tck = 1'b0;
  endtask

  task automatic ir_scan(input logic [3:0] code);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i]);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // SCAN CLOCKS
  // The tester drives both core and register clocks at 100 MHz in phase.
  task automatic scan_cycle(input logic [15:0] bits, output logic [15:0] out);
    scan_in = bits;
    #4.0;
    out = scan_out;
    clk = 1'b1;
    s_axi_aclk = 1'b1;
    #5.0;
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    #1.0;
  endtask

  // LENGTH SEARCH
  function automatic int chain_length(int chain, output bit inverted);
    for (int length = 1; length <= max_length; length++) begin
      bit matched;
      if ($isunknown(seen[length][chain]))
        continue;
      inverted = seen[length][chain] ^ sent[0][chain];
      matched = 1'b1;
      for (int t = length; t < shift_cycles && matched; t++)
        matched = seen[t][chain] === (sent[t - length][chain] ^ inverted);
      if (matched)
        return length;
    end
    return 0;
  endfunction

  // SEQUENCE
  int failures = 0;

  initial begin
    int lengths [16];
    bit inverted;
    int shortest;
    int longest;

    void'($value$plusargs("max_length=%d", max_length));
    shift_cycles = max_length + 256;
    sent = new[shift_cycles];
    seen = new[shift_cycles];

    // The resets start high, since an RTL flop with an asynchronous reset
    // acts only on the falling edge.
    #1.0;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    tap_trst_n = 1'b0;
    #20.0;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    tap_trst_n = 1'b1;
    #20.0;

    // Scan mode stays on while SCAN_MODE is the current instruction, with
    // TCK stopped in Run-Test/Idle. The TAP leaves Test-Logic-Reset first.
    tap_step(1'b0, 1'b0);
    ir_scan(IR_SCAN_MODE);
    #20.0;

    scan_en = 1'b1;
    for (int t = 0; t < shift_cycles; t++) begin
      sent[t] = 16'($urandom);
      scan_cycle(sent[t], seen[t]);
    end
    scan_en = 1'b0;

    shortest = max_length + 1;
    longest = 0;
    for (int chain = 0; chain < 16; chain++) begin
      lengths[chain] = chain_length(chain, inverted);
      if (lengths[chain] == 0) begin
        $display("FAIL chain %0d: scan_in[%0d] never came out at scan_out[%0d] within %0d cycles",
                 chain, chain, chain, max_length);
        failures++;
        continue;
      end
      $display("chain %0d: %0d flops%s", chain, lengths[chain], inverted ? ", inverted" : "");
      shortest = lengths[chain] < shortest ? lengths[chain] : shortest;
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end

    if (failures == 0)
      $display("PASS every chain shifts, %0d to %0d flops", shortest, longest);
    else
      $error("%0d chains do not shift", failures);
    $finish;
  end

endmodule
