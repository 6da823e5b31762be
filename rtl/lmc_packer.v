// Packer: orders header, reverse and forward entries into sixteen-entry beats.
module lmc_packer #(
  parameter OVERLAP_ROWS = 6
) (
  input              clk,
  input              rst,
  input              scan_mode,

  input              fwd_blk_valid,
  output             fwd_blk_ready,
  input      [1:0]   fwd_blk_kind,
  input      [15:0]  fwd_blk_entry,
  input              fwd_blk_last_sb,
  input              fwd_ent_valid,
  input      [4:0]   fwd_ent_count,
  input      [255:0] fwd_ent_data,
  input              fwd_ent_last,
  input      [3:0]   fwd_ent_tag,
  output reg         fwd_room,
  input              fwd_word_issue,

  input              rev_grp_valid,
  input              rev_grp_word_end,
  input      [3:0]   rev_grp_tag,
  input              rev_blk_start,
  output             rev_record_ready,
  output             rev_start_ok,

  output             wr_valid,
  output     [7:0]   wr_addr,
  output     [255:0] wr_data,
  output             rd_req,
  output     [7:0]   rd_addr,
  input              rd_gnt,
  input      [255:0] rd_data,

  input              stage_valid,
  input      [4:0]   stage_count,
  input      [255:0] stage_data,
  input              stage_first,
  input              stage_last,
  output             stage_ready,

  output reg         beat_push,
  output reg [255:0] beat_data,
  output reg         beat_last,
  output reg [15:0]  beat_count,
  input              beat_room,
  input              buffer_idle,
  input              sb_cut,

  output reg         blk_done,
  output reg         lat_valid,
  output reg [3:0]   lat_cycles,
  output reg [3:0]   cycle_tag,
  output reg         packer_empty
);

  localparam KIND_CODED = 2'd0;
  localparam KIND_EMPTY = 2'd1;

  // entries that start at slot 'first' of a row, counted up to 'limit'
  function [255:0] slot_mask;
    input [4:0] first;
    input [5:0] limit;
    integer n;
    begin
      for (n = 0; n < 16; n = n + 1)
        slot_mask[16*n +: 16] = ((n >= first) && (n < limit)) ? 16'hFFFF : 16'h0000;
    end
  endfunction

  // entry n moves to slot n + amount, modulo 16
  function [255:0] rotate;
    input [255:0] data;
    input [3:0]   amount;
    integer n;
    reg   [3:0]   source;
    begin
      for (n = 0; n < 16; n = n + 1) begin
        source = n[3:0] - amount;
        rotate[16*n +: 16] = data[16*source +: 16];
      end
    end
  endfunction

  // CYCLE TAG
  always @(posedge clk) begin
    if (rst)
      cycle_tag <= 4'd0;
    else
      cycle_tag <= cycle_tag + 4'd1;
  end

  genvar i;

  // BLOCK RECORDS
  wire [18:0] record_slot [0:3];
  reg  [2:0]  pushed;
  reg  [2:0]  started;
  reg  [2:0]  popped;
  wire        record_pop;

  wire [2:0]  record_used  = pushed - popped;
  wire        record_any   = (record_used != 3'd0);
  wire [1:0]  head_kind    = record_slot[popped[1:0]][17:16];
  wire [15:0] head_entry   = record_slot[popped[1:0]][15:0];
  wire        head_last_sb = record_slot[popped[1:0]][18];

  // The forward pass may open block k+1 once the reverse pass has started
  // block k. The reverse pass runs ahead over skip and empty blocks, so the
  // record queue also holds the forward pass when it is full.
  assign fwd_blk_ready    = (pushed == started) && (record_used != 3'd4);
  assign rev_record_ready = (pushed != started);

  always @(posedge clk) begin
    if (rst) begin
      pushed      <= 3'd0;
      started     <= 3'd0;
      popped      <= 3'd0;
    end else begin
      if (fwd_blk_valid && fwd_blk_ready)
        pushed <= pushed + 3'd1;
      if (rev_blk_start)
        started <= started + 3'd1;
      if (record_pop)
        popped <= popped + 3'd1;
    end
  end

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_record
      localparam integer SLOT = i;
      wire       record_clk;
      reg [18:0] record;

      lmc_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (fwd_blk_valid && fwd_blk_ready && pushed[1:0] == SLOT[1:0]),
        .rst         (rst),
        .test_enable (scan_mode),
        .gated_clk   (record_clk)
      );

      always @(posedge record_clk)
        record <= {fwd_blk_last_sb, fwd_blk_kind, fwd_blk_entry};

      assign record_slot[i] = record;
    end
  endgenerate

  // FORWARD ROW FILL
  reg  [3:0]   fwd_fill;
  reg  [255:0] fwd_row;
  reg  [11:0]  fwd_total;

  wire [5:0]   fwd_sum     = {2'd0, fwd_fill} + {1'b0, fwd_ent_count};
  wire [255:0] fwd_rotated = rotate(fwd_ent_data, fwd_fill);
  wire [255:0] fwd_merged  = fwd_row | (fwd_rotated & slot_mask({1'b0, fwd_fill}, fwd_sum));
  wire [255:0] fwd_rest    = fwd_rotated & slot_mask(5'd0, fwd_sum - 6'd16);
  wire         fwd_full    = fwd_ent_valid && (fwd_sum >= 6'd16);
  wire [5:0]   fwd_left    = fwd_full ? fwd_sum - 6'd16 : fwd_sum;
  wire         fwd_flush   = fwd_ent_valid && fwd_ent_last && (fwd_left != 6'd0);
  wire [11:0]  fwd_block   = fwd_total + {7'd0, fwd_ent_count};

  // rows for the write queue, at most two a cycle
  wire         row0_valid = fwd_full || fwd_flush;
  wire [255:0] row0_data  = fwd_merged;
  wire         row1_valid = fwd_full && fwd_flush;
  wire [255:0] row1_data  = fwd_rest;

  always @(posedge clk) begin
    if (rst) begin
      fwd_fill  <= 4'd0;
      fwd_row   <= 256'd0;
      fwd_total <= 12'd0;
    end else if (fwd_ent_valid) begin
      if (fwd_ent_last) begin
        fwd_fill  <= 4'd0;
        fwd_row   <= 256'd0;
        fwd_total <= 12'd0;
      end else begin
        fwd_fill  <= fwd_left[3:0];
        fwd_row   <= fwd_full ? fwd_rest : fwd_merged;
        fwd_total <= fwd_block;
      end
    end
  end

  // forward entry count of each finished block
  wire [11:0] total_slot [0:3];
  reg  [1:0]  total_head;
  reg  [1:0]  total_tail;
  reg  [2:0]  total_used;
  wire        total_pop;

  always @(posedge clk) begin
    if (rst) begin
      total_head <= 2'd0;
      total_tail <= 2'd0;
      total_used <= 3'd0;
    end else begin
      if (fwd_ent_valid && fwd_ent_last)
        total_tail <= total_tail + 2'd1;
      if (total_pop)
        total_head <= total_head + 2'd1;
      total_used <= total_used + {2'd0, fwd_ent_valid && fwd_ent_last} - {2'd0, total_pop};
    end
  end

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_total
      localparam integer SLOT = i;
      wire       total_clk;
      reg [11:0] block_total;

      lmc_clock_gate u_total_gate (
        .clk         (clk),
        .enable      (fwd_ent_valid && fwd_ent_last && total_tail == SLOT[1:0]),
        .rst         (rst),
        .test_enable (scan_mode),
        .gated_clk   (total_clk)
      );

      always @(posedge total_clk)
        block_total <= fwd_block;

      assign total_slot[i] = block_total;
    end
  endgenerate

  // WRITE QUEUE
  // A block end can give two rows in one cycle. Over any run of cycles the
  // forward pass gives at most one row more than it gives groups, and the
  // queue writes a row every cycle, so two entries are enough.
  wire [255:0] write_slot [0:1];
  reg         write_head;
  reg         write_tail;
  reg [1:0]   write_used;
  reg [7:0]   write_ptr;

  wire [1:0] write_in = {1'b0, row0_valid} + {1'b0, row1_valid};

  assign wr_valid = (write_used != 2'd0);
  assign wr_addr  = write_ptr;
  assign wr_data  = write_slot[write_head];

  always @(posedge clk) begin
    if (rst) begin
      write_head <= 1'b0;
      write_tail <= 1'b0;
      write_used <= 2'd0;
    end else begin
      write_tail <= write_tail ^ write_in[0];
      if (wr_valid)
        write_head <= !write_head;
      write_used <= write_used + write_in - {1'b0, wr_valid};
    end
  end

  wire write_ptr_clk;

  lmc_clock_gate u_write_ptr_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .rst         (rst),
    .test_enable (scan_mode),
    .gated_clk   (write_ptr_clk)
  );

  // The pointer keeps its own enable, because scan mode opens the gate in
  // every cycle and the pointer must stay in step with read_ptr.
  always @(posedge write_ptr_clk) begin
    if (rst)
      write_ptr <= 8'd0;
    else if (wr_valid)
      write_ptr <= write_ptr + 8'd1;
  end

  // row 0 goes to the tail entry and row 1 to the other one
  generate
    for (i = 0; i < 2; i = i + 1) begin : g_write
      localparam integer ENTRY = i;
      wire        row_clk;
      reg [255:0] write_row;
      wire        tail_here = write_tail == ENTRY[0];

      lmc_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (tail_here ? row0_valid : row1_valid),
        .rst         (rst),
        .test_enable (scan_mode),
        .gated_clk   (row_clk)
      );

      always @(posedge row_clk)
        write_row <= tail_here ? row0_data : row1_data;

      assign write_slot[i] = write_row;
    end
  endgenerate

  // BUFFER ACCOUNTING
  // Every forward read reserves a whole row. The unused part goes back when
  // its group arrives, and the tail of a block's last row stays counted
  // until that row is read.
  reg  [12:0] level;
  reg  [8:0]  rows_stored;       // rows written and not yet read
  wire        read_take = rd_req && rd_gnt;

  wire [12:0] level_next = level
                         + (fwd_word_issue ? 13'd16 : 13'd0)
                         - (fwd_ent_valid ? 13'd16 - {8'd0, fwd_ent_count} : 13'd0)
                         + (fwd_flush ? 13'd16 - {7'd0, fwd_left} : 13'd0)
                         - (read_take ? 13'd16 : 13'd0);

  always @(posedge clk) begin
    if (rst) begin
      level       <= 13'd0;
      fwd_room    <= 1'b0;
      rows_stored <= 9'd0;
    end else begin
      level       <= level_next;
      fwd_room    <= (level_next <= 13'd4080);
      rows_stored <= rows_stored + {8'd0, wr_valid} - {8'd0, read_take};
    end
  end

  // MERGE ORDER
  localparam M_HEAD  = 2'd0;
  localparam M_REV   = 2'd1;
  localparam M_FWD   = 2'd2;
  localparam M_FLUSH = 2'd3;

  reg  [1:0]   merge_state;
  reg          group_valid;          // next group for the fill loop
  reg  [4:0]   group_count;
  reg  [255:0] group_data;
  reg          group_flush;
  wire         group_take = group_valid && beat_room;
  wire         group_free = !group_valid || group_take;

  // forward rows of the head block
  wire [11:0] head_total    = total_slot[total_head];
  wire [7:0]  head_rows     = head_total[11:4] + {7'd0, head_total[3:0] != 4'd0};
  wire [4:0]  head_tail     = (head_total[3:0] == 4'd0) ? 5'd16 : {1'b0, head_total[3:0]};
  wire        head_known    = (total_used != 3'd0);
  reg  [7:0]  rows_asked;
  reg  [7:0]  rows_taken;
  reg  [7:0]  read_ptr;
  reg         read_wait;           // read data on the macro outputs
  reg         hold_valid;
  reg [255:0] hold_data;
  reg [4:0]   hold_count;
  reg [4:0]   read_count;

  wire fwd_phase  = (merge_state == M_FWD) && head_known;
  wire fwd_done   = fwd_phase && (rows_taken == head_rows);
  wire row_ready  = hold_valid || read_wait;
  wire row_take   = fwd_phase && row_ready && group_free;
  wire [4:0] row_count = (rows_asked + 8'd1 == head_rows) ? head_tail : 5'd16;

  assign rd_req  = fwd_phase && (rows_asked != head_rows) && (rows_stored != 9'd0)
                   && !hold_valid && (!read_wait || row_take);
  assign rd_addr = read_ptr;

  wire head_coded = record_any && (merge_state == M_HEAD) && (head_kind == KIND_CODED);
  wire take_eob   = head_coded && stage_valid && stage_first && group_free;
  wire take_rev   = (merge_state == M_REV) && stage_valid && group_free;
  wire take_plain = record_any && (merge_state == M_HEAD) && (head_kind != KIND_CODED)
                    && group_free;
  wire take_flush = (merge_state == M_FLUSH) && group_free;

  assign stage_ready = take_eob || take_rev;
  assign record_pop  = take_plain || fwd_done;
  assign total_pop   = fwd_done;

  always @(posedge clk) begin
    if (rst) begin
      merge_state <= M_HEAD;
      read_wait   <= 1'b0;
      hold_valid  <= 1'b0;
    end else begin
      case (merge_state)
        M_HEAD:
          if (take_eob || (take_plain && head_last_sb))
            merge_state <= take_eob ? M_REV : M_FLUSH;
        M_REV:
          if (take_rev && stage_last)
            merge_state <= M_FWD;
        M_FWD:
          if (fwd_done)
            merge_state <= head_last_sb ? M_FLUSH : M_HEAD;
        default:
          if (take_flush)
            merge_state <= M_HEAD;
      endcase

      read_wait <= read_take;
      if (read_wait || row_take)
        hold_valid <= !row_take;
    end
  end

  // FORWARD ROW COUNTERS
  // Reads, row takes and the block end all fall in the forward phase. Its
  // short decode opens the gate, so the counters keep their own selects.
  wire rows_clk;

  lmc_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (fwd_phase),
    .rst         (rst),
    .test_enable (scan_mode),
    .gated_clk   (rows_clk)
  );

  always @(posedge rows_clk) begin
    if (rst) begin
      rows_asked <= 8'd0;
      rows_taken <= 8'd0;
      read_ptr   <= 8'd0;
    end else begin
      if (read_take) begin
        rows_asked <= rows_asked + 8'd1;
        read_ptr   <= read_ptr + 8'd1;
      end
      if (row_take)
        rows_taken <= rows_taken + 8'd1;
      if (fwd_done) begin
        rows_asked <= 8'd0;
        rows_taken <= 8'd0;
      end
    end
  end

  // A granted read must leave the macro outputs next cycle, because the
  // write that may follow overwrites them.
  always @(posedge clk) begin
    if (read_take)
      read_count <= row_count;
  end

  wire hold_clk;

  lmc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (read_wait && !row_take),
    .rst         (rst),
    .test_enable (scan_mode),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_data  <= rd_data;
    hold_count <= read_count;
  end

  always @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
      group_flush <= 1'b0;
    end else if (group_free) begin
      group_valid <= take_eob || take_rev || (take_plain && head_kind == KIND_EMPTY)
                     || row_take || take_flush;
      group_flush <= take_flush;
    end
  end

  always @(posedge clk) begin
    if (group_free) begin
      if (take_eob) begin
        group_count <= stage_count + 5'd1;
        group_data  <= {stage_data[239:0], head_entry};
      end else if (take_rev) begin
        group_count <= stage_count;
        group_data  <= stage_data;
      end else if (take_plain) begin
        group_count <= 5'd1;
        group_data  <= {240'd0, head_entry};
      end else if (row_take) begin
        group_count <= hold_valid ? hold_count : read_count;
        group_data  <= hold_valid ? hold_data : rd_data;
      end else begin
        group_count <= 5'd0;
        group_data  <= 256'd0;
      end
    end
  end

  // The reverse pass may start block k once its record is here and block
  // k-1, if still being merged, has its forward count known and at most
  // OVERLAP_ROWS forward rows left. Its first group then arrives about a
  // dozen cycles later, when those rows are normally out.
  //
  // No deadlock: the reverse pass waits only for the forward record of its
  // block and for the forward count of the block before. The forward pass
  // waits only for buffer room, for a free record slot and for the reverse
  // start of the block before. The merge frees both as soon as the reverse
  // groups of its head block are in, and that block has always been started.
  // Reverse groups that arrive early wait in the staging FIFO, which holds
  // everything the reverse pipeline can have in flight, and no reverse read
  // is issued while any of them wait.
  wire [7:0] rows_left  = head_rows - rows_taken;
  wire       head_ahead = (popped + 3'd1 == started) && record_any && (head_kind == KIND_CODED)
                          && head_known && (rows_left <= OVERLAP_ROWS[7:0]);
  assign rev_start_ok = (popped == started) || head_ahead;

  // FILL LOOP
  // fill counts entries in the open row, and 16 marks a full row held back
  // until it is known whether the superblock ends with it
  reg  [4:0]   fill;
  reg  [255:0] row;
  reg  [15:0]  sb_entries;

  wire [255:0] group_rotated = rotate(group_data, fill[3:0]);
  wire [5:0]   group_sum     = {1'b0, fill} + {1'b0, group_count};
  wire         row_full      = fill[4];
  wire [255:0] row_merged    = row | (group_rotated & slot_mask(fill, group_sum));
  wire [255:0] row_rest      = group_rotated & slot_mask(5'd0, group_sum - 6'd16);
  wire [255:0] group_fresh   = group_data & slot_mask(5'd0, {1'b0, group_count});

  // A superblock cut by the link leaves part of a row, or a full row held
  // back, here and no last block. Once everything ahead of the packer is
  // empty, the row and the count are dropped.
  wire         cut_take      = sb_cut && (merge_state == M_HEAD) && !record_any && !group_valid;

  always @(posedge clk) begin
    if (rst || cut_take) begin
      fill       <= 5'd0;
      row        <= 256'd0;
      sb_entries <= 16'd0;
      beat_push  <= 1'b0;
    end else begin
      beat_push <= 1'b0;
      if (group_take) begin
        if (group_flush) begin
          beat_push  <= 1'b1;
          fill       <= 5'd0;
          row        <= 256'd0;
          sb_entries <= 16'd0;
        end else begin
          sb_entries <= sb_entries + {11'd0, group_count};
          if (row_full) begin
            if (group_count != 5'd0) begin
              beat_push <= 1'b1;
              row       <= group_fresh;
              fill      <= group_count;
            end
          end else if (group_sum > 6'd16) begin
            beat_push <= 1'b1;
            row       <= row_rest;
            fill      <= group_sum[4:0] - 5'd16;
          end else begin
            row  <= row_merged;
            fill <= group_sum[4:0];
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (group_take) begin
      beat_last  <= group_flush;
      beat_count <= sb_entries;
      if (group_flush || row_full)
        beat_data <= row;
      else
        beat_data <= row_merged;
    end
  end

  // BLOCK DONE AND LATENCY
  wire [3:0] rev_latency = cycle_tag - rev_grp_tag + 4'd1;
  wire [3:0] fwd_latency = cycle_tag - fwd_ent_tag + 4'd1;
  wire       rev_sample  = rev_grp_valid && rev_grp_word_end;

  always @(posedge clk) begin
    if (rst) begin
      blk_done   <= 1'b0;
      lat_valid  <= 1'b0;
      lat_cycles <= 4'd0;
    end else begin
      blk_done  <= record_pop;
      lat_valid <= rev_sample || fwd_ent_valid;
      if (rev_sample && fwd_ent_valid)
        lat_cycles <= (rev_latency > fwd_latency) ? rev_latency : fwd_latency;
      else if (rev_sample)
        lat_cycles <= rev_latency;
      else
        lat_cycles <= fwd_latency;
    end
  end

  always @(posedge clk) begin
    if (rst)
      packer_empty <= 1'b0;
    else
      packer_empty <= !record_any && (merge_state == M_HEAD) && !group_valid
                        && (fill == 5'd0) && (level == 13'd0) && !wr_valid
                        && (total_used == 3'd0) && !read_wait && !hold_valid
                        && (fwd_fill == 4'd0) && !beat_push && buffer_idle;
  end

  // ASSERTIONS
`ifndef SYNTHESIS
  // A run can start from random register contents, so the checks wait until
  // reset has been asserted and released.
  reg reset_seen = 1'b0;
  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  always @(posedge clk) begin
    if (reset_seen && !rst) begin
      if (rev_sample)
        assert (rev_latency <= 4'd8);
      if (fwd_ent_valid)
        assert (fwd_latency <= 4'd8);
      if (fwd_ent_valid)
        assert (fwd_ent_count <= 5'd16);
      if (group_valid)
        assert (group_count <= 5'd16);
      assert (fill <= 5'd16);
      assert ({1'b0, write_used} + {1'b0, write_in} - {2'd0, wr_valid} <= 3'd2);
      assert (level <= 13'd4096);
      if (fwd_blk_valid && fwd_blk_ready)
        assert (record_used != 3'd4);
    end
  end
`endif

endmodule
