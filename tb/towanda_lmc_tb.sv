`timescale 1ns/1ps

package lmc_tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] REG_ID       = 12'h000;
  localparam logic [11:0] REG_CTRL     = 12'h004;
  localparam logic [11:0] REG_SCRATCH  = 12'h008;
  localparam logic [11:0] REG_STATUS   = 12'h00C;
  localparam logic [11:0] REG_ERRORS   = 12'h010;
  localparam logic [11:0] REG_SB_COUNT = 12'h014;
  localparam logic [11:0] REG_LAT_MAX  = 12'h018;
  localparam logic [11:0] REG_BLOCKS   = 12'h01C;

  localparam logic [31:0] ID_VALUE     = 32'h544C_4D03;
  localparam logic [31:0] IDCODE_VALUE = 32'h37A4_C001;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam int STATUS_LINK_UP      = 0;
  localparam int STATUS_BIST_PENDING = 1;
  localparam int STATUS_BIST_RUNNING = 2;
  localparam int STATUS_IDLE         = 3;
  localparam int STATUS_ERROR        = 4;

  // TAP
  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_BIST_START  = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_SCAN_MODE   = 4'b0100;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;
  localparam logic [3:0] IR_CAPTURE     = 4'b0101;

  // LIMITS
  localparam int FIFO_DEPTH      = 16;
  localparam int RESET_EDGES     = 4;      // outputs settle within this many edges of a reset
  localparam int BIST_MAX_CYCLES = 20000;
  localparam int LATENCY_MAX     = 8;

  // FILE LIMITS
  localparam int STIM_MAX   = 65536;
  localparam int EXPECT_MAX = 32768;
  localparam int COUNTS_MAX = 4096;
  localparam int META_MAX   = 64;

  // META LINES
  localparam int META_STIM_BEATS   = 0;
  localparam int META_EXPECT_BEATS = 1;
  localparam int META_SUPERBLOCKS  = 2;
  localparam int META_AREAS        = 3;
  localparam int META_BLOCKS       = 4;
  localparam int META_POSITIONS    = 6;     // coded positions of areas 2 to N
  localparam int META_FIRST_BEAT   = 7;     // beat with the first entry of area 2
  localparam int META_LAST_BEAT    = 8;
  localparam int META_ENTRIES      = 9;
  localparam int META_BAD_HEADERS  = 10;

  // TRANSFORM SIZES
  function automatic int tx_width(int size);
    case (size)
      0, 5, 13:       return 4;
      1, 6, 7, 15:    return 8;
      2, 8, 9, 14, 17: return 16;
      3, 10, 11, 16:  return 32;
      default:        return 64;
    endcase
  endfunction

  function automatic int tx_height(int size);
    case (size)
      0, 6, 14:       return 4;
      1, 5, 8, 16:    return 8;
      2, 7, 10, 13, 18: return 16;
      3, 9, 12, 15:   return 32;
      default:        return 64;
    endcase
  endfunction

  // HEADER FIELDS
  function automatic int header_tx_size(logic [127:0] header);
    return int'(header[4:0]);
  endfunction

  function automatic int header_class(logic [127:0] header);
    return int'(header[6:5]);
  endfunction

  function automatic int header_plane(logic [127:0] header);
    return int'(header[8:7]);
  endfunction

  function automatic int header_eob(logic [127:0] header);
    return int'(header[19:9]);
  endfunction

  function automatic bit header_last_area(logic [127:0] header);
    return header[39];
  endfunction

  function automatic bit header_last_sb(logic [127:0] header);
    return header[40];
  endfunction

  function automatic bit header_skip(logic [127:0] header);
    return header[42];
  endfunction

  // Out-of-range fields that set ERRORS.HEADER. Returns 2 for a definite
  // error, 1 where only fields that a skip header ignores are out of range.
  function automatic int header_range_error(logic [127:0] header);
    int size;
    int width;
    int height;
    bit skip_ignored;
    size = header_tx_size(header);
    skip_ignored = 1'b0;
    if (header_plane(header) == 3)
      return 2;
    if (size > 18) begin
      skip_ignored = 1'b1;
      size = 0;
    end
    width = tx_width(size);
    height = tx_height(size);
    if (header_class(header) == 3)
      skip_ignored = 1'b1;
    else if (header_class(header) != 0 && (width > 16 || height > 16))
      skip_ignored = 1'b1;
    if (header_eob(header) > (width > 32 ? 32 : width) * (height > 32 ? 32 : height))
      skip_ignored = 1'b1;
    if (!skip_ignored)
      return 0;
    return header_skip(header) ? 1 : 2;
  endfunction

  // RANDOM NUMBERS
  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] value;
    value = (state == 32'd0) ? 32'h1234_5678 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

endpackage

module towanda_lmc_tb;

  import lmc_tb_pkg::*;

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

  // RUN STATE
  string   test_name = "";
  int      seed = 1;
  real     period_ns = 1.0;
  longint  cycle = 0;
  int      error_count = 0;
  bit      finished = 1'b0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", error_count, test_name);
    $finish;
  endtask

  function automatic void fail(string message);
    if (finished)
      return;
    error_count++;
    $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $time, message);
    if (error_count >= 20) begin
      finished = 1'b1;
      $display("BENCH FAIL too many errors in %s", test_name);
      $finish;
    end
  endfunction

  // CLOCKS
  // Both clocks come from this one process with blocking assignments, so
  // that the rising edges of s_axi_aclk fall in the same time step as those
  // of clk and no process can see one without the other.
  initial begin : clock_generator
    real half;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    half = period_ns / 2.0;
    forever begin
      #(half);
      cycle = cycle + 1;
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(half);
      clk = 1'b0;
    end
  end

  // RANDOM STREAMS
  logic [31:0] ready_random = 32'h0;
  logic [31:0] quantizer_random = 32'h0;
  logic [31:0] misc_random = 32'h0;

  function automatic int misc_range(int limit);
    misc_random = xorshift(misc_random);
    return int'(misc_random % limit);
  endfunction

  // CASE FILES
  logic [131:0] stim_mem [0:STIM_MAX-1];
  logic [259:0] expect_mem [0:EXPECT_MAX-1];
  logic [31:0]  counts_mem [0:COUNTS_MAX-1];
  logic [31:0]  meta_mem [0:META_MAX-1];
  int           stim_count = 0;
  int           expect_count = 0;
  int           case_blocks = 0;
  int           case_superblocks = 0;
  int           case_header_error = 0;       // 2 definite, 1 only on skip headers
  int           area_start [0:COUNTS_MAX-1];
  int           area_count = 0;
  string        case_name = "";

  // COUNTERS SINCE THE LAST CORE RESET
  int           sb_taken = 0;
  int           sb_history [0:3];
  int           sb_entries [0:COUNTS_MAX-1];
  int           sb_open_entries = 0;
  int           blocks_done = 0;             // blocks of finished cases
  bit           header_error_seen = 1'b0;
  bit           header_error_unsure = 1'b0;
  bit           link_error_expected = 1'b0;

  // STREAM STATE
  int           expect_index = 0;
  longint       take_cycle [0:EXPECT_MAX-1];
  int           q_index = 0;
  bit           q_enable = 1'b0;
  int           q_rate_pct = 100;
  int           area_gap = 0;                // idle cycles ahead of every area but the first
  int           q_area = 0;                  // areas whose first header has gone out
  longint       q_last_send = 0;
  int           q_credits = 0;
  int           q_headers_sent = 0;
  bit           q_link_lost = 1'b0;
  bit           inject_beat = 1'b0;
  logic         inject_header = 1'b1;
  logic [127:0] inject_data = 128'h380_0000_0000;
  int           ready_pct = 100;
  int           stall_per_mille = 0;
  int           stall_left = 0;

  // EXPECTATIONS SET BY THE TESTS
  bit           link_must_stay_up = 1'b0;
  bit           link_must_stay_down = 1'b0;
  longint       last_credit_cycle = 0;
  bit           ac_link_low_seen = 1'b0;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string base;
    int entries;
    int total_entries;
    int sb_index;
    int local_blocks;
    int range_error;
    bit area_open;

    case_name = name;
    base = {"tests/cases/", name, "/"};
    foreach (stim_mem[i])
      stim_mem[i] = '0;
    foreach (expect_mem[i])
      expect_mem[i] = '0;
    foreach (counts_mem[i])
      counts_mem[i] = '0;
    foreach (meta_mem[i])
      meta_mem[i] = '0;
    if (!file_exists({base, "stim.hex"}) || !file_exists({base, "expect.hex"})
        || !file_exists({base, "counts.hex"}) || !file_exists({base, "meta.hex"})) begin
      fail({"case files missing under ", base});
      finish_run();
    end
    $readmemh({base, "stim.hex"}, stim_mem);
    $readmemh({base, "expect.hex"}, expect_mem);
    $readmemh({base, "counts.hex"}, counts_mem);
    $readmemh({base, "meta.hex"}, meta_mem);

    // stimulus length and headers
    stim_count = -1;
    for (int i = 0; i < STIM_MAX; i++)
      if (stim_mem[i][129]) begin
        stim_count = i;
        break;
      end
    if (stim_count <= 0 || !stim_mem[0][128]) begin
      fail({"stimulus without an end line or not starting with a header: ", name});
      finish_run();
    end
    local_blocks = 0;
    case_superblocks = 0;
    case_header_error = 0;
    area_count = 0;
    area_open = 1'b0;
    for (int i = 0; i < stim_count; i++) begin
      if (stim_mem[i][128]) begin
        local_blocks++;
        if (!area_open) begin
          area_start[area_count] = i;
          area_count++;
          area_open = 1'b1;
        end
        if (header_last_area(stim_mem[i][127:0]))
          area_open = 1'b0;
        if (header_last_sb(stim_mem[i][127:0]))
          case_superblocks++;
        range_error = header_range_error(stim_mem[i][127:0]);
        if (range_error > case_header_error)
          case_header_error = range_error;
      end
    end
    case_blocks = local_blocks;

    // expected stream length and entry counts
    expect_count = -1;
    for (int i = 0; i < EXPECT_MAX; i++)
      if (expect_mem[i][258]) begin
        expect_count = i;
        break;
      end
    if (expect_count <= 0) begin
      fail({"expected stream without an end line: ", name});
      finish_run();
    end
    entries = 0;
    total_entries = 0;
    sb_index = 0;
    for (int i = 0; i < expect_count; i++) begin
      for (int e = 0; e < 16; e++)
        if (expect_mem[i][16*e +: 16] != 16'h0000)
          entries++;
      if (expect_mem[i][256]) begin
        if (counts_mem[sb_index] != entries)
          fail($sformatf("%s: counts.hex gives %0d entries for superblock %0d, expect.hex %0d",
                         name, counts_mem[sb_index], sb_index, entries));
        total_entries += entries;
        sb_index++;
        entries = 0;
      end
    end
    if (counts_mem[sb_index] !== 32'h0001_0000)
      fail($sformatf("%s: counts.hex does not end after %0d superblocks", name, sb_index));

    // the model's own totals
    if (meta_mem[META_STIM_BEATS] != stim_count || meta_mem[META_EXPECT_BEATS] != expect_count
        || meta_mem[META_SUPERBLOCKS] != sb_index || meta_mem[META_SUPERBLOCKS] != case_superblocks
        || meta_mem[META_AREAS] != area_count || meta_mem[META_BLOCKS] != case_blocks
        || meta_mem[META_ENTRIES] != total_entries)
      fail($sformatf("%s: meta.hex disagrees with the case files (beats %0d/%0d, superblocks %0d, areas %0d, blocks %0d, entries %0d)",
                     name, stim_count, expect_count, case_superblocks, area_count, case_blocks,
                     total_entries));
    if ((meta_mem[META_BAD_HEADERS] != 0) != (case_header_error == 2)) begin
      $display("%s: %0d headers out of range in meta.hex, bench finds level %0d; ERRORS.HEADER not judged",
               name, meta_mem[META_BAD_HEADERS], case_header_error);
      case_header_error = 1;
    end
    $display("case %s: %0d beats in, %0d beats out, %0d blocks, %0d superblocks, %0d areas",
             name, stim_count, expect_count, case_blocks, case_superblocks, area_count);
  endtask

  // CODER SIDE
  // ac_ready follows a random pattern with occasional long stalls.
  always @(posedge clk) begin : coder_ready
    ready_random = xorshift(ready_random);
    if (stall_left > 0) begin
      stall_left--;
      ac_ready <= 1'b0;
    end else if (stall_per_mille > 0 && int'(ready_random[31:22]) < stall_per_mille) begin
      stall_left = 20 + int'(ready_random[7:0]);
      ac_ready <= 1'b0;
    end else begin
      ac_ready <= (ready_pct >= 100) || (int'(ready_random[15:0] % 100) < ready_pct);
    end
  end

  // core reset tracking
  int     core_reset_edges = 0;
  longint core_release_cycle = 0;
  longint ac_valid_run = 0;
  bit     core_judged = 1'b0;
  bit     stall_pending = 1'b0;
  logic [255:0] stall_data = '0;
  logic   stall_last = 1'b0;
  logic   link_prev = 1'b0;
  int     initial_grant = 0;
  bit     initial_grant_open = 1'b0;

  task automatic take_beat();
    logic [259:0] expected;
    if (expect_index >= expect_count) begin
      fail($sformatf("beat %0d beyond the expected stream of %s (ac_last %0b, data %h)",
                     expect_index, case_name, ac_last, ac_data));
      expect_index++;
      return;
    end
    expected = expect_mem[expect_index];
    take_cycle[expect_index] = cycle;
    if (ac_data !== expected[255:0] || ac_last !== expected[256]) begin
      for (int e = 0; e < 16; e++)
        if (ac_data[16*e +: 16] !== expected[16*e +: 16]) begin
          fail($sformatf("%s beat %0d entry %0d: expected %h, got %h", case_name, expect_index, e,
                         expected[16*e +: 16], ac_data[16*e +: 16]));
          break;
        end
      if (ac_last !== expected[256])
        fail($sformatf("%s beat %0d: expected ac_last %0b, got %0b", case_name, expect_index,
                       expected[256], ac_last));
      $display("  expected %h", expected[255:0]);
      $display("  got      %h", ac_data);
    end
    for (int e = 0; e < 16; e++)
      if (ac_data[16*e +: 16] != 16'h0000)
        sb_open_entries++;
    if (ac_last === 1'b1) begin
      if (sb_taken < COUNTS_MAX)
        sb_entries[sb_taken] = sb_open_entries;
      sb_taken++;
      sb_open_entries = 0;
    end
    expect_index++;
  endtask

  always @(posedge clk) begin : core_monitor
    if (rst_n !== 1'b1) begin
      if (core_reset_edges < 1000)
        core_reset_edges++;
    end else begin
      if (core_reset_edges > 0)
        core_release_cycle = cycle;
      core_reset_edges = 0;
    end
    if (core_reset_edges > RESET_EDGES)
      core_judged = 1'b1;

    if (core_judged) begin
      // known outputs
      if ($isunknown({q_credit, q_link_up, ac_valid, ac_link_up}))
        fail($sformatf("unknown link output: q_credit %b q_link_up %b ac_valid %b ac_link_up %b",
                       q_credit, q_link_up, ac_valid, ac_link_up));
      if (ac_valid === 1'b1 && $isunknown({ac_last, ac_data}))
        fail("unknown ac_data or ac_last while ac_valid");

      // outputs held in reset
      if (core_reset_edges > RESET_EDGES
          && (q_link_up !== 1'b0 || ac_valid !== 1'b0 || ac_link_up !== 1'b0 || q_credit !== 1'b0))
        fail($sformatf("core reset held %0d cycles: q_link_up %b ac_valid %b ac_link_up %b q_credit %b",
                       core_reset_edges, q_link_up, ac_valid, ac_link_up, q_credit));

      // coder link rules
      if (stall_pending && rst_n === 1'b1 && core_reset_edges == 0) begin
        if (ac_valid !== 1'b1)
          fail("ac_valid fell while the coder held ac_ready low");
        else if (ac_data !== stall_data || ac_last !== stall_last)
          fail("ac_data or ac_last changed while the coder held ac_ready low");
      end
      if (ac_valid === 1'b1 && ac_link_up !== 1'b1 && rst_n === 1'b1)
        fail("ac_valid while ac_link_up is low");
      if (ac_link_up === 1'b0)
        ac_link_low_seen = 1'b1;

      // quantizer link rules
      if (q_credit === 1'b1 && q_link_up !== 1'b1)
        fail("q_credit while q_link_up is low");
      if (link_must_stay_up && q_link_up !== 1'b1)
        fail("q_link_up fell during traffic");
      if (link_must_stay_down && q_link_up === 1'b1)
        link_must_stay_down = 1'b0;
      if (q_link_up === 1'b1 && link_prev !== 1'b1) begin
        if (cycle - core_release_cycle <= 16)
          fail($sformatf("q_link_up rose %0d cycles after the core reset ended", cycle - core_release_cycle));
        initial_grant = 0;
        initial_grant_open = 1'b1;
      end
      if (q_credit === 1'b1)
        last_credit_cycle = cycle;
      if (initial_grant_open && q_link_up === 1'b1) begin
        if (q_credit === 1'b1) begin
          initial_grant++;
          if (initial_grant == FIFO_DEPTH)
            initial_grant_open = 1'b0;
        end else if (initial_grant > 0) begin
          fail($sformatf("initial credit grant paused after %0d credits", initial_grant));
          initial_grant_open = 1'b0;
        end
      end

      // beats taken
      if (ac_valid === 1'b1 && ac_ready === 1'b1)
        take_beat();
    end

    ac_valid_run = (ac_valid === 1'b1) ? ac_valid_run + 1 : 0;
    stall_pending = core_judged && ac_valid === 1'b1 && ac_ready !== 1'b1;
    stall_data = ac_data;
    stall_last = ac_last;
    link_prev = q_link_up;
    sb_history[3] = sb_history[2];
    sb_history[2] = sb_history[1];
    sb_history[1] = sb_history[0];
    sb_history[0] = sb_taken;
  end

  // QUANTIZER SIDE
  // Sends a beat whenever it holds a credit and the throttle allows. It
  // follows the link rule: with q_link_up low it clears its credits, stops
  // and sends nothing, and the test decides where to go on.
  always @(posedge clk) begin : quantizer
    int available;
    bit send;
    bit area_held;
    quantizer_random = xorshift(quantizer_random);
    if (inject_beat) begin
      q_valid <= 1'b1;
      q_header <= inject_header;
      q_data <= inject_data;
      inject_beat = 1'b0;
    end else if (q_link_up !== 1'b1) begin
      q_credits = 0;
      if (q_enable && q_index > 0 && q_index < stim_count)
        q_link_lost = 1'b1;
      if (q_enable && q_index > 0)
        q_enable = 1'b0;
      q_valid <= 1'b0;
      q_header <= quantizer_random[0];
      q_data <= {4{quantizer_random}};
    end else begin
      available = q_credits + ((q_credit === 1'b1) ? 1 : 0);
      area_held = area_gap > 0 && q_area > 0 && q_area < area_count
                  && q_index == area_start[q_area] && cycle - q_last_send < area_gap;
      send = q_enable && q_index < stim_count && available > 0 && !area_held
             && (q_rate_pct >= 100 || int'(quantizer_random[23:8] % 100) < q_rate_pct);
      if (send) begin
        if (q_area < area_count && q_index == area_start[q_area])
          q_area++;
        q_last_send = cycle;
        q_valid <= 1'b1;
        q_header <= stim_mem[q_index][128];
        q_data <= stim_mem[q_index][127:0];
        if (stim_mem[q_index][128])
          q_headers_sent++;
        q_index++;
        available--;
      end else begin
        q_valid <= 1'b0;
        q_header <= quantizer_random[0];
        q_data <= {4{quantizer_random}};
      end
      q_credits = available;
      if (q_credits > FIFO_DEPTH)
        fail($sformatf("the quantizer holds %0d credits, more than the FIFO depth", q_credits));
    end
  end

  // AXI4-LITE MONITOR
  int  axi_reset_edges = 0;
  bit  axi_judged = 1'b0;
  int  write_addresses = 0;
  int  write_data = 0;
  int  write_responses = 0;
  int  read_addresses = 0;
  int  read_responses = 0;
  bit  b_stall = 1'b0;
  bit  r_stall = 1'b0;
  logic [1:0]  b_stall_resp = '0;
  logic [1:0]  r_stall_resp = '0;
  logic [31:0] r_stall_data = '0;

  always @(posedge s_axi_aclk) begin : axi_monitor
    int outstanding;
    if (s_axi_aresetn !== 1'b1) begin
      if (axi_reset_edges < 1000)
        axi_reset_edges++;
      if (axi_reset_edges > RESET_EDGES) begin
        axi_judged = 1'b1;
        if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
          fail($sformatf("register reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                         s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
      write_addresses = 0;
      write_data = 0;
      write_responses = 0;
      read_addresses = 0;
      read_responses = 0;
      b_stall = 1'b0;
      r_stall = 1'b0;
    end else begin
      axi_reset_edges = 0;
      if (axi_judged) begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
          fail("unknown AXI handshake output");
        if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
          fail("unknown bresp");
        if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata}))
          fail("unknown rresp or rdata");
        if (b_stall && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_stall_resp))
          fail("write response changed while bready was low");
        if (r_stall && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_stall_resp
                        || s_axi_rdata !== r_stall_data))
          fail("read response changed while rready was low");
        outstanding = ((write_addresses < write_data) ? write_addresses : write_data) - write_responses;
        if (s_axi_bvalid === 1'b1 && outstanding <= 0)
          fail("bvalid with no write outstanding");
        if (s_axi_rvalid === 1'b1 && read_addresses - read_responses <= 0)
          fail("rvalid with no read outstanding");
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        write_addresses++;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        write_data++;
      if (s_axi_bvalid === 1'b1 && s_axi_bready)
        write_responses++;
      if (s_axi_arvalid && s_axi_arready === 1'b1)
        read_addresses++;
      if (s_axi_rvalid === 1'b1 && s_axi_rready)
        read_responses++;
      b_stall = axi_judged && s_axi_bvalid === 1'b1 && !s_axi_bready;
      r_stall = axi_judged && s_axi_rvalid === 1'b1 && !s_axi_rready;
      b_stall_resp = s_axi_bresp;
      r_stall_resp = s_axi_rresp;
      r_stall_data = s_axi_rdata;
    end
  end

  // AXI4-LITE MASTER
  // The master drives a quarter of a clk period after each s_axi_aclk edge
  // and samples a quarter period before the next one. Blocking writes from
  // a task would otherwise race with the design's own edge.
  bit axi_read_busy = 1'b0;
  bit axi_write_busy = 1'b0;
  int read_sb_floor = 0;
  int read_sb_ceiling = 0;
  int read_blocks_floor = 0;
  int read_blocks_ceiling = 0;
  longint read_valid_run = 0;
  longint read_accept_cycle = 0;
  longint write_accept_cycle = 0;
  int response_delay_max = 2;

  task automatic axi_align();
    @(posedge s_axi_aclk);
    #(period_ns * 0.25);
  endtask

  task automatic axi_to_sample();
    #(period_ns * 1.5);
  endtask

  task automatic axi_to_drive();
    #(period_ns * 0.5);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response, output bit aborted);
    int waited;
    int ready_delay;
    while (axi_read_busy)
      @(posedge s_axi_aclk);
    axi_read_busy = 1'b1;
    aborted = 1'b0;
    data = '0;
    response = 2'bxx;
    axi_align();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    waited = 0;
    forever begin
      axi_to_sample();
      if (s_axi_aresetn !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (s_axi_arready === 1'b1)
        break;
      waited++;
      if (waited > 2000) begin
        fail($sformatf("no arready for a read of 0x%03h", address));
        aborted = 1'b1;
        break;
      end
      axi_to_drive();
    end
    read_accept_cycle = cycle;
    read_sb_floor = sb_history[3];
    read_blocks_floor = blocks_done;
    axi_to_drive();
    s_axi_arvalid = 1'b0;
    s_axi_araddr = misc_random[11:0];
    ready_delay = misc_range(response_delay_max + 1);
    waited = 0;
    while (!aborted) begin
      if (ready_delay == 0)
        s_axi_rready = 1'b1;
      else
        ready_delay--;
      axi_to_sample();
      if (s_axi_aresetn !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        axi_to_drive();
        break;
      end
      waited++;
      if (waited > 2000) begin
        fail($sformatf("no rvalid for a read of 0x%03h", address));
        aborted = 1'b1;
      end
      axi_to_drive();
    end
    read_sb_ceiling = sb_taken;
    read_blocks_ceiling = blocks_done + q_headers_sent;
    read_valid_run = ac_valid_run;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    axi_read_busy = 1'b0;
  endtask

  // data_lead > 0 presents the write data that many cycles before the
  // address, data_lead < 0 after it.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] value,
                           input logic [3:0] strobes, input int data_lead,
                           output logic [1:0] response, output bit aborted);
    int waited;
    int ready_delay;
    int address_wait;
    int data_wait;
    bit address_done;
    bit data_done;
    while (axi_write_busy)
      @(posedge s_axi_aclk);
    axi_write_busy = 1'b1;
    aborted = 1'b0;
    response = 2'bxx;
    address_wait = (data_lead > 0) ? data_lead : 0;
    data_wait = (data_lead < 0) ? -data_lead : 0;
    address_done = 1'b0;
    data_done = 1'b0;
    axi_align();
    waited = 0;
    while (!(address_done && data_done)) begin
      if (!address_done && address_wait == 0) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
      end
      if (!data_done && data_wait == 0) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = value;
        s_axi_wstrb = strobes;
      end
      if (address_wait > 0)
        address_wait--;
      if (data_wait > 0)
        data_wait--;
      axi_to_sample();
      if (s_axi_aresetn !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        data_done = 1'b1;
      if (address_done && data_done)
        write_accept_cycle = cycle;
      waited++;
      if (waited > 2000) begin
        fail($sformatf("write of 0x%03h not accepted", address));
        aborted = 1'b1;
        break;
      end
      axi_to_drive();
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = misc_random[27:16];
    s_axi_wdata = misc_random;
    ready_delay = misc_range(response_delay_max + 1);
    waited = 0;
    while (!aborted) begin
      if (ready_delay == 0)
        s_axi_bready = 1'b1;
      else
        ready_delay--;
      axi_to_sample();
      if (s_axi_aresetn !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        response = s_axi_bresp;
        axi_to_drive();
        break;
      end
      waited++;
      if (waited > 2000) begin
        fail($sformatf("no bvalid for a write of 0x%03h", address));
        aborted = 1'b1;
      end
      axi_to_drive();
    end
    s_axi_bready = 1'b0;
    axi_write_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit aborted;
    axi_read(address, data, response, aborted);
    if (aborted)
      fail($sformatf("read of 0x%03h ended without a response", address));
    else if (response !== RESP_OKAY)
      fail($sformatf("read of 0x%03h answered %0d", address, response));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h: expected %h (mask %h), got %h", address, expected, mask, data));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value,
                           input logic [3:0] strobes = 4'hF);
    logic [1:0] response;
    bit aborted;
    axi_write(address, value, strobes, misc_range(5) - 2, response, aborted);
    if (aborted)
      fail($sformatf("write of 0x%03h ended without a response", address));
    else if (response !== RESP_OKAY)
      fail($sformatf("write of 0x%03h answered %0d", address, response));
  endtask

  // REGISTER MONITOR
  // Reads SB_COUNT, BLOCKS and STATUS in turn while traffic runs. Each
  // value must lie between what the bench had seen a few cycles before the
  // read was accepted and what it has seen by the response.
  bit register_monitor_on = 1'b0;
  bit register_monitor_running = 1'b0;
  logic [31:0] blocks_last_read = '0;

  function automatic void check_sb_count(logic [31:0] data, int floor, int ceiling);
    int finished_count;
    finished_count = int'(data[31:16]);
    if (finished_count < floor % 65536 || finished_count > ceiling)
      fail($sformatf("SB_COUNT gives %0d superblocks, expected %0d to %0d", finished_count, floor,
                     ceiling));
    else if (finished_count == 0 && data[15:0] !== 16'd0)
      fail($sformatf("SB_COUNT gives %0d entries before any superblock", data[15:0]));
    else if (finished_count > 0 && finished_count <= COUNTS_MAX
             && int'(data[15:0]) != sb_entries[finished_count - 1])
      fail($sformatf("SB_COUNT gives %0d entries for superblock %0d, expected %0d", data[15:0],
                     finished_count - 1, sb_entries[finished_count - 1]));
  endfunction

  task automatic register_monitor();
    logic [31:0] data;
    logic [1:0] response;
    logic [11:0] address;
    bit aborted;
    int turn;
    register_monitor_running = 1'b1;
    turn = 0;
    while (register_monitor_on && !finished) begin
      address = (turn == 0) ? REG_SB_COUNT : (turn == 1) ? REG_BLOCKS : REG_STATUS;
      axi_read(address, data, response, aborted);
      if (!aborted && response !== RESP_OKAY)
        fail($sformatf("read of 0x%03h in traffic answered %0d", address, response));
      else if (!aborted && turn == 0)
        check_sb_count(data, read_sb_floor, read_sb_ceiling);
      else if (!aborted && turn == 1) begin
        if (data < read_blocks_floor || data > read_blocks_ceiling || data < blocks_last_read)
          fail($sformatf("BLOCKS gives %0d, expected %0d to %0d and at least the %0d read before",
                         data, read_blocks_floor, read_blocks_ceiling, blocks_last_read));
        blocks_last_read = data;
      end else if (!aborted) begin
        if (data[31:5] !== 27'd0)
          fail($sformatf("STATUS reserved bits set: %h", data));
        if (header_error_seen && data[STATUS_ERROR] !== 1'b1)
          fail($sformatf("STATUS %h without ERROR after a stream with a header error", data));
        if (!(header_error_seen || header_error_unsure || link_error_expected || case_header_error != 0)
            && data[STATUS_ERROR] !== 1'b0)
          fail($sformatf("STATUS %h shows ERROR with no error provoked", data));
        if (link_must_stay_up && data[2:0] !== 3'b001)
          fail($sformatf("STATUS %h while the link is up and no BIST is requested", data));
        if (read_valid_run > (cycle - read_accept_cycle) + 8 && data[STATUS_IDLE] !== 1'b0)
          fail($sformatf("STATUS %h shows the core idle while beats wait on the coder link", data));
      end
      turn = (turn + 1) % 3;
      repeat (misc_range(6)) @(posedge s_axi_aclk);
    end
    register_monitor_running = 1'b0;
  endtask

  task automatic start_register_monitor();
    register_monitor_on = 1'b1;
    if (!register_monitor_running)
      fork
        register_monitor();
      join_none
  endtask

  task automatic stop_register_monitor();
    register_monitor_on = 1'b0;
    while (register_monitor_running)
      @(posedge s_axi_aclk);
  endtask

  // TAP MASTER
  // TCK runs only inside these tasks, on a 20 ns grid offset by 3.3 ns from
  // clk, so it is stopped whenever no scan is under way.
  bit tap_at_reset = 1'b1;

  task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
    real now;
    real next;
    now = $realtime;
    next = 3.3 + 20.0 * $ceil((now - 3.3 - 0.001) / 20.0);
    if (next > now)
      #(next - now);
    tap_tms = tms;
    tap_tdi = tdi;
    #10.0;
    tdo = tap_tdo;
    tap_tck = 1'b1;
    #10.0;
    tap_tck = 1'b0;
  endtask

  task automatic tap_idle(int steps);
    logic tdo;
    tap_at_reset = 1'b0;
    repeat (steps)
      tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_reset_by_tms();
    logic tdo;
    repeat (5)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_at_reset = 1'b0;
  endtask

  // Both scans end in Run-Test/Idle, and start there or in Test-Logic-Reset.
  task automatic leave_tap_reset();
    logic tdo;
    if (tap_at_reset)
      tap_step(1'b0, 1'b0, tdo);
    tap_at_reset = 1'b0;
  endtask

  task automatic ir_scan(input logic [3:0] code);
    logic tdo;
    logic [3:0] captured;
    leave_tap_reset();
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (captured !== IR_CAPTURE)
      fail($sformatf("Capture-IR shifted out %b, expected %b", captured, IR_CAPTURE));
  endtask

  // pause_after > 0 leaves Shift-DR after that many bits for two cycles in
  // Pause-DR and comes back through Exit2-DR.
  task automatic dr_scan(input int length, input logic [63:0] data_in, output logic [63:0] data_out,
                         input int pause_after = 0);
    logic tdo;
    data_out = '0;
    leave_tap_reset();
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1 || i == pause_after - 1, data_in[i], tdo);
      data_out[i] = tdo;
      if (i == pause_after - 1 && i != length - 1) begin
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
      end
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if ($isunknown(data_out))
      fail($sformatf("unknown tap_tdo in a data scan: %b", data_out));
  endtask

  task automatic expect_idcode(string when);
    logic [63:0] captured;
    dr_scan(32, 64'hFFFF_FFFF, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE read %h, expected %h", when, captured[31:0], IDCODE_VALUE));
  endtask

  // One-bit bypass: the bits come out one place late, after a captured 0.
  task automatic expect_bypass(string when);
    logic [63:0] pattern;
    logic [63:0] captured;
    pattern = 64'h0000_0000_00B5_9E6D;
    dr_scan(24, pattern, captured);
    if (captured[23:0] !== {pattern[22:0], 1'b0})
      fail($sformatf("%s: bypass returned %h for %h", when, captured[23:0], pattern[23:0]));
  endtask

  task automatic read_bist_status(output logic [9:0] status);
    logic [63:0] captured;
    dr_scan(10, 64'd0, captured);
    status = captured[9:0];
  endtask

  task automatic set_bist_request(input bit value);
    logic [63:0] captured;
    ir_scan(IR_BIST_START);
    dr_scan(1, {63'd0, value}, captured);
  endtask

  task automatic trst_pulse();
    #7.1;
    tap_trst_n = 1'b0;
    #40.0;
    tap_trst_n = 1'b1;
    tap_at_reset = 1'b1;
    #7.0;
  endtask

  // RESETS
  task automatic core_reset_assert();
    #(period_ns * 0.3);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    #(period_ns * 0.4);
    rst_n = 1'b1;
    sb_taken = 0;
    sb_open_entries = 0;
    blocks_done = 0;
    header_error_seen = 1'b0;
    header_error_unsure = 1'b0;
    link_error_expected = 1'b0;
    blocks_last_read = '0;
    foreach (sb_history[i])
      sb_history[i] = 0;
  endtask

  task automatic register_reset_pulse(int aclk_cycles);
    #(period_ns * 0.7);
    s_axi_aresetn = 1'b0;
    repeat (aclk_cycles)
      @(posedge s_axi_aclk);
    #(period_ns * 0.6);
    s_axi_aresetn = 1'b1;
  endtask

  task automatic wait_link_up(int limit);
    int waited;
    waited = 0;
    while (q_link_up !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("q_link_up not high within %0d cycles", limit));
        finish_run();
      end
    end
  endtask

  // The resets start high and fall a moment later. A reset that is low
  // from time 0 makes no falling edge, so flops cleared only by that edge
  // (the TAP's, with TCK stopped) would keep their random start.
  task automatic power_up();
    #(period_ns * 0.2);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    tap_trst_n = 1'b0;
    repeat (20)
      @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    tap_trst_n = 1'b1;
    wait_link_up(200);
  endtask

  // TRAFFIC
  task automatic start_traffic();
    expect_index = 0;
    sb_open_entries = 0;
    q_index = 0;
    q_headers_sent = 0;
    q_link_lost = 1'b0;
    q_area = 0;
    q_enable = 1'b1;
  endtask

  task automatic wait_stream_done(int limit);
    longint start;
    start = cycle;
    while (expect_index < expect_count || q_index < stim_count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: stream incomplete after %0d cycles, %0d of %0d beats in, %0d of %0d out",
                       case_name, limit, q_index, stim_count, expect_index, expect_count));
        finish_run();
      end
    end
    repeat (40)
      @(posedge clk);
    q_enable = 1'b0;
    blocks_done += case_blocks;
    if (case_header_error == 2)
      header_error_seen = 1'b1;
    else if (case_header_error == 1)
      header_error_unsure = 1'b1;
  endtask

  task automatic run_case(string name, int limit);
    load_case(name);
    start_traffic();
    wait_stream_done(limit);
  endtask

  task automatic check_counters();
    logic [31:0] data;
    logic [31:0] expected_errors;
    logic [31:0] error_mask;
    reg_read(REG_SB_COUNT, data);
    check_sb_count(data, sb_taken, sb_taken);
    reg_expect(REG_BLOCKS, blocks_done);
    expected_errors = {29'd0, 1'b0, link_error_expected, header_error_seen};
    error_mask = header_error_unsure ? 32'hFFFF_FFFE : 32'hFFFF_FFFF;
    reg_read(REG_ERRORS, data);
    if ((data & error_mask) !== (expected_errors & error_mask))
      fail($sformatf("ERRORS %h, expected %h (mask %h)", data, expected_errors, error_mask));
    reg_expect(REG_STATUS, {27'd0, |data[2:0], 4'h9});
    reg_read(REG_LAT_MAX, data);
    if (data > LATENCY_MAX)
      fail($sformatf("LAT_MAX %0d, above the bound of %0d cycles", data, LATENCY_MAX));
  endtask

  // Positions per cycle over the beats that meta.hex names.
  task automatic report_rate(string figure);
    int positions;
    int first_beat;
    int last_beat;
    longint cycles;
    real rate;
    positions = int'(meta_mem[META_POSITIONS]);
    first_beat = int'(meta_mem[META_FIRST_BEAT]);
    last_beat = int'(meta_mem[META_LAST_BEAT]);
    if (first_beat >= last_beat || last_beat >= expect_count || positions == 0) begin
      fail($sformatf("%s: meta.hex gives no measuring window (%0d positions, beats %0d to %0d)",
                     case_name, positions, first_beat, last_beat));
      return;
    end
    cycles = take_cycle[last_beat] - take_cycle[first_beat];
    rate = real'(positions) / real'(cycles);
    $display("%s: %0d positions in %0d cycles, beats %0d to %0d", case_name, positions, cycles,
             first_beat, last_beat);
    $display("FIGURE %s %0.3f", figure, rate);
  endtask

  // WORKLOAD
  task automatic test_workload();
    logic [31:0] latency;
    ready_pct = 100;
    q_rate_pct = 100;
    link_must_stay_up = 1'b1;
    start_register_monitor();
    run_case("workload", 40000);
    report_rate("positions_per_cycle");
    stop_register_monitor();
    reg_read(REG_LAT_MAX, latency);
    $display("FIGURE latency_cycles %0d", latency[3:0]);
    if (latency[31:4] !== 28'd0)
      fail($sformatf("LAT_MAX reserved bits set: %h", latency));
    if (latency[3:0] == 4'd0 || latency > LATENCY_MAX)
      fail($sformatf("LAT_MAX %0d after traffic, expected 1 to %0d", latency, LATENCY_MAX));
    check_counters();
  endtask

  // MIXED
  task automatic test_mixed();
    ready_pct = 100;
    q_rate_pct = 100;
    link_must_stay_up = 1'b1;
    start_register_monitor();
    run_case("mixed", 40000);
    stop_register_monitor();
    check_counters();
  endtask

  // STALLS
  task automatic test_stalls();
    longint quiet;
    ready_pct = 55;
    stall_per_mille = 4;
    q_rate_pct = 60;
    link_must_stay_up = 1'b1;
    start_register_monitor();
    run_case("stalls", 80000);

    // a coder stall long enough to fill the level plane and the FIFO
    ready_pct = 70;
    stall_per_mille = 2;
    q_rate_pct = 90;
    load_case("mixed");
    start_traffic();
    while (expect_index < expect_count / 4)
      @(posedge clk);
    stall_left = 4000;
    repeat (3900)
      @(posedge clk);
    quiet = cycle - last_credit_cycle;
    if (quiet < 500 || q_index >= stim_count)
      fail($sformatf("a 4,000-cycle coder stall left the credits flowing (last credit %0d cycles ago)",
                     quiet));
    wait_stream_done(80000);
    stop_register_monitor();
    check_counters();
  endtask

  // BIG LEVELS
  task automatic test_biglevels();
    ready_pct = 100;
    q_rate_pct = 100;
    link_must_stay_up = 1'b1;
    start_register_monitor();
    run_case("biglevels", 40000);
    ready_pct = 50;
    stall_per_mille = 3;
    q_rate_pct = 70;
    start_traffic();
    wait_stream_done(80000);
    stop_register_monitor();
    check_counters();
  endtask

  // FULL BLOCKS AND SMALL BLOCKS
  task automatic test_eobfull();
    ready_pct = 100;
    q_rate_pct = 100;
    link_must_stay_up = 1'b1;
    start_register_monitor();
    run_case("eobfull", 40000);
    run_case("small", 40000);
    report_rate("small_block_positions_per_cycle");
    stop_register_monitor();
    check_counters();
  endtask

  // ONE AREA AT A TIME
  // Each area waits until the one before is coded, so the third that takes
  // the last area fills only after the first third's passes are done, and
  // the stream ends with that third. The core must then read as idle.
  task automatic test_thirds();
    ready_pct = 100;
    q_rate_pct = 100;
    area_gap = 800;
    link_must_stay_up = 1'b1;
    start_register_monitor();
    run_case("thirds", 20000);
    stop_register_monitor();
    area_gap = 0;
    check_counters();
  endtask

  // CORE RESET
  task automatic test_core_reset();
    int reset_at;
    ready_pct = 80;
    q_rate_pct = 100;
    link_must_stay_up = 1'b1;
    load_case("reset_a");
    start_traffic();

    // stop in the middle of a superblock
    reset_at = (expect_count > 6) ? expect_count / 2 : 2;
    while (!(expect_index >= reset_at && expect_index < expect_count
             && expect_mem[expect_index - 1][256] == 1'b0 && ac_valid === 1'b1)) begin
      @(posedge clk);
      if (expect_index >= expect_count) begin
        fail("reset_a ended before a partial superblock was seen");
        finish_run();
      end
    end
    $display("core reset after %0d of %0d beats of reset_a", expect_index, expect_count);
    link_must_stay_up = 1'b0;
    core_reset_assert();

    // an access during the core reset
    reg_write(REG_SCRATCH, 32'h5A5A_0F0F);
    reg_expect(REG_SCRATCH, 32'h5A5A_0F0F);
    reg_expect(REG_SB_COUNT, 32'd0);
    reg_expect(REG_BLOCKS, 32'd0);
    reg_expect(REG_LAT_MAX, 32'd0);
    reg_expect(REG_ERRORS, 32'd0);
    if (rst_n !== 1'b0)
      fail("the core reset ended before the register checks");
    while (core_reset_edges <= RESET_EDGES + 1)
      @(posedge clk);
    if (!q_link_lost && q_index < stim_count)
      fail("the quantizer model did not see the link fall");

    // switch to the second stream while the link is down
    load_case("reset_b");
    expect_index = 0;
    q_index = 0;
    q_headers_sent = 0;
    q_link_lost = 1'b0;
    sb_open_entries = 0;
    q_enable = 1'b1;
    repeat (12)
      @(posedge clk);
    core_reset_release();
    wait_link_up(400);
    link_must_stay_up = 1'b1;
    start_register_monitor();
    wait_stream_done(40000);
    stop_register_monitor();
    check_counters();
    reg_expect(REG_SCRATCH, 32'h5A5A_0F0F);
  endtask

  // REGISTER RESET
  task automatic test_reg_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    ready_pct = 90;
    q_rate_pct = 100;
    link_must_stay_up = 1'b1;

    // idle bank: written, left alone, then reset
    reg_write(REG_SCRATCH, 32'hC0DE_1234);
    reg_write(REG_CTRL, 32'h0000_0001);
    reg_expect(REG_CTRL, 32'h0000_0001);
    reg_write(REG_CTRL, 32'h0000_0000);
    reg_write(REG_SCRATCH, 32'h8765_4321);
    repeat (64)
      @(posedge s_axi_aclk);
    register_reset_pulse(6);
    reg_expect(REG_SCRATCH, 32'd0);
    reg_expect(REG_CTRL, 32'd0);

    // mid-traffic, with a write in progress
    load_case("mixed");
    start_traffic();
    while (expect_index < expect_count / 3)
      @(posedge clk);
    reg_write(REG_SCRATCH, 32'h0BAD_F00D);
    reg_write(REG_CTRL, 32'h0000_0001);
    fork
      begin
        axi_write(REG_SCRATCH, 32'hFFFF_FFFF, 4'hF, -40, response, aborted);
        if (!aborted)
          fail("a write in progress during the register reset was answered");
      end
      begin
        repeat (6)
          @(posedge s_axi_aclk);
        register_reset_pulse(5);
      end
    join

    // first access after the release
    fork
      reg_expect(REG_CTRL, 32'd0);
      begin
        axi_write(REG_SCRATCH, 32'h1357_9BDF, 4'hF, 0, response, aborted);
        if (aborted || response !== RESP_OKAY)
          fail("first write after the register reset failed");
      end
    join
    reg_expect(REG_SCRATCH, 32'h1357_9BDF);
    reg_expect(REG_CTRL, 32'd0);
    reg_write(REG_SCRATCH, 32'h2468_ACE0);
    reg_expect(REG_SCRATCH, 32'h2468_ACE0);

    // a read in the first cycle, again with the bank idle
    repeat (64)
      @(posedge s_axi_aclk);
    register_reset_pulse(3);
    reg_expect(REG_SCRATCH, 32'd0);

    // LAT_MAX belongs to the core, so a register reset must keep it
    reg_read(REG_LAT_MAX, data);
    start_register_monitor();
    wait_stream_done(40000);
    stop_register_monitor();
    register_reset_pulse(4);
    reg_read(REG_LAT_MAX, data);
    if (data == 32'd0 || data > LATENCY_MAX)
      fail($sformatf("LAT_MAX %0d after traffic and a register reset, expected 1 to %0d", data,
                     LATENCY_MAX));
    check_counters();
  endtask

  // TAP
  task automatic test_tap();
    logic [63:0] captured;
    logic [9:0] status;

    // reset with TCK stopped, then scans from the first edge
    tap_idle(1);
    ir_scan(IR_BYPASS);
    trst_pulse();
    tap_idle(1);
    expect_idcode("after tap_trst_n with TCK stopped");
    ir_scan(IR_BYPASS);
    expect_bypass("BYPASS");
    trst_pulse();
    tap_idle(1);
    ir_scan(IR_IDCODE);
    expect_idcode("IDCODE from the first TCK edge");

    // a data scan through Pause-DR
    ir_scan(IR_IDCODE);
    dr_scan(40, 64'h0000_0000_0000_005A, captured, 13);
    if (captured[39:0] !== {8'h5A, IDCODE_VALUE})
      fail($sformatf("IDCODE scan through Pause-DR read %h", captured[39:0]));

    // register lengths
    ir_scan(IR_IDCODE);
    dr_scan(48, 64'h0000_0000_0000_9C3A, captured);
    if (captured[47:0] !== {16'h9C3A, IDCODE_VALUE})
      fail($sformatf("IDCODE register is not 32 bits: %h", captured[47:0]));
    ir_scan(IR_BIST_STATUS);
    dr_scan(16, 64'h0000_0000_0000_A5C3, captured);
    if (captured[15:0] !== {6'b000011, 10'd0})
      fail($sformatf("BIST_STATUS register is not 10 bits: %h", captured[15:0]));
    ir_scan(IR_BIST_START);
    dr_scan(4, 64'h0000_0000_0000_0002, captured);
    if (captured[3:0] !== 4'b0100)
      fail($sformatf("BIST_START register is not 1 bit: %b", captured[3:0]));

    // other codes
    ir_scan(4'b0000);
    expect_bypass("code 0000");
    ir_scan(4'b1010);
    expect_bypass("code 1010");
    ir_scan(IR_BIST_START);
    dr_scan(1, 64'd0, captured);
    if (captured[0] !== 1'b0)
      fail("BIST_START captured a request after reset");
    ir_scan(IR_BIST_STATUS);
    read_bist_status(status);
    if (status !== 10'd0)
      fail($sformatf("BIST_STATUS %b before any BIST run", status));

    // scan mode cleared by either TAP reset
    ir_scan(IR_SCAN_MODE);
    expect_bypass("SCAN_MODE");
    tap_reset_by_tms();
    expect_idcode("after a TMS reset from SCAN_MODE");
    ir_scan(IR_SCAN_MODE);
    expect_bypass("SCAN_MODE again");
    trst_pulse();
    tap_idle(1);
    expect_idcode("after tap_trst_n from SCAN_MODE");

    // TAP reset alone in mid-traffic
    ready_pct = 85;
    q_rate_pct = 100;
    link_must_stay_up = 1'b1;
    start_register_monitor();
    load_case("reset_b");
    start_traffic();
    ir_scan(IR_BYPASS);
    while (expect_index < expect_count / 2)
      @(posedge clk);
    trst_pulse();
    tap_idle(1);
    expect_idcode("after tap_trst_n in mid-traffic");
    tap_reset_by_tms();
    wait_stream_done(40000);
    stop_register_monitor();
    check_counters();
  endtask

  // BIST
  // Polls BIST_STATUS until done, with q_link_up held low until the link
  // rises. A done bit left from an earlier run counts only after a poll has
  // shown it clear, since it holds until the next start.
  task automatic run_bist(input bit done_before, output logic [9:0] status, output longint elapsed);
    longint requested;
    logic [31:0] data;
    bit link_seen_up;
    bit started;
    set_bist_request(1'b1);
    requested = cycle;
    if (q_link_up !== 1'b0)
      fail("q_link_up high after the BIST request");
    link_must_stay_down = 1'b1;
    ac_link_low_seen = 1'b0;
    reg_read(REG_STATUS, data);
    if (data[STATUS_LINK_UP] !== 1'b0 || (data[STATUS_BIST_PENDING] | data[STATUS_BIST_RUNNING]) !== 1'b1)
      fail($sformatf("STATUS %h while BIST is requested", data));
    ir_scan(IR_BIST_STATUS);
    status = '0;
    started = !done_before;
    link_seen_up = 1'b0;
    while (!(status[0] === 1'b1 && started)) begin
      if (!link_must_stay_down && !link_seen_up) begin
        link_seen_up = 1'b1;
        #300.0;
      end
      read_bist_status(status);
      if (status[0] === 1'b0)
        started = 1'b1;
      if (link_seen_up && !(status[0] === 1'b1 && started))
        fail("q_link_up rose before BIST was done");
      if (cycle - requested > BIST_MAX_CYCLES) begin
        fail($sformatf("BIST not done %0d cycles after the request", cycle - requested));
        finish_run();
      end
    end
    elapsed = cycle - requested;
    link_must_stay_down = 1'b0;
    if (!ac_link_low_seen)
      fail("ac_link_up stayed high while BIST owned the macros");
    $display("BIST done within %0d cycles, status %b", elapsed, status);
  endtask

  task automatic test_bist();
    logic [9:0] status;
    logic [63:0] captured;
    longint elapsed;
    logic [31:0] data;
    int reset_at;

    ir_scan(IR_BIST_STATUS);
    read_bist_status(status);
    if (status !== 10'd0)
      fail($sformatf("BIST_STATUS %b before the run", status));

    // a beat sent against the link rule while BIST is requested
    fork
      run_bist(1'b0, status, elapsed);
      begin
        repeat (200)
          @(posedge clk);
        while (q_link_up !== 1'b0)
          @(posedge clk);
        inject_beat = 1'b1;
        link_error_expected = 1'b1;
      end
    join
    if (status[9:1] !== 9'd0)
      fail($sformatf("BIST fail flags %b with no fault", status[9:1]));

    // the request stays high, so no later reset may start BIST again
    wait_link_up(3000);
    reg_expect(REG_STATUS, 32'h0000_0019);
    reg_expect(REG_ERRORS, 32'h0000_0002);
    reg_write(REG_ERRORS, 32'h0000_0002);
    reg_expect(REG_ERRORS, 32'h0000_0000);
    link_error_expected = 1'b0;

    // a request that waits for a busy core, whose partial output must be
    // a prefix of the expected stream
    set_bist_request(1'b0);
    ready_pct = 0;
    q_rate_pct = 100;
    load_case("reset_b");
    start_traffic();
    repeat (600)
      @(posedge clk);
    fork
      run_bist(1'b1, status, elapsed);
      begin
        while (q_link_up !== 1'b0)
          @(posedge clk);
        repeat (100)
          @(posedge clk);
        reg_expect(REG_STATUS, 32'h0000_0002);
        repeat (400)
          @(posedge clk);
        reg_expect(REG_STATUS, 32'h0000_0002);
        ready_pct = 100;
      end
    join
    if (status[9:1] !== 9'd0)
      fail($sformatf("BIST fail flags %b with no fault", status[9:1]));
    wait_link_up(3000);

    // traffic, then a core reset alone in mid-traffic
    ready_pct = 90;
    q_rate_pct = 100;
    link_must_stay_up = 1'b1;
    load_case("reset_b");
    start_traffic();
    reset_at = expect_count / 2;
    while (expect_index < reset_at)
      @(posedge clk);
    link_must_stay_up = 1'b0;
    core_reset_assert();
    while (core_reset_edges <= RESET_EDGES + 1)
      @(posedge clk);
    start_traffic();
    repeat (12)
      @(posedge clk);
    core_reset_release();
    wait_link_up(400);
    link_must_stay_up = 1'b1;
    start_register_monitor();
    read_bist_status(status);
    if (status !== 10'd0)
      fail($sformatf("BIST_STATUS %b after a core reset with the request held", status));
    wait_stream_done(40000);
    check_counters();
    ir_scan(IR_BIST_START);
    dr_scan(1, 64'd1, captured);
    if (captured[0] !== 1'b1)
      fail("BIST_START did not capture the held request");

    // TAP reset alone in mid-traffic drops the request
    start_traffic();
    while (expect_index < expect_count / 2)
      @(posedge clk);
    trst_pulse();
    tap_idle(1);
    wait_stream_done(40000);
    stop_register_monitor();
    ir_scan(IR_BIST_STATUS);
    read_bist_status(status);
    if (status !== 10'd0)
      fail($sformatf("BIST_STATUS %b after a TAP reset", status));
    ir_scan(IR_BIST_START);
    dr_scan(1, 64'd0, captured);
    if (captured[0] !== 1'b0)
      fail("the BIST request survived a TAP reset");
    check_counters();

    // a TMS reset clears the request as well
    link_must_stay_up = 1'b0;
    run_bist(1'b0, status, elapsed);
    if (status[9:1] !== 9'd0)
      fail($sformatf("BIST fail flags %b with no fault", status[9:1]));
    tap_reset_by_tms();
    ir_scan(IR_BIST_START);
    dr_scan(1, 64'd0, captured);
    if (captured[0] !== 1'b0)
      fail("the BIST request survived five TCK cycles with TMS high");
  endtask

  // BIST WITH A STUCK BIT
  task automatic bist_with_fault(string scope, int bit_index, bit value, int macro, bit done_before);
    logic [9:0] status;
    logic [9:0] expected;
    longint elapsed;
    lmc_fault_pkg::stuck_scope = scope;
    lmc_fault_pkg::stuck_bit = bit_index;
    lmc_fault_pkg::stuck_value = value;
    repeat (4)
      @(posedge clk);
    set_bist_request(1'b0);
    tap_idle(4);
    run_bist(done_before, status, elapsed);
    expected = 10'd1 | (10'd1 << (macro + 1));
    if (status !== expected)
      fail($sformatf("%s stuck: BIST_STATUS %b, expected %b", scope, status, expected));
    lmc_fault_pkg::stuck_scope = "";
  endtask

  task automatic test_bist_fault();
    logic [9:0] status;
    bist_with_fault("u_bank1", 37, 1'b1, 8, 1'b0);
    wait_link_up(3000);
    bist_with_fault("u_third1_odd", 100, 1'b0, 3, 1'b1);

    // a core reset clears done and the flags
    wait_link_up(3000);
    core_reset_assert();
    repeat (10)
      @(posedge clk);
    core_reset_release();
    wait_link_up(400);
    ir_scan(IR_BIST_STATUS);
    read_bist_status(status);
    if (status !== 10'd0)
      fail($sformatf("BIST_STATUS %b after a core reset", status));
  endtask

  // REGISTERS
  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [1:0] response;
    bit aborted;
    bit area_found;
    int index_at_write;
    int stop_index;
    int header_index;

    // identification and reset values
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 32'd0);
    reg_expect(REG_SCRATCH, 32'd0);
    reg_expect(REG_STATUS, 32'h0000_0009);
    reg_expect(REG_ERRORS, 32'd0);
    reg_expect(REG_SB_COUNT, 32'd0);
    reg_expect(REG_LAT_MAX, 32'd0);
    reg_expect(REG_BLOCKS, 32'd0);

    // byte strobes and reserved bits
    reg_write(REG_SCRATCH, 32'hFFFF_FFFF);
    reg_write(REG_SCRATCH, 32'h1234_5678, 4'b0101);
    reg_expect(REG_SCRATCH, 32'hFF34_FF78);
    reg_write(REG_SCRATCH, 32'hA5C3_0000, 4'b1010);
    reg_expect(REG_SCRATCH, 32'hA534_0078);
    reg_write(REG_SCRATCH, 32'h0000_0000, 4'b0000);
    reg_expect(REG_SCRATCH, 32'hA534_0078);
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, 32'd0);
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE);

    // unmapped addresses
    for (int i = 0; i < 6; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h020 : (i == 1) ? 12'h03C : (i == 2) ? 12'h800 : (i == 3) ? 12'hFFC
                : (i == 4) ? 12'h00A : 12'h005;
      axi_read(address, data, response, aborted);
      if (aborted || response !== RESP_SLVERR || data !== 32'd0)
        fail($sformatf("read of unmapped 0x%03h: response %0d data %h", address, response, data));
      axi_write(address, 32'hFFFF_FFFF, 4'hF, i % 4 - 2, response, aborted);
      if (aborted || response !== RESP_SLVERR)
        fail($sformatf("write of unmapped 0x%03h: response %0d", address, response));
    end
    reg_expect(REG_SCRATCH, 32'hA534_0078);
    reg_expect(REG_CTRL, 32'd0);

    // a read and a write of one address accepted together
    for (int attempt = 0; attempt < 2; attempt++) begin
      old_value = (attempt == 0) ? 32'hA534_0078 : 32'h600D_CAFE;
      fork
        reg_expect(REG_SCRATCH, old_value);
        begin
          axi_write(REG_SCRATCH, (attempt == 0) ? 32'h600D_CAFE : 32'h0C0F_FEE0, 4'hF, 0, response,
                    aborted);
          if (aborted || response !== RESP_OKAY)
            fail("write beside a read was not answered OKAY");
        end
      join
      if (read_accept_cycle != write_accept_cycle)
        fail($sformatf("read accepted in cycle %0d and write in %0d, not together",
                       read_accept_cycle, write_accept_cycle));
    end
    reg_expect(REG_SCRATCH, 32'h0C0F_FEE0);
    overlapped_writes(32'h1111_2222, 32'h3333_4444);

    // ERRORS from an out-of-range header, cleared by writing one
    header_only_superblock();
    reg_expect(REG_ERRORS, 32'h0000_0001);
    reg_write(REG_ERRORS, 32'h0000_0006);
    reg_expect(REG_ERRORS, 32'h0000_0001);
    reg_write(REG_ERRORS, 32'h0000_0001);
    reg_expect(REG_ERRORS, 32'h0000_0000);
    header_error_seen = 1'b0;
    reg_expect(REG_SB_COUNT, {16'd1, 16'd2});
    reg_expect(REG_BLOCKS, 32'd2);

    // DRAIN stops credits at the next area boundary
    ready_pct = 100;
    q_rate_pct = 100;
    link_must_stay_up = 1'b1;
    load_case("mixed");
    if (area_count < 3) begin
      fail("the mixed case has too few areas to test DRAIN");
      finish_run();
    end
    start_traffic();
    while (q_index < area_start[1] + 1)
      @(posedge clk);
    index_at_write = q_index;
    reg_write(REG_CTRL, 32'h0000_0001);
    while (cycle - last_credit_cycle < 400) begin
      @(posedge clk);
      if (q_index >= stim_count) begin
        fail("DRAIN never stopped the credits");
        break;
      end
    end
    stop_index = q_index;
    if (q_credits != 0)
      fail($sformatf("credits stopped with %0d still held", q_credits));
    area_found = 1'b0;
    for (int a = 0; a < area_count; a++) begin
      header_index = area_start[a];
      if (header_index < stop_index && stop_index - header_index - 1 <= FIFO_DEPTH
          && header_index + FIFO_DEPTH + 1 >= index_at_write)
        area_found = 1'b1;
    end
    $display("DRAIN written at beat %0d, credits stopped at beat %0d", index_at_write, stop_index);
    if (!area_found) begin
      fail($sformatf("DRAIN written at beat %0d stopped the credits at beat %0d, not within %0d beats of an area start",
                     index_at_write, stop_index, FIFO_DEPTH));
      for (int a = 0; a < area_count; a++)
        $display("  area %0d starts at beat %0d", a, area_start[a]);
    end
    reg_expect(REG_CTRL, 32'd1);
    reg_write(REG_CTRL, 32'd0);
    start_register_monitor();
    wait_stream_done(40000);
    stop_register_monitor();

    // LAT_MAX cleared by its read
    reg_read(REG_LAT_MAX, data);
    if (data == 32'd0 || data > LATENCY_MAX)
      fail($sformatf("LAT_MAX %0d after traffic, expected 1 to %0d", data, LATENCY_MAX));
    reg_expect(REG_LAT_MAX, 32'd0);
    check_counters();

    // a beat against a full FIFO sets ERRORS.CREDIT
    ready_pct = 0;
    start_traffic();
    while (cycle - last_credit_cycle < 600 || q_credits != 0) begin
      @(posedge clk);
      if (q_index >= stim_count) begin
        fail("the FIFO never filled with the coder stalled");
        finish_run();
      end
    end
    inject_beat = 1'b1;
    repeat (20)
      @(posedge clk);
    reg_expect(REG_ERRORS, 32'h0000_0004, 32'hFFFF_FFFE);
    reg_write(REG_ERRORS, 32'h0000_0007);
    reg_expect(REG_ERRORS, 32'h0000_0000);
    q_enable = 1'b0;
    link_must_stay_up = 1'b0;
    core_reset_assert();
    repeat (10)
      @(posedge clk);
    core_reset_release();
    ready_pct = 100;
    wait_link_up(400);
    reg_expect(REG_ERRORS, 32'd0);

    // STATUS.ERROR over every step of setting and clearing, and each reset
    test_error_flag();
  endtask

  // Two writes of SCRATCH whose data come ahead of their addresses. The
  // second data word is offered as soon as the first is taken, and must not
  // take the place of the first before that write is answered.
  task automatic overlapped_writes(input logic [31:0] first, input logic [31:0] second);
    bit data_taken;
    bit second_taken;
    bit address_taken;
    bit response_taken;
    int waited;
    while (axi_write_busy)
      @(posedge s_axi_aclk);
    axi_write_busy = 1'b1;
    axi_align();

    // first data word
    s_axi_wvalid = 1'b1;
    s_axi_wdata = first;
    s_axi_wstrb = 4'hF;
    data_taken = 1'b0;
    for (waited = 0; waited < 100 && !data_taken; waited++) begin
      axi_to_sample();
      data_taken = s_axi_wready === 1'b1;
      axi_to_drive();
    end

    // second data word, then the first address
    s_axi_wdata = second;
    second_taken = 1'b0;
    address_taken = 1'b0;
    response_taken = 1'b0;
    s_axi_bready = 1'b1;
    for (waited = 0; waited < 200 && !response_taken; waited++) begin
      if (waited == 4 && !address_taken) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = REG_SCRATCH;
      end
      axi_to_sample();
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        second_taken = 1'b1;
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        address_taken = 1'b1;
      if (s_axi_bvalid === 1'b1)
        response_taken = 1'b1;
      axi_to_drive();
      if (second_taken)
        s_axi_wvalid = 1'b0;
      if (address_taken)
        s_axi_awvalid = 1'b0;
    end
    s_axi_bready = 1'b0;
    s_axi_awvalid = 1'b0;
    if (!data_taken || !response_taken)
      fail("no response to a write whose data came first");
    reg_expect(REG_SCRATCH, first);

    // second address
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = REG_SCRATCH;
    s_axi_wvalid = !second_taken;
    s_axi_bready = 1'b1;
    address_taken = 1'b0;
    response_taken = 1'b0;
    for (waited = 0; waited < 200 && !response_taken; waited++) begin
      axi_to_sample();
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        second_taken = 1'b1;
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        address_taken = 1'b1;
      if (s_axi_bvalid === 1'b1)
        response_taken = 1'b1;
      axi_to_drive();
      if (second_taken)
        s_axi_wvalid = 1'b0;
      if (address_taken)
        s_axi_awvalid = 1'b0;
    end
    s_axi_bready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    axi_write_busy = 1'b0;
    if (!response_taken)
      fail("no response to the second of two overlapped writes");
    reg_expect(REG_SCRATCH, second);
  endtask

  // Two luma 4x4 blocks with eob 0 in one superblock: the first with a
  // transform size of 31, the second with class 3. Both are coded as 4x4
  // two-dimensional blocks, each block header with the all-zero symbol set
  // and context 0 because the transform fills its coding block.
  task automatic header_only_superblock();
    logic [127:0] first;
    logic [127:0] second;
    first = '0;
    first[4:0] = 5'd31;
    first[41] = 1'b1;
    second = '0;
    second[6:5] = 2'd3;
    second[34:25] = 10'd1;
    second[39] = 1'b1;
    second[40] = 1'b1;
    second[41] = 1'b1;
    stim_mem[0] = {2'b01, first};
    stim_mem[1] = {2'b01, second};
    stim_count = 2;
    expect_mem[0] = {4'b0001, 224'd0, 16'h1800, 16'h1800};
    expect_count = 1;
    case_name = "header errors";
    case_blocks = 2;
    case_superblocks = 1;
    case_header_error = 2;
    ready_pct = 100;
    q_rate_pct = 100;
    start_traffic();
    wait_stream_done(2000);
  endtask

  // ERROR FLAG
  // One schedule of error beats, ERRORS writes and resets runs four times
  // from the same start. Each pass reads ERRORS or STATUS at every even or
  // every odd s_axi_aclk edge, so that both registers are read at every edge
  // of the window and STATUS.ERROR is held to the ERRORS read at that edge.
  // Edges are clk edges counted from the start of a pass, and the even ones
  // are s_axi_aclk edges.
  localparam int FLAG_EDGES = 248;

  // The core is held in reset over the pass start and released after edge 0.
  localparam int FLAG_LINK_BEAT      = 8;      // beats, by the edge at which the quantizer drives them
  localparam int FLAG_HEADER_BEAT    = 40;
  localparam int FLAG_FILL_BEATS     = 54;
  localparam int FLAG_FULL_BEAT      = 106;
  localparam int FLAG_CLEAR_LINK     = 50;     // ERRORS writes, by the edge at which they are accepted
  localparam int FLAG_CLEAR_HEADER   = 80;
  localparam int FLAG_CLEAR_SAME     = 90;
  localparam int FLAG_CLEAR_CREDIT   = 100;
  localparam int FLAG_CORE_RESET     = 116;    // reset pins, by the edge after which they change
  localparam int FLAG_CORE_RELEASE   = 130;
  localparam int FLAG_LINK_BEAT_B    = 138;
  localparam int FLAG_CLEAR_LINK_B   = 160;
  localparam int FLAG_HEADER_BEAT_B  = 170;
  localparam int FLAG_AXI_RESET      = 180;
  localparam int FLAG_AXI_RELEASE    = 192;
  localparam int FLAG_TAP_RESET      = 206;
  localparam int FLAG_TAP_RELEASE    = 226;
  localparam int FLAG_CLEAR_HEADER_B = 236;

  typedef enum int {NO_BEAT, LINK_BEAT, BAD_HEADER, LEVEL_BEAT, FULL_BEAT} flag_beat_kind;

  logic [31:0] flag_data [0:3][0:FLAG_EDGES/2-1];
  bit          flag_taken [0:3][0:FLAG_EDGES/2-1];
  logic [2:0]  flag_expected [0:FLAG_EDGES-1];      // ERRORS after each edge
  bit          flag_known [0:FLAG_EDGES-1];

  // A beat sets its ERRORS bit three edges after it is driven. The full-FIFO
  // beats two edges ahead of the HEADER and CREDIT clears set CREDIT in the
  // edge in which the clear acts, one edge after the write.
  function automatic flag_beat_kind flag_beat(int n);
    if (n == FLAG_LINK_BEAT || n == FLAG_LINK_BEAT_B)
      return LINK_BEAT;
    if (n == FLAG_HEADER_BEAT || n == FLAG_HEADER_BEAT_B)
      return BAD_HEADER;
    if (n >= FLAG_FILL_BEATS && n < FLAG_FILL_BEATS + FIFO_DEPTH)
      return LEVEL_BEAT;
    if (n == FLAG_CLEAR_HEADER - 2 || n == FLAG_CLEAR_SAME - 2 || n == FLAG_FULL_BEAT)
      return FULL_BEAT;
    return NO_BEAT;
  endfunction

  function automatic logic [2:0] flag_beat_errors(flag_beat_kind kind);
    case (kind)
      LINK_BEAT:  return 3'b010;
      BAD_HEADER: return 3'b001;
      FULL_BEAT:  return 3'b100;
      default:    return 3'b000;
    endcase
  endfunction

  function automatic logic [2:0] flag_clear(int n);
    case (n)
      FLAG_CLEAR_LINK, FLAG_CLEAR_LINK_B:     return 3'b010;
      FLAG_CLEAR_HEADER, FLAG_CLEAR_HEADER_B: return 3'b001;
      FLAG_CLEAR_SAME, FLAG_CLEAR_CREDIT:     return 3'b100;
      default:                                return 3'b000;
    endcase
  endfunction

  function automatic string flag_step(int n);
    string step;
    step = "first cycles after the core reset";
    if (n > FLAG_LINK_BEAT)
      step = "LINK alone";
    if (n > FLAG_HEADER_BEAT)
      step = "LINK and HEADER";
    if (n > FLAG_CLEAR_LINK)
      step = "LINK cleared, HEADER alone";
    if (n > FLAG_CLEAR_HEADER - 2)
      step = "HEADER cleared as CREDIT is set";
    if (n > FLAG_CLEAR_SAME - 2)
      step = "CREDIT cleared as CREDIT is set";
    if (n > FLAG_CLEAR_CREDIT)
      step = "CREDIT cleared, none left";
    if (n > FLAG_FULL_BEAT)
      step = "CREDIT alone";
    if (n > FLAG_CORE_RESET)
      step = "rst_n alone";
    if (n > FLAG_CORE_RELEASE)
      step = "first cycles after rst_n";
    if (n > FLAG_LINK_BEAT_B)
      step = "LINK alone after rst_n";
    if (n > FLAG_CLEAR_LINK_B)
      step = "LINK cleared";
    if (n > FLAG_HEADER_BEAT_B)
      step = "HEADER alone";
    if (n > FLAG_AXI_RESET)
      step = "s_axi_aresetn alone";
    if (n > FLAG_AXI_RELEASE)
      step = "first cycles after s_axi_aresetn";
    if (n > FLAG_TAP_RESET)
      step = "tap_trst_n alone";
    if (n > FLAG_TAP_RELEASE)
      step = "first cycles after tap_trst_n";
    if (n > FLAG_CLEAR_HEADER_B)
      step = "HEADER cleared, none left";
    return step;
  endfunction

  // Both resets, then DRAIN set while the core is still held, so that the
  // bad header stays at the head of the ingest and the level beats behind
  // it fill the FIFO without a credit.
  task automatic error_flag_pass(input int pass);
    int parity;
    logic [11:0] address;
    logic [2:0] model;
    logic [2:0] set_now;
    logic [2:0] set_last;
    logic [2:0] clear;
    flag_beat_kind kind;
    parity = pass / 2;
    address = (pass % 2 == 0) ? REG_ERRORS : REG_STATUS;
    core_reset_assert();
    register_reset_pulse(6);
    reg_write(REG_CTRL, 32'h0000_0001);
    while (axi_read_busy || axi_write_busy)
      @(posedge s_axi_aclk);
    axi_read_busy = 1'b1;
    axi_write_busy = 1'b1;
    s_axi_rready = 1'b1;
    s_axi_bready = 1'b1;
    model = 3'd0;
    set_last = 3'd0;
    foreach (flag_taken[pass][j])
      flag_taken[pass][j] = 1'b0;
    axi_align();

    for (int n = 0; n < FLAG_EDGES; n++) begin
      if (n > 0) begin
        @(posedge clk);
        #(period_ns * 0.25);
      end

      // responses of this s_axi_aclk edge
      if (n % 2 == 0) begin
        if (s_axi_rvalid === 1'b1) begin
          flag_taken[pass][n / 2] = 1'b1;
          flag_data[pass][n / 2] = s_axi_rdata;
          if (s_axi_rresp !== RESP_OKAY)
            fail($sformatf("error flag pass %0d: read at edge %0d answered %0d", pass, n, s_axi_rresp));
        end
        if (flag_clear(n) != 3'd0) begin
          if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== RESP_OKAY)
            fail($sformatf("error flag pass %0d: ERRORS write not accepted at edge %0d", pass, n));
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
        end
      end

      // reset pins
      if (n == 0 || n == FLAG_CORE_RELEASE)
        rst_n = 1'b1;
      if (n == FLAG_CORE_RESET)
        rst_n = 1'b0;
      if (n == FLAG_AXI_RESET)
        s_axi_aresetn = 1'b0;
      if (n == FLAG_AXI_RELEASE)
        s_axi_aresetn = 1'b1;
      if (n == FLAG_TAP_RESET)
        tap_trst_n = 1'b0;
      if (n == FLAG_TAP_RELEASE)
        tap_trst_n = 1'b1;

      // requests for the next s_axi_aclk edge
      // arready changes only on s_axi_aclk edges, so its value now is the
      // one that the next edge sees.
      if (n % 2 == 0) begin
        s_axi_arvalid = s_axi_arready === 1'b1 && (n / 2 + 1) % 2 == parity && n + 2 < FLAG_EDGES;
        s_axi_araddr = address;
        if (flag_clear(n + 2) != 3'd0) begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = REG_ERRORS;
          s_axi_wvalid = 1'b1;
          s_axi_wdata = {29'd0, flag_clear(n + 2)};
          s_axi_wstrb = 4'hF;
        end
      end

      // beat for the next clk edge
      kind = flag_beat(n + 1);
      if (kind != NO_BEAT) begin
        inject_beat = 1'b1;
        inject_header = kind == LINK_BEAT || kind == BAD_HEADER;
        inject_data = (kind == BAD_HEADER) ? 128'h180 : (kind == LINK_BEAT) ? 128'h380_0000_0000 : '0;
      end

      // ERRORS after this edge
      if (n > FLAG_CORE_RESET && n <= FLAG_CORE_RELEASE) begin
        model = 3'd0;
        set_now = 3'd0;
        flag_known[n] = n > FLAG_CORE_RESET + RESET_EDGES;
      end else begin
        set_now = flag_beat_errors(flag_beat(n - 3));
        clear = flag_clear(n - 1);
        if (clear != 3'd0)
          model = (model & ~clear) | set_now | set_last;
        else
          model = model | set_now;
        flag_known[n] = 1'b1;
      end
      set_last = set_now;
      flag_expected[n] = model;
    end

    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    inject_header = 1'b1;
    inject_data = 128'h380_0000_0000;
    tap_at_reset = 1'b1;
    axi_read_busy = 1'b0;
    axi_write_busy = 1'b0;
  endtask

  task automatic test_error_flag();
    logic [31:0] errors;
    logic [31:0] status;
    logic [2:0] errors_last;
    logic flag_last;
    int compared;
    int unread;

    for (int pass = 0; pass < 4; pass++)
      error_flag_pass(pass);

    // STATUS.ERROR against ERRORS, edge by edge
    compared = 0;
    unread = 0;
    errors_last = 3'd0;
    flag_last = 1'b0;
    for (int j = 1; j < FLAG_EDGES / 2; j++) begin
      string step;
      step = flag_step(2 * j - 1);
      if (flag_taken[2 * (j % 2)][j] != flag_taken[2 * (j % 2) + 1][j]) begin
        fail($sformatf("s_axi_aclk edge %0d (%s): ERRORS and STATUS not both read", j, step));
        continue;
      end
      if (!flag_taken[2 * (j % 2)][j]) begin
        if (2 * j <= FLAG_AXI_RESET || 2 * j > FLAG_AXI_RELEASE + 2 * 2 * RESET_EDGES)
          fail($sformatf("s_axi_aclk edge %0d (%s): no read outside the register reset", j, step));
        unread++;
        continue;
      end
      errors = flag_data[2 * (j % 2)][j];
      status = flag_data[2 * (j % 2) + 1][j];
      compared++;
      if (errors[31:3] !== 29'd0 || status[31:5] !== 27'd0)
        fail($sformatf("s_axi_aclk edge %0d (%s): reserved bits in ERRORS %h or STATUS %h", j, step,
                       errors, status));
      if (status[STATUS_ERROR] !== |errors[2:0])
        fail($sformatf("s_axi_aclk edge %0d (%s): STATUS %h read with ERRORS %h in the same cycle", j,
                       step, status, errors));
      if (flag_known[2 * j - 1] && errors[2:0] !== flag_expected[2 * j - 1])
        fail($sformatf("s_axi_aclk edge %0d (%s): ERRORS %b, expected %b", j, step, errors[2:0],
                       flag_expected[2 * j - 1]));
      if (errors[2:0] !== errors_last || status[STATUS_ERROR] !== flag_last)
        $display("error flag: s_axi_aclk edge %0d (%s): ERRORS %b, STATUS.ERROR %b", j, step,
                 errors[2:0], status[STATUS_ERROR]);
      errors_last = errors[2:0];
      flag_last = status[STATUS_ERROR];
    end
    $display("error flag: STATUS.ERROR held to ERRORS at %0d s_axi_aclk edges, %0d edges unread in the register reset",
             compared, unread);

    // identifiers after the last resets of the passes
    register_reset_pulse(3);
    reg_expect(REG_ID, ID_VALUE);
    expect_idcode("after tap_trst_n in the error flag passes");

    // clean core for the end of the run
    core_reset_assert();
    repeat (10)
      @(posedge clk);
    core_reset_release();
    wait_link_up(400);
    check_counters();
  endtask

  // RECTANGULAR 64-SAMPLE TRANSFORMS
  // Two top-row superblocks, whose 64x64 luma block is sent as two TX_64X32
  // blocks in the first and as two TX_32X64 blocks in the second, each
  // followed by its chroma. Both sizes code a 32x32 part but take the wide
  // and the tall base context offsets, so the luma base entries are also
  // checked against those offsets directly.
  logic [15:0] rect_entries[$];
  bit          rect_capture = 1'b0;

  always @(posedge clk) begin : rect_monitor
    if (rect_capture && ac_valid === 1'b1 && ac_ready === 1'b1)
      for (int e = 0; e < 16; e++)
        if (ac_data[16*e +: 16] != 16'h0000)
          rect_entries.push_back(ac_data[16*e +: 16]);
  end

  // (row, col) of a scan index of the 32x32 default scan, below 64
  function automatic void square_scan(input int index, output int row, output int col);
    int diagonal;
    int first;
    diagonal = 0;
    first = 0;
    while (first + diagonal + 1 <= index) begin
      first += diagonal + 1;
      diagonal++;
    end
    col = (diagonal % 2 == 1) ? diagonal - (index - first) : index - first;
    row = diagonal - col;
  endfunction

  task automatic test_rect_context();
    int block;
    int scan;
    int row;
    int col;
    int offset;
    int base_context;
    int checked;
    bit wide;
    string size;

    ready_pct = 100;
    q_rate_pct = 100;
    link_must_stay_up = 1'b1;
    start_register_monitor();
    rect_entries.delete();
    rect_capture = 1'b1;
    run_case("rect_context", 20000);
    rect_capture = 1'b0;
    stop_register_monitor();

    // blocks 0 and 1 are TX_64X32, 4 and 5 TX_32X64, the rest chroma
    block = -1;
    scan = -1;
    checked = 0;
    foreach (rect_entries[i]) begin
      if (rect_entries[i][15])
        continue;
      case (rect_entries[i][14:12])
        3'd1: begin
          block++;
          scan = -1;
        end
        3'd3: scan = (block % 4 < 2) ? 62 : -1;
        3'd4: if (scan >= 0) begin
          wide = block < 4;
          size = wide ? "TX_64X32" : "TX_32X64";
          square_scan(scan, row, col);
          base_context = int'(rect_entries[i][11:6]);
          if (row == 0 && col == 0)
            offset = 0;
          else if (wide && col < 2)
            offset = 16;
          else if (!wide && row < 2)
            offset = 11;
          else if (row + col <= 3)
            offset = 6;
          else
            offset = 21;
          if (offset == 0 ? base_context != 0 : (base_context < offset || base_context > offset + 4))
            fail($sformatf("%s block %0d scan %0d (%0d,%0d): base context %0d, expected %0d to %0d",
                           size, block, scan, row, col, base_context, offset, offset == 0 ? 0 : offset + 4));
          else if (wide && scan == 56 && base_context != 16)
            fail($sformatf("%s block %0d scan 56: base context %0d, expected 16", size, block, base_context));
          checked++;
          scan--;
        end
        default: ;
      endcase
    end
    if (block != 7 || checked != 4 * 63)
      fail($sformatf("rect_context: %0d blocks and %0d luma base entries seen, expected 8 and %0d",
                     block + 1, checked, 4 * 63));
    else
      $display("rect_context: %0d base entries of TX_64X32 and TX_32X64 on their offsets", checked);
    check_counters();
  endtask

  // SHORT AREAS AND A SLOW CODER
  // The coder takes one beat in ready_period cycles. The stall is set up on
  // the falling edge after each ready cycle, so the coder_ready process sees
  // it on its next rising edge without a race.
  int ready_period = 0;

  always @(negedge clk) begin : coder_period
    if (ready_period > 1 && ac_ready === 1'b1 && stall_left == 0)
      stall_left = ready_period - 1;
  end

  task automatic test_short_areas();
    ready_pct = 100;
    stall_per_mille = 0;
    q_rate_pct = 100;
    link_must_stay_up = 1'b1;
    start_register_monitor();
    load_case("short_areas");
    for (int period = 2; period <= 12; period++) begin
      ready_period = period;
      start_traffic();
      wait_stream_done(20000);
    end
    ready_period = 0;
    stop_register_monitor();
    check_counters();
  endtask

  // REGISTER PORT RESET
  // The five handshake outputs are sampled 20 ps ahead of each s_axi_aclk
  // edge, which is where that edge takes them. Resets fall and rise at
  // least 50 ps away from an edge, so the samples are never ambiguous.
  localparam real PORT_SAMPLE_LEAD = 0.02;
  localparam int  PORT_PULSES      = 16;

  event port_sample;
  bit   port_watch = 1'b0;
  int   port_low_edges = 0;

  task automatic port_sampler();
    while (port_watch) begin
      @(posedge s_axi_aclk);
      #(period_ns * 2.0 - PORT_SAMPLE_LEAD);
      if (s_axi_aresetn === 1'b0) begin
        port_low_edges++;
        if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
          fail($sformatf("edge %0d of s_axi_aresetn low: awready %b wready %b arready %b bvalid %b rvalid %b",
                         port_low_edges, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                         s_axi_rvalid));
      end else begin
        port_low_edges = 0;
      end
      -> port_sample;
    end
  endtask

  // A SCRATCH write offered from the moment of the release, with bready
  // high, must be answered OKAY and read back. Nothing else may answer.
  task automatic write_after_release(input logic [31:0] value, input string when);
    logic [31:0] data;
    logic [1:0] response;
    bit address_done;
    bit data_done;
    bit answered;
    int taken_at;
    axi_write_busy = 1'b1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = REG_SCRATCH;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    answered = 1'b0;
    taken_at = -1;
    for (int waited = 0; waited < 40 && !answered; waited++) begin
      @(port_sample);
      if (s_axi_rvalid !== 1'b0)
        fail($sformatf("%s: rvalid %b with no read outstanding", when, s_axi_rvalid));
      if (s_axi_bvalid === 1'b1) begin
        if (!(address_done && data_done))
          fail($sformatf("%s: bvalid before the write was taken", when));
        answered = 1'b1;
        response = s_axi_bresp;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        data_done = 1'b1;
      if (address_done && data_done && taken_at < 0)
        taken_at = waited + 1;
      @(posedge s_axi_aclk);
      #(period_ns * 0.25);
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    axi_write_busy = 1'b0;
    if (!answered) begin
      fail($sformatf("%s: SCRATCH write not answered", when));
      return;
    end
    if (response !== RESP_OKAY)
      fail($sformatf("%s: SCRATCH write answered %0d", when, response));
    $display("%s: write taken at edge %0d after the release", when, taken_at);
    reg_read(REG_SCRATCH, data);
    if (data !== value)
      fail($sformatf("%s: SCRATCH reads %h after a write of %h answered OKAY", when, data, value));
  endtask

  task automatic test_reg_port_reset();
    real phase;
    real width;
    real release_phase;
    bit address_done;
    bit data_done;
    bit read_done;

    port_watch = 1'b1;
    fork
      port_sampler();
    join_none

    // responses held, then 20 register cycles of reset
    axi_read_busy = 1'b1;
    axi_write_busy = 1'b1;
    axi_align();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = REG_SCRATCH;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'hFEED_0001;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = REG_ID;
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    repeat (4) begin
      @(port_sample);
      address_done |= s_axi_awvalid && s_axi_awready === 1'b1;
      data_done |= s_axi_wvalid && s_axi_wready === 1'b1;
      read_done |= s_axi_arvalid && s_axi_arready === 1'b1;
      @(posedge s_axi_aclk);
      #(period_ns * 0.25);
      s_axi_awvalid = s_axi_awvalid && !address_done;
      s_axi_wvalid = s_axi_wvalid && !data_done;
      s_axi_arvalid = s_axi_arvalid && !read_done;
    end
    @(port_sample);
    if (s_axi_bvalid !== 1'b1 || s_axi_rvalid !== 1'b1)
      fail($sformatf("held responses not up before the reset: bvalid %b rvalid %b", s_axi_bvalid,
                     s_axi_rvalid));
    @(posedge s_axi_aclk);
    #(period_ns * 0.7);
    s_axi_aresetn = 1'b0;
    repeat (20)
      @(posedge s_axi_aclk);
    #(period_ns * 0.6);
    s_axi_aresetn = 1'b1;
    axi_read_busy = 1'b0;
    axi_write_busy = 1'b0;
    write_after_release(32'hFEED_0002, "after 20 cycles of reset with held responses");

    // idle port, 20 register cycles of reset
    repeat (8)
      @(posedge s_axi_aclk);
    #(period_ns * 1.3);
    s_axi_aresetn = 1'b0;
    repeat (20)
      @(posedge s_axi_aclk);
    #(period_ns * 1.1);
    s_axi_aresetn = 1'b1;
    write_after_release(32'hFEED_0003, "after 20 cycles of reset on an idle port");

    // short pulses at random phases, the write at the first edge after each
    for (int pulse = 0; pulse < PORT_PULSES; pulse++) begin
      phase = 0.05 + 0.01 * misc_range(191);
      width = 0.2 + 0.01 * misc_range(401);
      release_phase = phase + width - 2.0 * $floor((phase + width) / 2.0);
      if (release_phase < 0.05 || release_phase > 1.95)
        width = (width > 4.0) ? width - 0.1 : width + 0.1;
      repeat (2 + misc_range(4))
        @(posedge s_axi_aclk);
      #(phase * period_ns);
      s_axi_aresetn = 1'b0;
      #(width * period_ns);
      s_axi_aresetn = 1'b1;
      write_after_release(32'hA000_0000 + pulse, $sformatf("pulse %0d of %0.2f ns at %0.2f ns after an edge",
                                                           pulse, width, phase));
    end

    port_watch = 1'b0;
    reg_expect(REG_ID, ID_VALUE);
    check_counters();
  endtask

  // PLANE BLOCK SIZE
  // Every superblock holds one block in the top-left corner of a top-row
  // superblock, so no context is read and each codes alike whatever came
  // before. A TX_4X4 block (eob 5) gives one beat of 11 entries, a skip
  // header one beat of pads. A plane block size above 21 is coded as
  // BLOCK_4X4, which gives the same beat as block size 0.
  localparam logic [127:0] BSIZE_BLOCK = 128'h380_0000_0A00;
  localparam logic [127:0] BSIZE_SKIP  = 128'h780_0000_0000;
  localparam logic [127:0] BSIZE_LEVELS = 128'h0001_0002_0000_FFFF_0003;
  localparam logic [255:0] BSIZE_BEAT =
    256'h0000_0000_0000_0000_0000_7401_6000_5080_4030_4090_40C0_41A0_3800_2800_2200_1000;

  // The read is accepted at the last s_axi_aclk edge up to two clk edges
  // after the edge that samples the header, or at the first one after that,
  // and returns ERRORS from before its edge. A delay of one clk cycle before
  // the stream moves the header to the other s_axi_aclk phase.
  task automatic bsize_superblock(input bit skip, input int block_size, input bit read_late,
                                  input bit delay);
    logic [127:0] header;
    longint sampled;
    longint accepted;
    logic [31:0] data;
    bit bad;
    header = skip ? BSIZE_SKIP : BSIZE_BLOCK;
    header[24:20] = block_size[4:0];
    bad = block_size > 21;
    stim_mem[0] = {2'b01, header};
    stim_mem[1] = {2'b00, BSIZE_LEVELS};
    stim_count = skip ? 1 : 2;
    expect_mem[0] = {4'b0001, skip ? 256'd0 : BSIZE_BEAT};
    expect_count = 1;
    area_start[0] = 0;
    area_count = 1;
    if (skip)
      case_name = $sformatf("skip header with block size %0d", block_size);
    else
      case_name = $sformatf("TX_4X4 block with block size %0d", block_size);
    case_blocks = 1;
    case_superblocks = 1;
    case_header_error = bad ? 2 : 0;
    while (axi_read_busy)
      @(posedge s_axi_aclk);
    axi_read_busy = 1'b1;
    @(posedge s_axi_aclk);
    repeat (delay)
      @(posedge clk);
    #(period_ns * 0.25);
    start_traffic();

    sampled = -1;
    while (sampled < 0) begin
      @(posedge clk);
      if (q_valid === 1'b1 && q_header === 1'b1)
        sampled = cycle;
    end
    while (cycle < sampled + (read_late ? 2 : 0))
      @(posedge clk);
    #(period_ns * 0.25);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = REG_ERRORS;
    s_axi_rready = 1'b1;
    @(posedge s_axi_aclk);
    accepted = cycle;
    #(period_ns * 0.25);
    s_axi_arvalid = 1'b0;
    data = s_axi_rdata;
    if (s_axi_rvalid !== 1'b1)
      fail($sformatf("%s: ERRORS read not accepted at clk edge %0d", case_name, accepted));
    else if (read_late && data[0] !== bad)
      fail($sformatf("%s: ERRORS.HEADER %b in a read accepted %0d clk edges after the header was sampled",
                     case_name, data[0], accepted - sampled));
    else if (!read_late && data[0] !== 1'b0)
      fail($sformatf("%s: ERRORS.HEADER already set in a read accepted %0d clk edges after the header was sampled",
                     case_name, accepted - sampled));
    else
      $display("%s: ERRORS.HEADER %b in the read accepted %0d clk edges after the header was sampled",
               case_name, data[0], accepted - sampled);
    @(posedge s_axi_aclk);
    #(period_ns * 0.25);
    s_axi_rready = 1'b0;
    axi_read_busy = 1'b0;
    wait_stream_done(2000);

    reg_expect(REG_ERRORS, {31'd0, bad});
    reg_expect(REG_STATUS, {27'd0, bad, 4'h9});
    if (bad) begin
      reg_write(REG_ERRORS, 32'h0000_0001);
      reg_expect(REG_ERRORS, 32'd0);
      header_error_seen = 1'b0;
    end
  endtask

  task automatic test_header_bsize();
    ready_pct = 100;
    q_rate_pct = 100;
    link_must_stay_up = 1'b1;

    // a tile with legal block sizes
    bsize_superblock(1'b0, 0, 1'b1, 1'b0);
    bsize_superblock(1'b1, 21, 1'b1, 1'b1);

    // each size above 21, in a block and in a skip header
    for (int block_size = 22; block_size < 32; block_size++) begin
      bsize_superblock(1'b0, block_size, block_size % 2 == 0, block_size / 2 % 2 == 1);
      bsize_superblock(1'b1, block_size, block_size % 2 == 1, block_size / 2 % 2 == 1);
    end
    check_counters();
  endtask

  // BIST WITH TRAFFIC IN FLIGHT
  // The quantizer stops at a chosen beat and BIST is requested. Every
  // superblock that it finished before the link fell must reach the coder
  // whole, ac_link_up must fall after the last beat and before the link comes
  // back, and the next case must code from a clean start.
  localparam int CUT_LIMIT = 9000;      // request to link up, BIST included

  int cut_sb_base = 0;

  // superblocks whose last beat lies below 'beats'
  function automatic int superblocks_sent(int beats);
    int count;
    bit last_sb;
    count = 0;
    last_sb = 1'b0;
    for (int i = 0; i < beats; i++) begin
      if (stim_mem[i][128])
        last_sb = header_last_sb(stim_mem[i][127:0]);
      if (last_sb && (stim_mem[i + 1][128] || stim_mem[i + 1][129]))
        count++;
    end
    return count;
  endfunction

  function automatic int beats_of_superblocks(int count);
    int found;
    found = 0;
    for (int i = 0; i < expect_count && found < count; i++)
      if (expect_mem[i][256]) begin
        found++;
        if (found == count)
          return i + 1;
      end
    return 0;
  endfunction

  // The quantizer sends beats 0 to stop - 1 of the case and then waits.
  task automatic cut_traffic(string name, int stop);
    load_case(name);
    cut_sb_base = sb_taken;
    if (stop < stim_count)
      stim_count = stop;
    start_traffic();
  endtask

  task automatic wait_sent(int beats);
    longint start;
    start = cycle;
    while (q_index < beats) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("%s: only %0d of %0d beats sent", case_name, q_index, beats));
        finish_run();
      end
    end
  endtask

  // Requests BIST, clears the request again after clear_at cycles if
  // clear_at is not 0, and lets the coder take beats from ready_at cycles
  // after the request. Returns once the link is up again, after a core reset
  // if the case failed.
  task automatic cut_request(string label, int clear_at, int ready_at);
    longint requested;
    longint low_at;
    int errors_before;
    int sent;
    int finished;
    int finished_beats;
    int low_beats;
    int low_cycles;
    logic [31:0] data;

    errors_before = error_count;
    sent = q_index;
    finished = superblocks_sent(sent);
    finished_beats = beats_of_superblocks(finished);
    low_beats = -1;
    low_cycles = 0;
    set_bist_request(1'b1);
    requested = cycle;
    fork
      while (q_link_up !== 1'b1 && cycle - requested < CUT_LIMIT) begin
        @(posedge clk);
        if (ac_link_up === 1'b0) begin
          if (low_beats < 0) begin
            low_beats = expect_index;
            low_at = cycle - requested;
          end
          low_cycles++;
        end
        if (cycle - requested == ready_at)
          ready_pct = 100;
      end
      if (clear_at > 0) begin
        repeat (clear_at)
          @(posedge clk);
        set_bist_request(1'b0);
      end
    join
    ready_pct = 100;

    $display("%s: %0d beats sent, %0d of %0d superblocks out, %0d beats out, ac_link_up low %0d cycles from %0d cycles after the request",
             label, sent, sb_taken - cut_sb_base, finished, expect_index, low_cycles, low_at);
    if (q_link_up !== 1'b1) begin
      reg_read(REG_STATUS, data);
      fail($sformatf("%s: link still down %0d cycles after the BIST request, STATUS %h", label,
                     CUT_LIMIT, data));
    end else begin
      if (sb_taken - cut_sb_base != finished)
        fail($sformatf("%s: %0d superblocks reached the coder whole, the quantizer finished %0d",
                       label, sb_taken - cut_sb_base, finished));
      if (low_beats < 0)
        fail($sformatf("%s: ac_link_up did not fall before the link came back", label));
      else if (low_beats < finished_beats)
        fail($sformatf("%s: ac_link_up fell after %0d beats, the finished superblocks have %0d",
                       label, low_beats, finished_beats));
      else if (expect_index != low_beats)
        fail($sformatf("%s: %0d beats taken after ac_link_up fell", label, expect_index - low_beats));
      if (clear_at == 0 && low_cycles < 2600)
        fail($sformatf("%s: ac_link_up low for %0d cycles, too short for a BIST run", label,
                       low_cycles));
      if (clear_at > 0 && low_cycles >= 2600)
        fail($sformatf("%s: BIST ran after its request was cleared", label));
    end
    if (clear_at == 0 || q_link_up !== 1'b1)
      set_bist_request(1'b0);

    // a clean core for the next case after a failure
    if (error_count > errors_before) begin
      core_reset_assert();
      repeat (10)
        @(posedge clk);
      core_reset_release();
      wait_link_up(400);
    end
  endtask

  task automatic test_bist_traffic();
    int first_area_end;
    int second_block;
    int stop;
    logic [9:0] status;

    ready_pct = 100;
    q_rate_pct = 100;

    // A1, A2: inside and after the first block of the second area of a
    // two-area superblock
    load_case("reset_b");
    second_block = area_start[1] + 1;
    while (!stim_mem[second_block][128])
      second_block++;
    cut_traffic("reset_b", area_start[1] + 3);
    wait_sent(area_start[1] + 3);
    repeat (2000)
      @(posedge clk);
    cut_request("inside a block", 0, 0);

    cut_traffic("reset_b", second_block);
    wait_sent(second_block);
    repeat (2000)
      @(posedge clk);
    cut_request("after a block", 0, 0);

    // A3: after the first area of a three-area superblock, with the
    // superblock before it finished
    load_case("mixed");
    cut_traffic("mixed", area_start[3]);
    wait_sent(area_start[3]);
    repeat (2000)
      @(posedge clk);
    cut_request("after an area", 0, 0);

    // A4: DRAIN set in the first area, so beats of the second wait in the FIFO
    load_case("reset_b");
    first_area_end = area_start[1];
    cut_traffic("reset_b", stim_count);
    wait_sent(first_area_end / 3);
    reg_write(REG_CTRL, 32'h0000_0001);
    if (q_index >= first_area_end)
      fail("DRAIN set after the first area of reset_b had been sent");
    while (cycle - last_credit_cycle < 2000)
      @(posedge clk);
    cut_request("DRAIN at an area end", 0, 0);
    reg_write(REG_CTRL, 32'h0000_0000);

    // A5: at once, with the level plane and the FIFO full
    load_case("workload");
    stop = area_start[5] + 100;
    cut_traffic("workload", stop);
    wait_sent(stop);
    cut_request("at once with the core full", 0, 0);

    // B1, B2: the coder stalls while a three-area superblock is sent whole,
    // its last area waiting in the input FIFO
    for (int clear = 1; clear >= 0; clear--) begin
      load_case("mixed");
      stop = area_start[10];
      cut_traffic("mixed", stop);
      while (sb_taken - cut_sb_base < 3)
        @(posedge clk);
      ready_pct = 0;
      wait_sent(stop);
      repeat (2000)
        @(posedge clk);
      if (clear)
        cut_request("cleared with the coder stalled", 1200, 2500);
      else
        cut_request("kept with the coder stalled", 0, 2500);
    end

    // a whole case after the last cut, with its counts
    ready_pct = 90;
    link_must_stay_up = 1'b1;
    run_case("thirds", 20000);
    link_must_stay_up = 1'b0;
    ir_scan(IR_BIST_STATUS);
    read_bist_status(status);
    if (status !== 10'd1)
      fail($sformatf("BIST_STATUS %b after the runs", status));
    begin
      logic [31:0] data;
      reg_read(REG_SB_COUNT, data);
      check_sb_count(data, sb_taken, sb_taken);
    end
  endtask

  // FULL BEAT AHEAD OF SKIPPED BLOCKS
  // One top-row superblock of two BLOCK_64X32 coding blocks. The first
  // area's entries end exactly on a beat, and the second area is skip
  // headers only, so that beat is the superblock's last and must carry
  // ac_last, with no beat of pads after it. The expected stream holds both
  // rules. skip_tail_pause repeats it with the quantizer paused for 3,000
  // cycles ahead of the skip headers.
  task automatic test_skip_tail(int gap);
    ready_pct = 100;
    q_rate_pct = 100;
    area_gap = gap;
    link_must_stay_up = 1'b1;
    run_case("skip_tail", 20000);
    area_gap = 0;
    if (sb_taken != 1 || sb_entries[0] != 1264)
      fail($sformatf("skip_tail: %0d superblocks out, %0d entries in the first, expected 1 and 1264",
                     sb_taken, sb_entries[0]));
    check_counters();
  endtask

  // FULL ROW HELD INSIDE THE LAST BLOCK
  // A TX_4X4 block alone in its superblock with 32 reverse entries and 24
  // forward ones. Its reverse groups end a row exactly, so that row is held
  // at 16 until the superblock end is known, and the first forward group
  // then brings a whole row of 16 entries.
  localparam logic [127:0] HELD_HEADER = 128'h380_0000_2000;
  localparam logic [127:0] HELD_LEVELS [0:1] = '{
    128'hffd8000fffff0010ffe200030011ffec,
    128'hffdf00160001fff10013ffe700020012
  };
  localparam logic [255:0] HELD_BEATS [0:3] = '{
    256'h42b042605a6046305a60467057e045f045d05a6045f057603e002c0322801000,
    256'h5360403056e04170568041705a6042b056e042b042905a6042305a6042b05a60,
    256'h800b720280047000801a70018001720180027000801072028003700080066200,
    256'h0000000000000000000000000000000080137001800872008001700180057000
  };

  task automatic test_held_row();
    stim_mem[0] = {2'b01, HELD_HEADER};
    stim_mem[1] = {2'b00, HELD_LEVELS[0]};
    stim_mem[2] = {2'b00, HELD_LEVELS[1]};
    stim_count = 3;
    for (int i = 0; i < 4; i++)
      expect_mem[i] = {3'b000, i == 3, HELD_BEATS[i]};
    expect_count = 4;
    area_start[0] = 0;
    area_count = 1;
    case_name = "held row";
    case_blocks = 1;
    case_superblocks = 1;
    case_header_error = 0;

    ready_pct = 100;
    q_rate_pct = 100;
    link_must_stay_up = 1'b1;
    start_traffic();
    wait_stream_done(2000);
    if (sb_taken != 1 || sb_entries[0] != 56)
      fail($sformatf("held row: %0d superblocks out, %0d entries in the first, expected 1 and 56",
                     sb_taken, sb_entries[0]));
    check_counters();
  endtask

  // TEST SELECTION
  // A run may name several tests, separated by commas. Each one after the
  // first starts from a new power-up with the bench's settings at their
  // defaults, so that related tests share one of the sign-off's runs.
  typedef string name_list[$];

  function automatic name_list split_tests(string names);
    name_list tests;
    int start = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        tests.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
    return tests;
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":       test_workload();
      "mixed":          test_mixed();
      "stalls":         test_stalls();
      "biglevels":      test_biglevels();
      "eobfull":        test_eobfull();
      "thirds":         test_thirds();
      "core_reset":     test_core_reset();
      "reg_reset":      test_reg_reset();
      "tap":            test_tap();
      "bist":           test_bist();
      "bist_fault":     test_bist_fault();
      "regs":           test_regs();
      "rect_context":   test_rect_context();
      "short_areas":    test_short_areas();
      "reg_port_reset": test_reg_port_reset();
      "header_bsize":   test_header_bsize();
      "bist_traffic":   test_bist_traffic();
      "skip_tail":      test_skip_tail(0);
      "skip_tail_pause": test_skip_tail(3000);
      "held_row":       test_held_row();
      default:          fail({"unknown test ", name});
    endcase
  endtask

  task automatic restart();
    stop_register_monitor();
    blocks_last_read = '0;
    tap_at_reset = 1'b1;
    q_enable = 1'b0;
    ready_pct = 100;
    stall_per_mille = 0;
    stall_left = 0;
    ready_period = 0;
    q_rate_pct = 100;
    area_gap = 0;
    link_must_stay_up = 1'b0;
    link_must_stay_down = 1'b0;
    link_error_expected = 1'b0;
    inject_beat = 1'b0;
    header_error_seen = 1'b0;
    header_error_unsure = 1'b0;
    ac_link_low_seen = 1'b0;
    sb_taken = 0;
    sb_open_entries = 0;
    blocks_done = 0;
    foreach (sb_history[i])
      sb_history[i] = 0;
    expect_index = 0;
    expect_count = 0;
    q_index = 0;
    stim_count = 0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (8)
      @(posedge clk);
    power_up();
  endtask

  initial begin : main
    int watchdog_us;
    name_list tests;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    ready_random = 32'h9E37_79B9 ^ seed;
    quantizer_random = 32'h7F4A_7C15 ^ (seed * 31);
    misc_random = 32'h2545_F491 ^ (seed * 17);
    foreach (sb_history[i])
      sb_history[i] = 0;
    $display("test %s, seed %0d", test_name, seed);

    watchdog_us = 150;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %s still running after %0d us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    power_up();
    tests = split_tests(test_name);
    foreach (tests[i]) begin
      if (i > 0)
        restart();
      run_test(tests[i]);
    end
    repeat (20)
      @(posedge clk);
    finish_run();
  end

endmodule
