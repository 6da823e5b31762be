// March C- sequencer for the nine SRAM macros, started from the TAP.
module lmc_mbist (
  input             clk,
  input             rst,
  input             scan_mode,
  input             bist_request,
  input             ingest_empty,
  input             plane_empty,
  input             rev_idle,
  input             fwd_idle,
  input             packer_empty,
  input      [8:0]  bist_fail,
  output reg [14:0] bist_bus,      // {clear, expect, compare, data, addr[7:0], we, ce, enable}
  output reg        bist_pending,
  output reg        bist_running,
  output reg        bist_done,
  output reg [8:0]  bist_flags,
  output reg        link_enable,
  output reg        coder_link_up,
  output reg        sb_cut
);

  localparam [2:0] ELEMENT_DRAIN = 3'd6;

  // REQUEST EDGE
  // The edge register loads in reset as well, so that no reset on either side
  // of the crossing can make a rising edge.
  wire request_sync;
  reg  request_seen;

  lmc_sync u_request_sync (
    .clk (clk),
    .d   (bist_request),
    .q   (request_sync)
  );

  always @(posedge clk)
    request_seen <= request_sync;

  wire request_rise = request_sync & ~request_seen;

  // START CONDITION
  // A request holds the link down until the core has coded what it took
  // before the fall and is empty. Then BIST starts, or, if the request was
  // cleared meanwhile, the link comes back. The empty flags are trusted only
  // after the link has been held down for eight cycles, because the ingest
  // takes the last beats sent before the fall and reports empty a few
  // registers later.
  reg       core_idle;
  reg       link_held;
  reg [2:0] settle_count;
  wire      settled = settle_count == 3'd7;
  wire      drained = link_held & settled & core_idle & ~bist_running;
  wire      start   = bist_pending & drained;
  wire      drop    = ~bist_pending & drained;

  always @(posedge clk) begin
    if (rst)
      core_idle <= 1'b0;
    else
      core_idle <= ingest_empty & plane_empty & rev_idle & fwd_idle & packer_empty;
  end

  always @(posedge clk) begin
    if (rst)
      bist_pending <= 1'b0;
    else if (start || request_rise || !request_sync)
      bist_pending <= !start && request_rise;
  end

  always @(posedge clk) begin
    if (rst)
      link_held <= 1'b0;
    else
      link_held <= request_rise | (link_held & ~drained);
  end

  always @(posedge clk) begin
    if (rst || !link_held)
      settle_count <= 3'd0;
    else if (!settled)
      settle_count <= settle_count + 3'd1;
  end

  // LINK CONTROL
  // The quantizer starts a new tile after every rise of q_link_up, so a
  // dropped request still takes ac_link_up low for one cycle, after the last
  // beat has left and before the link comes back.
  always @(posedge clk) begin
    if (rst) begin
      link_enable   <= 1'b0;
      coder_link_up <= 1'b0;
    end else begin
      link_enable   <= ~link_held & ~bist_running;
      coder_link_up <= ~bist_running & ~drop;
    end
  end

  // SUPERBLOCK CUT
  always @(posedge clk) begin
    if (rst)
      sb_cut <= 1'b0;
    else
      sb_cut <= link_held & settled & ingest_empty & plane_empty & rev_idle & fwd_idle;
  end

  // SEQUENCER CLOCK
  wire sequencer_clk;

  lmc_clock_gate u_sequencer_gate (
    .clk         (clk),
    .enable      (start | bist_running),
    .rst         (rst),
    .test_enable (scan_mode),
    .gated_clk   (sequencer_clk)
  );

  // MARCH ELEMENTS
  // Elements 0 to 5 are w0, up (r0 w1), up (r1 w0), down (r0 w1), down (r1 w0)
  // and r0. Element 6 waits with the macros idle.
  reg [2:0] element;
  reg [7:0] address;
  reg       second;

  wire two_ops      = (element != 3'd0) & (element < 3'd5);
  wire march        = element != ELEMENT_DRAIN;
  wire descending   = (element == 3'd3) | (element == 3'd4);
  wire is_read      = (element == 3'd5) | (two_ops & ~second);
  wire is_write     = (element == 3'd0) | (two_ops & second);
  wire last_op      = ~two_ops | second;
  wire last_address = march ? (address == 8'd255) : (address == 8'd63);
  wire finish       = ~march & last_address;

  wire [7:0]  bus_address = descending ? ~address : address;
  wire [14:0] bus_op = {1'b0, ~element[0], is_read, element[0], bus_address, is_write, march, 1'b1};

  // SEQUENCER
  // The final wait of 64 cycles lets the last compares reach the flags and
  // keeps them stable for more than two TCK periods before done rises, so
  // that the TAP never captures done with stale fail flags.
  // Start and the march load under one enable with plain selects, because
  // the two branches left the reference an unknown next value between them.
  always @(posedge sequencer_clk) begin
    if (rst) begin
      bist_running <= 1'b0;
      bist_done    <= 1'b0;
      bist_flags   <= 9'd0;
      bist_bus     <= 15'd0;
      element      <= 3'd0;
      address      <= 8'd0;
      second       <= 1'b0;
    end else if (start || bist_running) begin
      if (!start)
        bist_flags <= bist_fail;
      bist_running <= start || !finish;
      bist_done    <= !start && (finish || bist_done);
      bist_bus     <= start ? 15'b100_0000_0000_0001 : finish ? 15'd0 : bus_op;

      second <= !start && !last_op;
      if (start || last_op) begin
        address <= (start || last_address) ? 8'd0 : address + 8'd1;
        if (start || last_address)
          element <= start ? 3'd0 : element + 3'd1;
      end
    end
  end

endmodule
