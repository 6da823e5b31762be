--- a/tb/README.rst
+++ b/tb/README.rst
@@ -52,11 +52,14 @@
 response, and the entry count must be that of the last of them. ``BLOCKS``
 must not fall and must stay within the headers sent. ``STATUS`` must show
 the link up and no BIST, and must not show the core idle while a beat has
-waited on the coder link through the whole read.
+waited on the coder link through the whole read. ``STATUS.ERROR`` must be
+set once a stream with a header error has finished, and clear while no
+error can have been recorded.
 
 Each test ends by comparing ``SB_COUNT``, ``BLOCKS``, ``ERRORS`` and
-``STATUS`` with what the bench counted, and by reading ``LAT_MAX``, which
-must not exceed the 8-cycle latency bound of the requirements.
+``STATUS`` with what the bench counted, with ``STATUS.ERROR`` set exactly
+when the ``ERRORS`` read before it is not 0, and by reading ``LAT_MAX``,
+which must not exceed the 8-cycle latency bound of the requirements.
 
 Runs
 ----
@@ -124,7 +127,40 @@
        accepted together, write data ahead of its address with the next
        write's data behind it, ``ERRORS`` as write-one-to-clear,
        ``CTRL.DRAIN`` at an area boundary, ``LAT_MAX`` cleared by its read,
-       and ``ERRORS.CREDIT`` from a beat sent into a full FIFO.
+       and ``ERRORS.CREDIT`` from a beat sent into a full FIFO. Then the
+       error flag passes below, ``ID`` in the first read after a register
+       reset and IDCODE after ``tap_trst_n``.
+
+Error flag passes
+-----------------
+
+``STATUS.ERROR`` is compared with ``ERRORS`` read in the same
+``s_axi_aclk`` cycle. The slave takes one read at a time, so the regs run
+repeats one fixed schedule four times from the same start (both resets,
+then ``CTRL.DRAIN`` set with the core held). The passes read ``ERRORS`` or
+``STATUS`` at every even or every odd ``s_axi_aclk`` edge, and together
+they read both registers at each of the 123 edges of the window. Only the
+edges in which the register reset holds ``s_axi_arready`` low go unread.
+
+Errors are made with single beats on the quantizer link:
+
+- ``LINK`` by a beat sent before ``q_link_up`` rises after the core reset
+- ``HEADER`` by a header with plane 3, which ``DRAIN`` then holds at the
+  head of the ingest
+- ``CREDIT`` by a beat sent after 16 level beats have filled the FIFO
+  behind that header
+
+The schedule goes through each bit alone, ``LINK`` and ``HEADER``
+together, a clear of one of the two, a clear of ``HEADER`` in the cycle in
+which ``CREDIT`` is set, a clear of ``CREDIT`` in the cycle in which it is
+set again, a clear of the last bit, ``rst_n`` alone with ``CREDIT`` set,
+``s_axi_aresetn`` alone with ``HEADER`` set and an odd number of clears
+behind it, and ``tap_trst_n`` alone. At every edge ``STATUS.ERROR`` must
+equal the OR of the ``ERRORS`` bits. ``ERRORS`` must follow the schedule: a
+beat driven at a ``clk`` edge shows from the first read edge after three
+more ``clk`` edges, a write clears from the first read edge after the one
+at which it was accepted, and a core reset clears within four ``clk`` edges
+of ``rst_n`` falling. Each change is printed as an ``error flag:`` line.
 
 Figures
 -------
--- a/tb/towanda_lmc_tb.sv
+++ b/tb/towanda_lmc_tb.sv
@@ -12,8 +12,8 @@
   localparam logic [11:0] REG_LAT_MAX  = 12'h018;
   localparam logic [11:0] REG_BLOCKS   = 12'h01C;
 
-  localparam logic [31:0] ID_VALUE     = 32'h544C_4D01;
-  localparam logic [31:0] IDCODE_VALUE = 32'h17A4_C001;
+  localparam logic [31:0] ID_VALUE     = 32'h544C_4D02;
+  localparam logic [31:0] IDCODE_VALUE = 32'h27A4_C001;
 
   localparam logic [1:0] RESP_OKAY   = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
@@ -22,6 +22,7 @@
   localparam int STATUS_BIST_PENDING = 1;
   localparam int STATUS_BIST_RUNNING = 2;
   localparam int STATUS_IDLE         = 3;
+  localparam int STATUS_ERROR        = 4;
 
   // TAP
   localparam logic [3:0] IR_IDCODE      = 4'b0001;
