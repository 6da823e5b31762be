// Unit testbench of the reverse pass, packer and output buffer.
module tb_rev_unit;

  parameter int LANES     = 8;
  parameter int FWD_DELAY = 5;          // forward read to group arrival
  parameter int TIMEOUT   = 400000;

  // run options: +case=DIR +stall=PCT (coder not ready) +fwd=PCT (forward reads taken)
  string case_dir;
  int    stall_pct;
  int    fwd_pct;
  initial begin
    if (!$value$plusargs("case=%s", case_dir))
      case_dir = "cases/hand";
    if (!$value$plusargs("stall=%d", stall_pct))
      stall_pct = 0;
    if (!$value$plusargs("fwd=%d", fwd_pct))
      fwd_pct = 100;
  end

  localparam int MAX_BLOCKS = 1024;
  localparam int MAX_WORDS  = 8192;
  localparam int MAX_BEATS  = 8192;

  reg clk = 1'b0;
  reg rst = 1'b1;
  always #1 clk = ~clk;

  // CASE FILES
  logic [95:0]  block_mem [0:MAX_BLOCKS-1];
  logic [127:0] word_mem  [0:MAX_WORDS-1];
  logic [263:0] group_mem [0:MAX_WORDS-1];
  logic [63:0]  area_mem  [0:255];
  logic [259:0] beat_mem  [0:MAX_BEATS-1];
  logic [15:0]  count_mem [0:1023];
  logic [31:0]  meta_mem  [0:6];

  int block_total;
  int area_total;
  int beat_total;
  int count_total;
  int positions;

  initial begin
    #0;
    $readmemh({case_dir, "/blocks.hex"}, block_mem);
    $readmemh({case_dir, "/words.hex"}, word_mem);
    $readmemh({case_dir, "/groups.hex"}, group_mem);
    $readmemh({case_dir, "/areas.hex"}, area_mem);
    $readmemh({case_dir, "/expect.hex"}, beat_mem);
    $readmemh({case_dir, "/counts.hex"}, count_mem);
    $readmemh({case_dir, "/meta.hex"}, meta_mem);
    block_total = meta_mem[0];
    area_total  = meta_mem[1];
    beat_total  = meta_mem[4];
    count_total = meta_mem[5];
    positions   = meta_mem[6];
  end

  // DUT
  wire [1:0]   rev_hdr_third;
  wire [3:0]   rev_hdr_index;
  logic [51:0] rev_hdr;
  logic [2:0]  third_ready;
  wire         rev_rd_req;
  wire [1:0]   rev_rd_third;
  wire [8:0]   rev_rd_addr;
  logic [127:0] rev_rd_data;
  wire         rev_done;
  wire [1:0]   rev_done_third;
  wire [3:0]   cycle_tag;
  wire         rev_record_ready;
  wire         rev_start_ok;
  wire         rev_blk_start;
  wire         rev_grp_valid;
  wire [4:0]   rev_grp_count;
  wire [255:0] rev_grp_data;
  wire         rev_grp_first;
  wire         rev_grp_last;
  wire         rev_grp_word_end;
  wire [3:0]   rev_grp_tag;
  wire         rev_idle;

  logic        fwd_blk_valid;
  wire         fwd_blk_ready;
  logic [1:0]  fwd_blk_kind;
  logic [15:0] fwd_blk_entry;
  logic        fwd_blk_last_sb;
  logic        fwd_ent_valid;
  logic [4:0]  fwd_ent_count;
  logic [255:0] fwd_ent_data;
  logic        fwd_ent_last;
  logic [3:0]  fwd_ent_tag;
  wire         fwd_room;
  logic        fwd_word_issue;

  wire         wr_valid;
  wire [7:0]   wr_addr;
  wire [255:0] wr_data;
  wire         rd_req;
  wire [7:0]   rd_addr;
  wire         rd_gnt;
  wire [255:0] rd_data;
  wire         stage_valid;
  wire [4:0]   stage_count;
  wire [255:0] stage_data;
  wire         stage_first;
  wire         stage_last;
  wire         stage_ready;
  wire         stage_empty;
  wire         beat_push;
  wire [255:0] beat_data;
  wire         beat_last;
  wire [15:0]  beat_count;
  wire         beat_room;
  wire         buffer_idle;

  wire         ac_valid;
  wire [255:0] ac_data;
  wire         ac_last;
  logic        ac_ready;
  wire         sb_done;
  wire [15:0]  sb_count;
  wire         blk_done;
  wire         lat_valid;
  wire [3:0]   lat_cycles;
  wire         packer_empty;
  wire [1:0]   bist_fail;

  lmc_rev_pass #(.LANES(LANES)) u_rev (
    .clk (clk), .rst (rst), .scan_mode (1'b0),
    .rev_hdr_third (rev_hdr_third), .rev_hdr_index (rev_hdr_index), .rev_hdr (rev_hdr),
    .third_ready (third_ready),
    .rev_rd_req (rev_rd_req), .rev_rd_third (rev_rd_third), .rev_rd_addr (rev_rd_addr),
    .rev_rd_data (rev_rd_data), .rev_done (rev_done), .rev_done_third (rev_done_third),
    .cycle_tag (cycle_tag), .rev_record_ready (rev_record_ready), .rev_start_ok (rev_start_ok),
    .rev_room (stage_empty), .rev_blk_start (rev_blk_start),
    .rev_grp_valid (rev_grp_valid), .rev_grp_count (rev_grp_count), .rev_grp_data (rev_grp_data),
    .rev_grp_first (rev_grp_first), .rev_grp_last (rev_grp_last),
    .rev_grp_word_end (rev_grp_word_end), .rev_grp_tag (rev_grp_tag), .rev_idle (rev_idle)
  );

  lmc_packer u_packer (
    .clk (clk), .rst (rst), .scan_mode (1'b0),
    .fwd_blk_valid (fwd_blk_valid), .fwd_blk_ready (fwd_blk_ready), .fwd_blk_kind (fwd_blk_kind),
    .fwd_blk_entry (fwd_blk_entry), .fwd_blk_last_sb (fwd_blk_last_sb),
    .fwd_ent_valid (fwd_ent_valid), .fwd_ent_count (fwd_ent_count), .fwd_ent_data (fwd_ent_data),
    .fwd_ent_last (fwd_ent_last), .fwd_ent_tag (fwd_ent_tag), .fwd_room (fwd_room),
    .fwd_word_issue (fwd_word_issue),
    .rev_grp_valid (rev_grp_valid), .rev_grp_word_end (rev_grp_word_end), .rev_grp_tag (rev_grp_tag),
    .rev_blk_start (rev_blk_start), .rev_record_ready (rev_record_ready), .rev_start_ok (rev_start_ok),
    .wr_valid (wr_valid), .wr_addr (wr_addr), .wr_data (wr_data),
    .rd_req (rd_req), .rd_addr (rd_addr), .rd_gnt (rd_gnt), .rd_data (rd_data),
    .stage_valid (stage_valid), .stage_count (stage_count), .stage_data (stage_data),
    .stage_first (stage_first), .stage_last (stage_last), .stage_ready (stage_ready),
    .beat_push (beat_push), .beat_data (beat_data), .beat_last (beat_last), .beat_count (beat_count),
    .beat_room (beat_room), .buffer_idle (buffer_idle),
    .blk_done (blk_done), .lat_valid (lat_valid), .lat_cycles (lat_cycles), .cycle_tag (cycle_tag),
    .packer_empty (packer_empty)
  );

  lmc_out_buffer u_buffer (
    .clk (clk), .rst (rst),
    .wr_valid (wr_valid), .wr_addr (wr_addr), .wr_data (wr_data),
    .rd_req (rd_req), .rd_addr (rd_addr), .rd_gnt (rd_gnt), .rd_data (rd_data),
    .stage_in_valid (rev_grp_valid), .stage_in_count (rev_grp_count), .stage_in_data (rev_grp_data),
    .stage_in_first (rev_grp_first), .stage_in_last (rev_grp_last),
    .stage_valid (stage_valid), .stage_count (stage_count), .stage_data (stage_data),
    .stage_first (stage_first), .stage_last (stage_last), .stage_ready (stage_ready),
    .stage_empty (stage_empty),
    .beat_push (beat_push), .beat_data (beat_data), .beat_last (beat_last), .beat_count (beat_count),
    .beat_room (beat_room),
    .ac_valid (ac_valid), .ac_data (ac_data), .ac_last (ac_last), .ac_ready (ac_ready),
    .sb_done (sb_done), .sb_count (sb_count), .buffer_idle (buffer_idle),
    .bist_bus (15'd0), .bist_fail (bist_fail)
  );

  // LEVEL PLANE MODEL
  int  third_area [3];
  bit  third_full [3];
  int  next_area;
  int  fill_third;
  int  errors;

  function automatic int area_first_block(int area);
    return int'(area_mem[area][63:40]);
  endfunction

  function automatic int area_first_word(int area);
    return int'(area_mem[area][39:16]);
  endfunction

  function automatic int area_blocks(int area);
    return int'(area_mem[area][15:0]);
  endfunction

  always_comb begin
    for (int t = 0; t < 3; t++)
      third_ready[t] = third_full[t];
    if (third_full[rev_hdr_third] && rev_hdr_index < area_blocks(third_area[rev_hdr_third]))
      rev_hdr = block_mem[area_first_block(third_area[rev_hdr_third]) + rev_hdr_index][51:0];
    else
      rev_hdr = 52'd0;
  end

  always @(posedge clk) begin
    if (rst) begin
      next_area  <= 0;
      fill_third <= 0;
      for (int t = 0; t < 3; t++)
        third_full[t] <= 1'b0;
    end else begin
      if (rev_rd_req) begin
        if (!third_full[rev_rd_third]) begin
          $display("ERROR: read of third %0d that holds no area", rev_rd_third);
          errors++;
        end
        rev_rd_data <= word_mem[area_first_word(third_area[rev_rd_third]) + rev_rd_addr];
      end
      if (rev_done)
        third_full[rev_done_third] <= 1'b0;
      if (!third_full[fill_third] && next_area < area_total && !(rev_done && rev_done_third == fill_third)) begin
        third_area[fill_third] <= next_area;
        third_full[fill_third] <= 1'b1;
        next_area  <= next_area + 1;
        fill_third <= (fill_third == 2) ? 0 : fill_third + 1;
      end
    end
  end

  // FORWARD PASS STAND-IN
  int  fwd_block;
  int  fwd_group;
  int  fwd_words_left;
  int  arrival [$];
  int  arrival_tag [$];
  int  arrival_index [$];
  int  cycle;

  function automatic int block_kind(int b);
    return int'(block_mem[b][53:52]);
  endfunction

  function automatic int block_words(int b);
    int eob;
    eob = int'(block_mem[b][19:9]);
    return (eob + 7) / 8;
  endfunction

  always @(negedge clk) begin
    fwd_blk_valid   = 1'b0;
    fwd_word_issue  = 1'b0;
    fwd_ent_valid   = 1'b0;
    fwd_ent_count   = 5'd0;
    fwd_ent_data    = 256'd0;
    fwd_ent_last    = 1'b0;
    fwd_ent_tag     = 4'd0;
    ac_ready        = ($urandom_range(99) >= stall_pct);
    if (!rst) begin
      if (fwd_words_left == 0 && fwd_block < block_total) begin
        fwd_blk_valid   = 1'b1;
        fwd_blk_kind    = block_mem[fwd_block][53:52];
        fwd_blk_entry   = block_mem[fwd_block][69:54];
        fwd_blk_last_sb = block_mem[fwd_block][40];
      end else if (fwd_words_left > 0 && fwd_room && $urandom_range(99) < fwd_pct) begin
        fwd_word_issue = 1'b1;
      end
      if (arrival.size() > 0 && arrival[0] == cycle) begin
        fwd_ent_valid = 1'b1;
        fwd_ent_data  = group_mem[arrival_index[0]][255:0];
        fwd_ent_count = group_mem[arrival_index[0]][260:256];
        fwd_ent_last  = group_mem[arrival_index[0]][261];
        fwd_ent_tag   = 4'(arrival_tag[0]);
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      fwd_block      <= 0;
      fwd_group      <= 0;
      fwd_words_left <= 0;
    end else begin
      if (fwd_blk_valid && fwd_blk_ready) begin
        if (block_kind(fwd_block) == 0)
          fwd_words_left <= block_words(fwd_block);
        fwd_block <= fwd_block + 1;
      end
      if (fwd_word_issue) begin
        arrival.push_back(cycle + FWD_DELAY);
        arrival_tag.push_back(int'(cycle_tag));
        arrival_index.push_back(fwd_group);
        fwd_group      <= fwd_group + 1;
        fwd_words_left <= fwd_words_left - 1;
      end
      if (fwd_ent_valid) begin
        void'(arrival.pop_front());
        void'(arrival_tag.pop_front());
        void'(arrival_index.pop_front());
      end
    end
  end

  // CODER AND CHECKS
  int beats_seen;
  int counts_seen;
  int blocks_seen;
  int latency_max;
  int first_read;
  int last_read;
  int reads;
  int last_beat_cycle;

  always @(posedge clk) begin
    if (!rst) begin
      if (ac_valid && ac_ready) begin
        if (beats_seen >= beat_total) begin
          $display("ERROR: extra beat %0d", beats_seen);
          errors++;
        end else if ({ac_last, ac_data} !== beat_mem[beats_seen][256:0]) begin
          if (errors < 10)
            $display("ERROR: beat %0d\n  got    %0d %h\n  expect %0d %h", beats_seen, ac_last, ac_data,
                     beat_mem[beats_seen][256], beat_mem[beats_seen][255:0]);
          errors++;
        end
        beats_seen <= beats_seen + 1;
        last_beat_cycle <= cycle;
      end
      if (sb_done) begin
        if (counts_seen >= count_total || sb_count !== count_mem[counts_seen]) begin
          $display("ERROR: superblock %0d count %0d", counts_seen, sb_count);
          errors++;
        end
        counts_seen <= counts_seen + 1;
      end
      if (blk_done)
        blocks_seen <= blocks_seen + 1;
      if (lat_valid && int'(lat_cycles) > latency_max)
        latency_max <= int'(lat_cycles);
      if (rev_rd_req) begin
        if (reads == 0)
          first_read <= cycle;
        last_read <= cycle;
        reads <= reads + 1;
      end
    end
  end

  initial begin
    errors = 0;
    cycle = 0;
    beats_seen = 0;
    counts_seen = 0;
    blocks_seen = 0;
    latency_max = 0;
    reads = 0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    fork
      begin
        wait (beats_seen == beat_total && counts_seen == count_total);
        repeat (40) @(posedge clk);
      end
      begin
        repeat (TIMEOUT) @(posedge clk);
        $display("ERROR: timeout with %0d of %0d beats, %0d of %0d blocks", beats_seen, beat_total,
                 blocks_seen, block_total);
        errors++;
      end
    join_any
    if (blocks_seen != block_total) begin
      $display("ERROR: %0d of %0d blocks done", blocks_seen, block_total);
      errors++;
    end
    if (!packer_empty || !rev_idle) begin
      $display("ERROR: not empty at the end (packer_empty %0d, rev_idle %0d)", packer_empty, rev_idle);
      errors++;
    end
    $display("RESULT lanes %0d stall %0d%%: %0d beats, %0d superblocks, %0d blocks, latency max %0d",
             LANES, stall_pct, beats_seen, counts_seen, blocks_seen, latency_max);
    $display("RESULT %0d positions in %0d cycles (%.2f a cycle), %0d reverse reads in %0d cycles, latency %0d",
             positions, last_beat_cycle - first_read, real'(positions) / real'(last_beat_cycle - first_read),
             reads, last_read - first_read + 1, latency_max);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
