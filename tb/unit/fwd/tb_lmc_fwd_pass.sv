// Unit testbench of the forward pass and line buffer against precomputed records and groups.
module tb_lmc_fwd_pass;

  localparam MAX_AREAS   = 64;
  localparam MAX_RECORDS = 2048;
  localparam MAX_GROUPS  = 8192;
  localparam LATENCY     = 6;

  reg clk = 1'b0;
  reg rst = 1'b1;
  always #5 clk = ~clk;

  // DUT
  wire [1:0]   fwd_hdr_third;
  wire [3:0]   fwd_hdr_index;
  reg  [51:0]  fwd_hdr;
  reg  [2:0]   third_ready;
  wire         fwd_rd_req;
  wire [1:0]   fwd_rd_third;
  wire [8:0]   fwd_rd_addr;
  reg          fwd_rd_gnt;
  reg  [127:0] fwd_rd_data;
  wire         fwd_done;
  wire [1:0]   fwd_done_third;
  wire         lb_ce;
  wire         lb_we;
  wire [7:0]   lb_addr;
  wire [63:0]  lb_wdata;
  wire [63:0]  lb_rdata;
  wire         fwd_blk_valid;
  reg          fwd_blk_ready;
  wire [1:0]   fwd_blk_kind;
  wire [15:0]  fwd_blk_entry;
  wire         fwd_blk_last_sb;
  wire         fwd_ent_valid;
  wire [4:0]   fwd_ent_count;
  wire [255:0] fwd_ent_data;
  wire         fwd_ent_last;
  wire [3:0]   fwd_ent_tag;
  reg          fwd_room;
  wire         fwd_word_issue;
  reg  [3:0]   cycle_tag;
  wire         fwd_idle;
  wire         bist_fail;

  lmc_fwd_pass u_fwd_pass (
    .clk             (clk),
    .rst             (rst),
    .scan_mode       (1'b0),
    .fwd_hdr_third   (fwd_hdr_third),
    .fwd_hdr_index   (fwd_hdr_index),
    .fwd_hdr         (fwd_hdr),
    .third_ready     (third_ready),
    .fwd_rd_req      (fwd_rd_req),
    .fwd_rd_third    (fwd_rd_third),
    .fwd_rd_addr     (fwd_rd_addr),
    .fwd_rd_gnt      (fwd_rd_gnt),
    .fwd_rd_data     (fwd_rd_data),
    .fwd_done        (fwd_done),
    .fwd_done_third  (fwd_done_third),
    .lb_ce           (lb_ce),
    .lb_we           (lb_we),
    .lb_addr         (lb_addr),
    .lb_wdata        (lb_wdata),
    .lb_rdata        (lb_rdata),
    .fwd_blk_valid   (fwd_blk_valid),
    .fwd_blk_ready   (fwd_blk_ready),
    .fwd_blk_kind    (fwd_blk_kind),
    .fwd_blk_entry   (fwd_blk_entry),
    .fwd_blk_last_sb (fwd_blk_last_sb),
    .fwd_ent_valid   (fwd_ent_valid),
    .fwd_ent_count   (fwd_ent_count),
    .fwd_ent_data    (fwd_ent_data),
    .fwd_ent_last    (fwd_ent_last),
    .fwd_ent_tag     (fwd_ent_tag),
    .fwd_room        (fwd_room),
    .fwd_word_issue  (fwd_word_issue),
    .cycle_tag       (cycle_tag),
    .fwd_idle        (fwd_idle)
  );

  lmc_line_buffer u_line_buffer (
    .clk       (clk),
    .rst       (rst),
    .lb_ce     (lb_ce),
    .lb_we     (lb_we),
    .lb_addr   (lb_addr),
    .lb_wdata  (lb_wdata),
    .lb_rdata  (lb_rdata),
    .bist_bus  (15'd0),
    .bist_fail (bist_fail)
  );

  // CASE FILES
  reg [51:0]  header_image [0:16*MAX_AREAS-1];
  reg [127:0] level_image  [0:512*MAX_AREAS-1];
  reg [19:0]  record_want  [0:MAX_RECORDS-1];
  reg [279:0] group_want   [0:MAX_GROUPS-1];
  reg [31:0]  counts       [0:2];
  string      folder;
  integer     seed;
  integer     ready_percent;
  integer     room_percent;
  integer     grant_percent;
  integer     area_total;
  integer     record_total;
  integer     group_total;
  integer     index;

  initial begin
    if (!$value$plusargs("CASE=%s", folder))
      folder = "cases/directed";
    if (!$value$plusargs("SEED=%d", seed))
      seed = 1;
    if (!$value$plusargs("READY=%d", ready_percent))
      ready_percent = 60;
    if (!$value$plusargs("ROOM=%d", room_percent))
      room_percent = 70;
    if (!$value$plusargs("GRANT=%d", grant_percent))
      grant_percent = 70;
    counts[0] = 32'd0;
    counts[1] = 32'd0;
    counts[2] = 32'd0;
    $readmemh({folder, "/counts.hex"}, counts);
    area_total   = counts[0];
    record_total = counts[1];
    group_total  = counts[2];
    if (area_total < 1 || area_total > MAX_AREAS || record_total < 1 || record_total > MAX_RECORDS
        || group_total > MAX_GROUPS) begin
      $display("FAIL: case %s could not be read", folder);
      $finish;
    end
    $readmemh({folder, "/headers.hex"}, header_image, 0, 16*area_total-1);
    $readmemh({folder, "/levels.hex"}, level_image, 0, 512*area_total-1);
    $readmemh({folder, "/records.hex"}, record_want, 0, record_total-1);
    if (group_total > 0)
      $readmemh({folder, "/groups.hex"}, group_want, 0, group_total-1);
    if ($test$plusargs("CORRUPT"))
      group_want[0][0] = ~group_want[0][0];
    for (index = 0; index < 256; index = index + 1)
      u_line_buffer.u_sram.u_macro.mem[index] = 64'd0;
  end

  // LEVEL PLANE AND HEADER STORE
  integer cycle;
  integer errors;
  integer area_of_third [0:2];
  integer refill_at     [0:2];
  integer next_area;
  integer third_expected;
  integer done_count;
  reg     read_valid;
  reg [127:0] read_word;

  always @* begin
    fwd_hdr = 52'd0;
    if (third_ready[fwd_hdr_third])
      fwd_hdr = header_image[16*area_of_third[fwd_hdr_third] + {28'd0, fwd_hdr_index}];
  end

  initial begin
    cycle          = 0;
    errors         = 0;
    next_area      = 0;
    third_expected = 0;
    done_count     = 0;
    third_ready    = 3'd0;
    for (index = 0; index < 3; index = index + 1) begin
      area_of_third[index] = -1;
      refill_at[index]     = 10 + 7 * index;
    end
  end

  always @(posedge clk) begin
    cycle     <= cycle + 1;
    cycle_tag <= rst ? 4'd0 : cycle_tag + 4'd1;
  end

  always @(posedge clk) begin
    fwd_rd_gnt    <= ($urandom(seed) % 100) < grant_percent;
    fwd_room      <= ($urandom(seed) % 100) < room_percent;
    fwd_blk_ready <= ($urandom(seed) % 100) < ready_percent;
    seed = seed + 1;
  end

  always @(posedge clk) begin
    if (!rst) begin
      for (index = 0; index < 3; index = index + 1) begin
        if (!third_ready[index] && refill_at[index] >= 0 && cycle >= refill_at[index]) begin
          if (next_area < area_total && (next_area % 3) == index) begin
            area_of_third[index] = next_area;
            next_area            = next_area + 1;
            third_ready[index]  <= 1'b1;
          end
        end
      end
      if (fwd_done) begin
        if (fwd_done_third != third_expected[1:0] || !third_ready[fwd_done_third]) begin
          $display("FAIL: done for third %0d, expected %0d", fwd_done_third, third_expected);
          errors = errors + 1;
        end
        third_ready[fwd_done_third] <= 1'b0;
        refill_at[fwd_done_third]    = cycle + 3 + ($urandom(seed) % 20);
        third_expected               = (third_expected + 1) % 3;
        done_count                   = done_count + 1;
      end
      if (fwd_rd_req && !third_ready[fwd_rd_third]) begin
        $display("FAIL: read of third %0d that is not ready", fwd_rd_third);
        errors = errors + 1;
      end
      if (fwd_word_issue && !(fwd_room && fwd_rd_gnt)) begin
        $display("FAIL: word issued without room and grant");
        errors = errors + 1;
      end
    end
  end

  // Read data are garbage outside the cycle after a granted read.
  always @(posedge clk) begin
    read_valid  <= fwd_rd_req && fwd_rd_gnt;
    read_word   <= level_image[512*area_of_third[fwd_rd_third] + {23'd0, fwd_rd_addr}];
  end
  always @* begin
    fwd_rd_data = read_valid ? read_word : {$urandom(seed), $urandom(seed), $urandom(seed), $urandom(seed)};
  end

  // PACKER STAND-IN
  integer record_count;
  integer group_count;
  integer issue_count;
  integer issue_cycle [0:MAX_GROUPS-1];
  reg [3:0] issue_tag [0:MAX_GROUPS-1];
  reg [279:0] want;

  initial begin
    record_count = 0;
    group_count  = 0;
    issue_count  = 0;
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (fwd_word_issue) begin
        issue_cycle[issue_count] = cycle;
        issue_tag[issue_count]   = cycle_tag;
        issue_count              = issue_count + 1;
      end
      if (fwd_blk_valid && fwd_blk_ready) begin
        if (record_count >= record_total) begin
          $display("FAIL: extra block record");
          errors = errors + 1;
        end else if ({fwd_blk_last_sb, fwd_blk_kind, fwd_blk_entry} != record_want[record_count][18:0]) begin
          $display("FAIL: record %0d got kind %0d entry %h last_sb %0d, want %h", record_count,
                   fwd_blk_kind, fwd_blk_entry, fwd_blk_last_sb, record_want[record_count]);
          errors = errors + 1;
        end
        record_count = record_count + 1;
      end
      if (fwd_ent_valid) begin
        want = group_want[group_count];
        if (group_count >= group_total) begin
          $display("FAIL: extra entry group");
          errors = errors + 1;
        end else if (fwd_ent_count != want[260:256] || fwd_ent_last != want[261] || fwd_ent_data != want[255:0]) begin
          $display("FAIL: group %0d of block %0d got count %0d last %0d data %h", group_count,
                   want[277:262], fwd_ent_count, fwd_ent_last, fwd_ent_data);
          $display("      want count %0d last %0d data %h", want[260:256], want[261], want[255:0]);
          errors = errors + 1;
        end else if (record_count <= want[277:262]) begin
          $display("FAIL: group %0d came before the record of block %0d", group_count, want[277:262]);
          errors = errors + 1;
        end
        if (cycle - issue_cycle[group_count] != LATENCY || fwd_ent_tag != issue_tag[group_count]) begin
          $display("FAIL: group %0d latency %0d tag %0d, want %0d and %0d", group_count,
                   cycle - issue_cycle[group_count], fwd_ent_tag, LATENCY, issue_tag[group_count]);
          errors = errors + 1;
        end
        group_count = group_count + 1;
      end
      if (errors > 10) begin
        $display("FAIL: too many errors");
        $finish;
      end
    end
  end

  // RUN
  integer idle_cycles;
  initial begin
    idle_cycles = 0;
    repeat (4) @(posedge clk);
    rst = 1'b0;
    while ((record_count < record_total || group_count < group_total || idle_cycles < 20) && cycle < 400000) begin
      @(posedge clk);
      idle_cycles = (record_count >= record_total && group_count >= group_total) ? idle_cycles + 1 : 0;
    end
    if (cycle >= 400000) begin
      $display("FAIL: timeout with %0d of %0d records and %0d of %0d groups", record_count, record_total,
               group_count, group_total);
      errors = errors + 1;
    end
    if (!fwd_idle) begin
      $display("FAIL: forward pass not idle at the end");
      errors = errors + 1;
    end
    if (done_count != area_total) begin
      $display("FAIL: %0d done pulses for %0d areas", done_count, area_total);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("PASS: %s, %0d records, %0d groups, %0d cycles", folder, record_count, group_count, cycle);
    else
      $display("FAIL: %s, %0d errors", folder, errors);
    $finish;
  end

endmodule