@@ -333,6 +334,8 @@
   int           q_headers_sent = 0;
   bit           q_link_lost = 1'b0;
   bit           inject_beat = 1'b0;
+  logic         inject_header = 1'b1;
+  logic [127:0] inject_data = 128'h380_0000_0000;
   int           ready_pct = 100;
   int           stall_per_mille = 0;
   int           stall_left = 0;
@@ -616,8 +619,8 @@
     quantizer_random = xorshift(quantizer_random);
     if (inject_beat) begin
       q_valid <= 1'b1;
-      q_header <= 1'b1;
-      q_data <= 128'h380_0000_0000;
+      q_header <= inject_header;
+      q_data <= inject_data;
       inject_beat = 1'b0;
     end else if (q_link_up !== 1'b1) begin
       q_credits = 0;
@@ -986,8 +989,13 @@
                          data, read_blocks_floor, read_blocks_ceiling, blocks_last_read));
         blocks_last_read = data;
       end else if (!aborted) begin
-        if (data[31:4] !== 28'd0)
+        if (data[31:5] !== 27'd0)
           fail($sformatf("STATUS reserved bits set: %h", data));
+        if (header_error_seen && data[STATUS_ERROR] !== 1'b1)
+          fail($sformatf("STATUS %h without ERROR after a stream with a header error", data));
+        if (!(header_error_seen || header_error_unsure || link_error_expected || case_header_error != 0)
+            && data[STATUS_ERROR] !== 1'b0)
+          fail($sformatf("STATUS %h shows ERROR with no error provoked", data));
         if (link_must_stay_up && data[2:0] !== 3'b001)
           fail($sformatf("STATUS %h while the link is up and no BIST is requested", data));
         if (read_valid_run > (cycle - read_accept_cycle) + 8 && data[STATUS_IDLE] !== 1'b0)
@@ -1245,8 +1253,10 @@
     reg_expect(REG_BLOCKS, blocks_done);
     expected_errors = {29'd0, 1'b0, link_error_expected, header_error_seen};
     error_mask = header_error_unsure ? 32'hFFFF_FFFE : 32'hFFFF_FFFF;
-    reg_expect(REG_ERRORS, expected_errors, error_mask);
-    reg_expect(REG_STATUS, 32'h0000_0009);
+    reg_read(REG_ERRORS, data);
+    if ((data & error_mask) !== (expected_errors & error_mask))
+      fail($sformatf("ERRORS %h, expected %h (mask %h)", data, expected_errors, error_mask));
+    reg_expect(REG_STATUS, {27'd0, |data[2:0], 4'h9});
     reg_read(REG_LAT_MAX, data);
     if (data > LATENCY_MAX)
       fail($sformatf("LAT_MAX %0d, above the bound of %0d cycles", data, LATENCY_MAX));
@@ -1665,7 +1675,7 @@
 
     // the request stays high, so no later reset may start BIST again
     wait_link_up(3000);
-    reg_expect(REG_STATUS, 32'h0000_0009);
+    reg_expect(REG_STATUS, 32'h0000_0019);
     reg_expect(REG_ERRORS, 32'h0000_0002);
     reg_write(REG_ERRORS, 32'h0000_0002);
     reg_expect(REG_ERRORS, 32'h0000_0000);
@@ -1951,6 +1961,9 @@
     ready_pct = 100;
     wait_link_up(400);
     reg_expect(REG_ERRORS, 32'd0);
+
+    // STATUS.ERROR over every step of setting and clearing, and each reset
+    test_error_flag();
   endtask
 
   // Two writes of SCRATCH whose data come ahead of their addresses. The
@@ -2069,6 +2082,294 @@
     wait_stream_done(2000);
   endtask
 
+  // ERROR FLAG
+  // One schedule of error beats, ERRORS writes and resets runs four times
+  // from the same start. Each pass reads ERRORS or STATUS at every even or
+  // every odd s_axi_aclk edge, so that both registers are read at every edge
+  // of the window and STATUS.ERROR is held to the ERRORS read at that edge.
+  // Edges are clk edges counted from the start of a pass, and the even ones
+  // are s_axi_aclk edges.
+  localparam int FLAG_EDGES = 248;
+
+  // The core is held in reset over the pass start and released after edge 0.
+  localparam int FLAG_LINK_BEAT      = 8;      // beats, by the edge at which the quantizer drives them
+  localparam int FLAG_HEADER_BEAT    = 40;
+  localparam int FLAG_FILL_BEATS     = 54;
+  localparam int FLAG_FULL_BEAT      = 106;
+  localparam int FLAG_CLEAR_LINK     = 50;     // ERRORS writes, by the edge at which they are accepted
+  localparam int FLAG_CLEAR_HEADER   = 80;
+  localparam int FLAG_CLEAR_SAME     = 90;
+  localparam int FLAG_CLEAR_CREDIT   = 100;
+  localparam int FLAG_CORE_RESET     = 116;    // reset pins, by the edge after which they change
+  localparam int FLAG_CORE_RELEASE   = 130;
+  localparam int FLAG_LINK_BEAT_B    = 138;
+  localparam int FLAG_CLEAR_LINK_B   = 160;
+  localparam int FLAG_HEADER_BEAT_B  = 170;
+  localparam int FLAG_AXI_RESET      = 180;
+  localparam int FLAG_AXI_RELEASE    = 192;
+  localparam int FLAG_TAP_RESET      = 206;
+  localparam int FLAG_TAP_RELEASE    = 226;
+  localparam int FLAG_CLEAR_HEADER_B = 236;
+
+  typedef enum int {NO_BEAT, LINK_BEAT, BAD_HEADER, LEVEL_BEAT, FULL_BEAT} flag_beat_kind;
+
+  logic [31:0] flag_data [0:3][0:FLAG_EDGES/2-1];
+  bit          flag_taken [0:3][0:FLAG_EDGES/2-1];
+  logic [2:0]  flag_expected [0:FLAG_EDGES-1];      // ERRORS after each edge
+  bit          flag_known [0:FLAG_EDGES-1];
+
+  // A beat sets its ERRORS bit three edges after it is driven. The full-FIFO
+  // beats two edges ahead of the HEADER and CREDIT clears set CREDIT in the
+  // edge in which the clear acts, one edge after the write.
+  function automatic flag_beat_kind flag_beat(int n);
+    if (n == FLAG_LINK_BEAT || n == FLAG_LINK_BEAT_B)
+      return LINK_BEAT;
+    if (n == FLAG_HEADER_BEAT || n == FLAG_HEADER_BEAT_B)
+      return BAD_HEADER;
+    if (n >= FLAG_FILL_BEATS && n < FLAG_FILL_BEATS + FIFO_DEPTH)
+      return LEVEL_BEAT;
+    if (n == FLAG_CLEAR_HEADER - 2 || n == FLAG_CLEAR_SAME - 2 || n == FLAG_FULL_BEAT)
+      return FULL_BEAT;
+    return NO_BEAT;
+  endfunction
+
+  function automatic logic [2:0] flag_beat_errors(flag_beat_kind kind);
+    case (kind)
+      LINK_BEAT:  return 3'b010;
+      BAD_HEADER: return 3'b001;
+      FULL_BEAT:  return 3'b100;
+      default:    return 3'b000;
+    endcase
+  endfunction
+
+  function automatic logic [2:0] flag_clear(int n);
+    case (n)
+      FLAG_CLEAR_LINK, FLAG_CLEAR_LINK_B:     return 3'b010;
+      FLAG_CLEAR_HEADER, FLAG_CLEAR_HEADER_B: return 3'b001;
+      FLAG_CLEAR_SAME, FLAG_CLEAR_CREDIT:     return 3'b100;
+      default:                                return 3'b000;
+    endcase
+  endfunction
+
+  function automatic string flag_step(int n);
+    string step;
+    step = "first cycles after the core reset";
+    if (n > FLAG_LINK_BEAT)
+      step = "LINK alone";
+    if (n > FLAG_HEADER_BEAT)
+      step = "LINK and HEADER";
+    if (n > FLAG_CLEAR_LINK)
+      step = "LINK cleared, HEADER alone";
+    if (n > FLAG_CLEAR_HEADER - 2)
+      step = "HEADER cleared as CREDIT is set";
+    if (n > FLAG_CLEAR_SAME - 2)
+      step = "CREDIT cleared as CREDIT is set";
+    if (n > FLAG_CLEAR_CREDIT)
+      step = "CREDIT cleared, none left";
+    if (n > FLAG_FULL_BEAT)
+      step = "CREDIT alone";
+    if (n > FLAG_CORE_RESET)
+      step = "rst_n alone";
+    if (n > FLAG_CORE_RELEASE)
+      step = "first cycles after rst_n";
+    if (n > FLAG_LINK_BEAT_B)
+      step = "LINK alone after rst_n";
+    if (n > FLAG_CLEAR_LINK_B)
+      step = "LINK cleared";
+    if (n > FLAG_HEADER_BEAT_B)
+      step = "HEADER alone";
+    if (n > FLAG_AXI_RESET)
+      step = "s_axi_aresetn alone";
+    if (n > FLAG_AXI_RELEASE)
+      step = "first cycles after s_axi_aresetn";
+    if (n > FLAG_TAP_RESET)
+      step = "tap_trst_n alone";
+    if (n > FLAG_TAP_RELEASE)
+      step = "first cycles after tap_trst_n";
+    if (n > FLAG_CLEAR_HEADER_B)
+      step = "HEADER cleared, none left";
+    return step;
+  endfunction
+
+  // Both resets, then DRAIN set while the core is still held, so that the
+  // bad header stays at the head of the ingest and the level beats behind
+  // it fill the FIFO without a credit.
+  task automatic error_flag_pass(input int pass);
+    int parity;
+    logic [11:0] address;
+    logic [2:0] model;
+    logic [2:0] set_now;
+    logic [2:0] set_last;
+    logic [2:0] clear;
+    flag_beat_kind kind;
+    parity = pass / 2;
+    address = (pass % 2 == 0) ? REG_ERRORS : REG_STATUS;
+    core_reset_assert();
+    register_reset_pulse(6);
+    reg_write(REG_CTRL, 32'h0000_0001);
+    while (axi_read_busy || axi_write_busy)
+      @(posedge s_axi_aclk);
+    axi_read_busy = 1'b1;
+    axi_write_busy = 1'b1;
+    s_axi_rready = 1'b1;
+    s_axi_bready = 1'b1;
+    model = 3'd0;
+    set_last = 3'd0;
+    foreach (flag_taken[pass][j])
+      flag_taken[pass][j] = 1'b0;
+    axi_align();
+
+    for (int n = 0; n < FLAG_EDGES; n++) begin
+      if (n > 0) begin
+        @(posedge clk);
+        #(period_ns * 0.25);
+      end
+
+      // responses of this s_axi_aclk edge
+      if (n % 2 == 0) begin
+        if (s_axi_rvalid === 1'b1) begin
+          flag_taken[pass][n / 2] = 1'b1;
+          flag_data[pass][n / 2] = s_axi_rdata;
+          if (s_axi_rresp !== RESP_OKAY)
+            fail($sformatf("error flag pass %0d: read at edge %0d answered %0d", pass, n, s_axi_rresp));
+        end
+        if (flag_clear(n) != 3'd0) begin
+          if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== RESP_OKAY)
+            fail($sformatf("error flag pass %0d: ERRORS write not accepted at edge %0d", pass, n));
+          s_axi_awvalid = 1'b0;
+          s_axi_wvalid = 1'b0;
+        end
+      end
+
+      // reset pins
+      if (n == 0 || n == FLAG_CORE_RELEASE)
+        rst_n = 1'b1;
+      if (n == FLAG_CORE_RESET)
+        rst_n = 1'b0;
+      if (n == FLAG_AXI_RESET)
+        s_axi_aresetn = 1'b0;
+      if (n == FLAG_AXI_RELEASE)
+        s_axi_aresetn = 1'b1;
+      if (n == FLAG_TAP_RESET)
+        tap_trst_n = 1'b0;
+      if (n == FLAG_TAP_RELEASE)
+        tap_trst_n = 1'b1;
+
+      // requests for the next s_axi_aclk edge
+      // arready changes only on s_axi_aclk edges, so its value now is the
+      // one that the next edge sees.
+      if (n % 2 == 0) begin
+        s_axi_arvalid = s_axi_arready === 1'b1 && (n / 2 + 1) % 2 == parity && n + 2 < FLAG_EDGES;
+        s_axi_araddr = address;
+        if (flag_clear(n + 2) != 3'd0) begin
+          s_axi_awvalid = 1'b1;
+          s_axi_awaddr = REG_ERRORS;
+          s_axi_wvalid = 1'b1;
+          s_axi_wdata = {29'd0, flag_clear(n + 2)};
+          s_axi_wstrb = 4'hF;
+        end
+      end
+
+      // beat for the next clk edge
+      kind = flag_beat(n + 1);
+      if (kind != NO_BEAT) begin
+        inject_beat = 1'b1;
+        inject_header = kind == LINK_BEAT || kind == BAD_HEADER;
+        inject_data = (kind == BAD_HEADER) ? 128'h180 : (kind == LINK_BEAT) ? 128'h380_0000_0000 : '0;
+      end
+
+      // ERRORS after this edge
+      if (n > FLAG_CORE_RESET && n <= FLAG_CORE_RELEASE) begin
+        model = 3'd0;
+        set_now = 3'd0;
+        flag_known[n] = n > FLAG_CORE_RESET + RESET_EDGES;
+      end else begin
+        set_now = flag_beat_errors(flag_beat(n - 3));
+        clear = flag_clear(n - 1);
+        if (clear != 3'd0)
+          model = (model & ~clear) | set_now | set_last;
+        else
+          model = model | set_now;
+        flag_known[n] = 1'b1;
+      end
+      set_last = set_now;
+      flag_expected[n] = model;
+    end
+
+    s_axi_arvalid = 1'b0;
+    s_axi_rready = 1'b0;
+    s_axi_bready = 1'b0;
+    inject_header = 1'b1;
+    inject_data = 128'h380_0000_0000;
+    tap_at_reset = 1'b1;
+    axi_read_busy = 1'b0;
+    axi_write_busy = 1'b0;
+  endtask
+
+  task automatic test_error_flag();
+    logic [31:0] errors;
+    logic [31:0] status;
+    logic [2:0] errors_last;
+    logic flag_last;
+    int compared;
+    int unread;
+
+    for (int pass = 0; pass < 4; pass++)
+      error_flag_pass(pass);
+
+    // STATUS.ERROR against ERRORS, edge by edge
+    compared = 0;
+    unread = 0;
+    errors_last = 3'd0;
+    flag_last = 1'b0;
+    for (int j = 1; j < FLAG_EDGES / 2; j++) begin
+      string step;
+      step = flag_step(2 * j - 1);
+      if (flag_taken[2 * (j % 2)][j] != flag_taken[2 * (j % 2) + 1][j]) begin
+        fail($sformatf("s_axi_aclk edge %0d (%s): ERRORS and STATUS not both read", j, step));
+        continue;
+      end
+      if (!flag_taken[2 * (j % 2)][j]) begin
+        if (2 * j <= FLAG_AXI_RESET || 2 * j > FLAG_AXI_RELEASE + 2 * 2 * RESET_EDGES)
+          fail($sformatf("s_axi_aclk edge %0d (%s): no read outside the register reset", j, step));
+        unread++;
+        continue;
+      end
+      errors = flag_data[2 * (j % 2)][j];
+      status = flag_data[2 * (j % 2) + 1][j];
+      compared++;
+      if (errors[31:3] !== 29'd0 || status[31:5] !== 27'd0)
+        fail($sformatf("s_axi_aclk edge %0d (%s): reserved bits in ERRORS %h or STATUS %h", j, step,
+                       errors, status));
+      if (status[STATUS_ERROR] !== |errors[2:0])
+        fail($sformatf("s_axi_aclk edge %0d (%s): STATUS %h read with ERRORS %h in the same cycle", j,
+                       step, status, errors));
+      if (flag_known[2 * j - 1] && errors[2:0] !== flag_expected[2 * j - 1])
+        fail($sformatf("s_axi_aclk edge %0d (%s): ERRORS %b, expected %b", j, step, errors[2:0],
+                       flag_expected[2 * j - 1]));
+      if (errors[2:0] !== errors_last || status[STATUS_ERROR] !== flag_last)
+        $display("error flag: s_axi_aclk edge %0d (%s): ERRORS %b, STATUS.ERROR %b", j, step,
+                 errors[2:0], status[STATUS_ERROR]);
+      errors_last = errors[2:0];
+      flag_last = status[STATUS_ERROR];
+    end
+    $display("error flag: STATUS.ERROR held to ERRORS at %0d s_axi_aclk edges, %0d edges unread in the register reset",
+             compared, unread);
+
+    // identifiers after the last resets of the passes
+    register_reset_pulse(3);
+    reg_expect(REG_ID, ID_VALUE);
+    expect_idcode("after tap_trst_n in the error flag passes");
+
+    // clean core for the end of the run
+    core_reset_assert();
+    repeat (10)
+      @(posedge clk);
+    core_reset_release();
+    wait_link_up(400);
+    check_counters();
+  endtask
+
   // TEST SELECTION
   initial begin : main
     int watchdog_us;
