// Forward pass: block header entries, forward-scan entries and the above and left contexts.
module lmc_fwd_pass (
  input              clk,
  input              rst,
  input              scan_mode,

  // HEADER STORE
  output reg [1:0]   fwd_hdr_third,
  output reg [3:0]   fwd_hdr_index,
  input      [51:0]  fwd_hdr,
  input      [2:0]   third_ready,

  // LEVEL PLANE
  output             fwd_rd_req,
  output reg [1:0]   fwd_rd_third,
  output reg [8:0]   fwd_rd_addr,
  input              fwd_rd_gnt,
  input      [127:0] fwd_rd_data,
  output reg         fwd_done,
  output reg [1:0]   fwd_done_third,

  // LINE BUFFER
  output reg         lb_ce,
  output reg         lb_we,
  output reg [7:0]   lb_addr,
  output reg [63:0]  lb_wdata,
  input      [63:0]  lb_rdata,

  // PACKER
  output reg         fwd_blk_valid,
  input              fwd_blk_ready,
  output reg [1:0]   fwd_blk_kind,
  output reg [15:0]  fwd_blk_entry,
  output reg         fwd_blk_last_sb,
  output reg         fwd_ent_valid,
  output reg [4:0]   fwd_ent_count,
  output reg [255:0] fwd_ent_data,
  output reg         fwd_ent_last,
  output reg [3:0]   fwd_ent_tag,
  input              fwd_room,
  output             fwd_word_issue,
  input      [3:0]   cycle_tag,
  output             fwd_idle
);

  localparam [3:0] S_WAIT    = 4'd0;
  localparam [3:0] S_READ    = 4'd1;
  localparam [3:0] S_CAPTURE = 4'd2;
  localparam [3:0] S_ALIGN   = 4'd3;
  localparam [3:0] S_REDUCE  = 4'd4;
  localparam [3:0] S_FORM    = 4'd5;
  localparam [3:0] S_PUSH    = 4'd6;
  localparam [3:0] S_WORDS   = 4'd7;
  localparam [3:0] S_DRAIN   = 4'd8;
  localparam [3:0] S_WRITE   = 4'd9;

  localparam [1:0] KIND_CODED = 2'd0;
  localparam [1:0] KIND_EMPTY = 2'd1;
  localparam [1:0] KIND_SKIP  = 2'd2;

  reg [3:0]  state;
  reg [51:0] header;

  // HEADER FIELDS
  wire [4:0]  tx_size    = header[4:0];
  wire [1:0]  tx_class   = header[6:5];
  wire [1:0]  plane      = header[8:7];
  wire [10:0] eob        = header[19:9];
  wire [4:0]  block_size = header[24:20];
  wire [9:0]  column     = header[34:25];
  wire [3:0]  row        = header[38:35];
  wire        last_area  = header[39];
  wire        last_sb    = header[40];
  wire        top_row    = header[41];
  wire        skip       = header[42];
  wire [8:0]  word_base  = header[51:43];

  // TRANSFORM SIZE
  reg [2:0] tx_width_log;     // log2 of the width in 4-sample units
  reg [2:0] tx_height_log;
  always @* begin
    case (tx_size)
      5'd1:    begin tx_width_log = 3'd1; tx_height_log = 3'd1; end
      5'd2:    begin tx_width_log = 3'd2; tx_height_log = 3'd2; end
      5'd3:    begin tx_width_log = 3'd3; tx_height_log = 3'd3; end
      5'd4:    begin tx_width_log = 3'd4; tx_height_log = 3'd4; end
      5'd5:    begin tx_width_log = 3'd0; tx_height_log = 3'd1; end
      5'd6:    begin tx_width_log = 3'd1; tx_height_log = 3'd0; end
      5'd7:    begin tx_width_log = 3'd1; tx_height_log = 3'd2; end
      5'd8:    begin tx_width_log = 3'd2; tx_height_log = 3'd1; end
      5'd9:    begin tx_width_log = 3'd2; tx_height_log = 3'd3; end
      5'd10:   begin tx_width_log = 3'd3; tx_height_log = 3'd2; end
      5'd11:   begin tx_width_log = 3'd3; tx_height_log = 3'd4; end
      5'd12:   begin tx_width_log = 3'd4; tx_height_log = 3'd3; end
      5'd13:   begin tx_width_log = 3'd0; tx_height_log = 3'd2; end
      5'd14:   begin tx_width_log = 3'd2; tx_height_log = 3'd0; end
      5'd15:   begin tx_width_log = 3'd1; tx_height_log = 3'd3; end
      5'd16:   begin tx_width_log = 3'd3; tx_height_log = 3'd1; end
      5'd17:   begin tx_width_log = 3'd2; tx_height_log = 3'd4; end
      5'd18:   begin tx_width_log = 3'd4; tx_height_log = 3'd2; end
      default: begin tx_width_log = 3'd0; tx_height_log = 3'd0; end
    endcase
  end

  wire [2:0] tx_short_log = (tx_width_log < tx_height_log) ? tx_width_log : tx_height_log;
  wire [2:0] tx_long_log  = (tx_width_log < tx_height_log) ? tx_height_log : tx_width_log;
  wire [2:0] tx_context   = tx_short_log + {2'd0, tx_long_log != tx_short_log};

  // PLANE BLOCK SIZE
  reg [2:0] block_width_log;
  reg [2:0] block_height_log;
  always @* begin
    case (block_size)
      5'd1:    begin block_width_log = 3'd0; block_height_log = 3'd1; end
      5'd2:    begin block_width_log = 3'd1; block_height_log = 3'd0; end
      5'd3:    begin block_width_log = 3'd1; block_height_log = 3'd1; end
      5'd4:    begin block_width_log = 3'd1; block_height_log = 3'd2; end
      5'd5:    begin block_width_log = 3'd2; block_height_log = 3'd1; end
      5'd6:    begin block_width_log = 3'd2; block_height_log = 3'd2; end
      5'd7:    begin block_width_log = 3'd2; block_height_log = 3'd3; end
      5'd8:    begin block_width_log = 3'd3; block_height_log = 3'd2; end
      5'd9:    begin block_width_log = 3'd3; block_height_log = 3'd3; end
      5'd10:   begin block_width_log = 3'd3; block_height_log = 3'd4; end
      5'd11:   begin block_width_log = 3'd4; block_height_log = 3'd3; end
      5'd12:   begin block_width_log = 3'd4; block_height_log = 3'd4; end
      5'd13:   begin block_width_log = 3'd4; block_height_log = 3'd5; end
      5'd14:   begin block_width_log = 3'd5; block_height_log = 3'd4; end
      5'd15:   begin block_width_log = 3'd5; block_height_log = 3'd5; end
      5'd16:   begin block_width_log = 3'd0; block_height_log = 3'd2; end
      5'd17:   begin block_width_log = 3'd2; block_height_log = 3'd0; end
      5'd18:   begin block_width_log = 3'd1; block_height_log = 3'd3; end
      5'd19:   begin block_width_log = 3'd3; block_height_log = 3'd1; end
      5'd20:   begin block_width_log = 3'd2; block_height_log = 3'd4; end
      5'd21:   begin block_width_log = 3'd4; block_height_log = 3'd2; end
      default: begin block_width_log = 3'd0; block_height_log = 3'd0; end
    endcase
  end

  wire [3:0] tx_area_log    = {1'b0, tx_width_log} + {1'b0, tx_height_log};
  wire [3:0] block_area_log = {1'b0, block_width_log} + {1'b0, block_height_log};
  wire       full_block     = (tx_width_log == block_width_log) && (tx_height_log == block_height_log);
  wire       block_larger   = block_area_log > tx_area_log;
  wire       chroma         = plane != 2'd0;
  wire       empty_block    = eob == 11'd0;

  // CONTEXT SPAN
  // A superblock is 16 units wide, so a skip record never clears more than 16.
  wire [2:0] skip_width_log  = (block_width_log > 3'd4) ? 3'd4 : block_width_log;
  wire [2:0] skip_height_log = (block_height_log > 3'd4) ? 3'd4 : block_height_log;
  wire [2:0] span_width_log  = skip ? skip_width_log : tx_width_log;
  wire [2:0] span_height_log = skip ? skip_height_log : tx_height_log;
  wire [4:0] span_width      = 5'd1 << span_width_log;
  wire [4:0] span_height     = 5'd1 << span_height_log;
  wire [15:0] span_width_mask  = ~(16'hFFFF << span_width);
  wire [15:0] span_height_mask = ~(16'hFFFF << span_height);

  wire [2:0] unit_offset  = column[2:0];
  reg  [1:0] word_last;
  always @* begin
    case (span_width_log)
      3'd4:    word_last = (unit_offset != 3'd0) ? 2'd2 : 2'd1;
      3'd3:    word_last = {1'b0, unit_offset != 3'd0};
      3'd2:    word_last = {1'b0, unit_offset > 3'd4};
      3'd1:    word_last = {1'b0, unit_offset == 3'd7};
      default: word_last = 2'd0;
    endcase
  end
  wire [7:0] word_address = (plane == 2'd0) ? {1'b0, column[9:3]} :
                            (plane == 2'd1) ? {2'b10, column[8:3]} : {2'b11, column[8:3]};

  wire [4:0] left_base  = (plane == 2'd0) ? 5'd0 : (plane == 2'd1) ? 5'd16 : 5'd24;
  wire [4:0] left_limit = chroma ? 5'd8 : 5'd16;
  wire [4:0] left_start = left_base + {1'b0, row};
  wire [4:0] left_room  = ({1'b0, row} < left_limit) ? (left_limit - {1'b0, row}) : 5'd0;
  wire [15:0] left_room_mask = ~(16'hFFFF << left_room);

  wire [7:0]  word_total = eob[10:3] + {7'd0, |eob[2:0]};
  wire [7:0]  lane_last  = (eob[2:0] == 3'd0) ? 8'hFF : ~(8'hFF << eob[2:0]);

  // CONTEXT STORAGE
  reg [255:0] left_units;            // luma rows 0-15, Cb 16-23, Cr 24-31
  reg [1:0]   word_step;
  reg         read_pending_1;
  reg         read_pending_2;
  reg [1:0]   read_index_1;
  reg [1:0]   read_index_2;

  // ABOVE AND LEFT WINDOWS
  wire [191:0] above_words;
  wire [191:0] above_shifted = above_words >> {unit_offset, 3'b000};
  wire [255:0] left_shifted  = left_units >> {left_start, 3'b000};
  wire         above_blank   = top_row && (row == 4'd0);
  wire         left_blank    = column == 10'd0;
  wire [15:0]  above_mask    = above_blank ? 16'd0 : span_width_mask;
  wire [15:0]  left_mask     = left_blank ? 16'd0 : (span_height_mask & left_room_mask);

  reg [127:0] above_window;
  reg [127:0] left_window;
  integer     unit;
  integer     window_unit;

  // CONTEXT SUMMARY
  reg         above_any;
  reg         above_level;
  reg         above_large;
  reg         left_any;
  reg         left_level;
  reg         left_large;
  reg [4:0]   above_positive;
  reg [4:0]   above_negative;
  reg [4:0]   left_positive;
  reg [4:0]   left_negative;
  reg [1:0]   dc_context;

  reg         summary_any_above;
  reg         summary_any_left;
  reg         summary_level_above;
  reg         summary_level_left;
  reg         summary_large_above;
  reg         summary_large_left;
  reg [4:0]   count_positive_above;
  reg [4:0]   count_negative_above;
  reg [4:0]   count_positive_left;
  reg [4:0]   count_negative_left;

  always @* begin
    summary_any_above    = 1'b0;
    summary_any_left     = 1'b0;
    summary_level_above  = 1'b0;
    summary_level_left   = 1'b0;
    summary_large_above  = 1'b0;
    summary_large_left   = 1'b0;
    count_positive_above = 5'd0;
    count_negative_above = 5'd0;
    count_positive_left  = 5'd0;
    count_negative_left  = 5'd0;
    for (unit = 0; unit < 16; unit = unit + 1) begin
      summary_any_above    = summary_any_above | (|above_window[8*unit +: 8]);
      summary_any_left     = summary_any_left | (|left_window[8*unit +: 8]);
      summary_level_above  = summary_level_above | (|above_window[8*unit +: 6]);
      summary_level_left   = summary_level_left | (|left_window[8*unit +: 6]);
      summary_large_above  = summary_large_above | (|above_window[8*unit+2 +: 4]);
      summary_large_left   = summary_large_left | (|left_window[8*unit+2 +: 4]);
      count_positive_above = count_positive_above + {4'd0, above_window[8*unit+6 +: 2] == 2'd2};
      count_negative_above = count_negative_above + {4'd0, above_window[8*unit+6 +: 2] == 2'd1};
      count_positive_left  = count_positive_left + {4'd0, left_window[8*unit+6 +: 2] == 2'd2};
      count_negative_left  = count_negative_left + {4'd0, left_window[8*unit+6 +: 2] == 2'd1};
    end
  end

  // HEADER ENTRY CONTEXT
  reg [3:0] zero_context;
  always @* begin
    if (chroma)
      zero_context = 4'd7 + {3'd0, above_any} + {3'd0, left_any} + (block_larger ? 4'd3 : 4'd0);
    else if (full_block)
      zero_context = 4'd0;
    else if (!above_level && !left_level)
      zero_context = 4'd1;
    else if (!above_level || !left_level)
      zero_context = 4'd2 + {3'd0, above_large | left_large};
    else if (!above_large && !left_large)
      zero_context = 4'd4;
    else if (!above_large || !left_large)
      zero_context = 4'd5;
    else
      zero_context = 4'd6;
  end

  wire [5:0] dc_positive = {1'b0, above_positive} + {1'b0, left_positive};
  wire [5:0] dc_negative = {1'b0, above_negative} + {1'b0, left_negative};
  wire [1:0] dc_context_next = (dc_positive > dc_negative) ? 2'd2 :
                               (dc_negative > dc_positive) ? 2'd1 : 2'd0;

  // WORD ISSUE
  reg  [7:0] word_index;
  wire       word_first = word_index == 8'd0;
  wire       word_final = word_index == (word_total - 8'd1);

  assign fwd_rd_req     = (state == S_WORDS) && fwd_room;
  assign fwd_word_issue = fwd_rd_req && fwd_rd_gnt;

  // BLOCK RESULT
  reg       context_ready;
  reg [5:0] final_level;
  reg [1:0] final_dc_class;
  wire [7:0] context_value = (fwd_blk_kind == KIND_CODED) ? {final_dc_class, final_level} : 8'd0;

  // Words are rewritten whole, so the units outside the block keep what the read returned.
  wire [23:0] above_write_mask = {8'd0, span_width_mask} << unit_offset;
  wire [31:0] left_write_mask  = {16'd0, span_height_mask & left_room_mask} << left_start;
  reg  [191:0] above_merged;
  reg  [255:0] left_merged;
  integer      position;
  always @* begin
    for (position = 0; position < 24; position = position + 1)
      above_merged[8*position +: 8] = above_write_mask[position] ? context_value : above_words[8*position +: 8];
    for (position = 0; position < 32; position = position + 1)
      left_merged[8*position +: 8] = left_write_mask[position] ? context_value : left_units[8*position +: 8];
  end

  // AREAS WALKED
  // A third stays ready after this pass is done with it until the reverse
  // pass is done too, so its old area is marked here and the mark is kept
  // until the third is freed.
  reg [2:0] third_walked;

  always @(posedge clk) begin
    if (rst)
      third_walked <= 3'd0;
    else
      third_walked <= (third_walked & third_ready) | ({2'd0, fwd_done} << fwd_done_third);
  end

  // Third 3 is never ready, and word step 3 writes zero.
  wire [3:0]   ready_by_third = {1'b0, third_ready & ~third_walked};
  wire [255:0] above_padded   = {64'd0, above_merged};

  // BLOCK SEQUENCER
  wire wait_done   = state == S_WAIT && ready_by_third[fwd_hdr_third];
  wire skip_found  = state == S_CAPTURE && !read_pending_1 && !read_pending_2 && skip;
  wire block_taken = state == S_PUSH && fwd_blk_ready;
  wire word_taken  = state == S_WORDS && fwd_word_issue;

  always @(posedge clk) begin
    if (rst) begin
      state           <= S_WAIT;
      fwd_hdr_third   <= 2'd0;
      fwd_hdr_index   <= 4'd0;
      fwd_rd_addr     <= 9'd0;
      fwd_done        <= 1'b0;
      fwd_done_third  <= 2'd0;
      fwd_blk_valid   <= 1'b0;
      fwd_blk_last_sb <= 1'b0;
      lb_ce           <= 1'b0;
      lb_we           <= 1'b0;
      word_step       <= 2'd0;
      word_index      <= 8'd0;
      dc_context      <= 2'd0;
    end else begin
      lb_ce    <= 1'b0;
      lb_we    <= 1'b0;
      fwd_done <= 1'b0;

      case (state)
        S_WAIT: begin
          if (ready_by_third[fwd_hdr_third])
            state <= S_READ;
        end

        S_READ: begin
          lb_ce <= 1'b1;
          if (word_step == word_last)
            state <= S_CAPTURE;
        end

        S_CAPTURE: begin
          if (!read_pending_1 && !read_pending_2) begin
            if (skip) begin
              fwd_blk_last_sb <= last_sb;
              state           <= S_PUSH;
            end else begin
              state <= S_ALIGN;
            end
          end
        end

        S_ALIGN: begin
          state <= S_REDUCE;
        end

        S_REDUCE: begin
          state <= S_FORM;
        end

        S_FORM: begin
          dc_context      <= dc_context_next;
          fwd_blk_last_sb <= last_sb;
          state           <= S_PUSH;
        end

        S_PUSH: begin
          if (fwd_blk_ready) begin
            if (fwd_blk_kind == KIND_CODED) begin
              state <= S_WORDS;
            end else begin
              fwd_done       <= last_area;
              fwd_done_third <= fwd_hdr_third;
              state          <= S_WRITE;
            end
          end
        end

        S_WORDS: begin
          if (fwd_word_issue) begin
            if (word_final) begin
              fwd_done       <= last_area;
              fwd_done_third <= fwd_hdr_third;
              state          <= S_DRAIN;
            end
          end
        end

        S_DRAIN: begin
          if (context_ready)
            state <= S_WRITE;
        end

        S_WRITE: begin
          lb_ce <= 1'b1;
          lb_we <= 1'b1;
          if (word_step == word_last) begin
            if (last_area) begin
              fwd_hdr_third <= (fwd_hdr_third == 2'd2) ? 2'd0 : fwd_hdr_third + 2'd1;
              fwd_hdr_index <= 4'd0;
            end else begin
              fwd_hdr_index <= fwd_hdr_index + 4'd1;
            end
            state <= S_WAIT;
          end
        end

        default: begin
          state <= S_WAIT;
        end
      endcase

      // BLOCK RECORD AND WORD COUNTERS
      // These registers are loaded outside the state case, each under one
      // enable with a plain select. Loads split over exclusive states left
      // the reference an unknown next value for the states that hold them.
      if (skip_found || state == S_FORM || block_taken)
        fwd_blk_valid <= !block_taken;

      if (wait_done || block_taken || state == S_READ || state == S_WRITE)
        word_step <= (wait_done || block_taken) ? 2'd0 : word_step + 2'd1;

      if (block_taken || word_taken) begin
        word_index  <= block_taken ? 8'd0 : word_index + 8'd1;
        fwd_rd_addr <= block_taken ? word_base : fwd_rd_addr + 9'd1;
      end
    end
  end

  // HEADER
  wire header_clk;

  lmc_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (wait_done),
    .rst         (rst),
    .test_enable (scan_mode),
    .gated_clk   (header_clk)
  );

  always @(posedge header_clk) begin
    if (rst) begin
      header       <= 52'd0;
      fwd_rd_third <= 2'd0;
    end else begin
      header       <= fwd_hdr;
      fwd_rd_third <= fwd_hdr_third;
    end
  end

  // BLOCK RECORD
  wire blk_entry_clk;

  lmc_clock_gate u_blk_entry_gate (
    .clk         (clk),
    .enable      (skip_found || state == S_FORM),
    .rst         (rst),
    .test_enable (scan_mode),
    .gated_clk   (blk_entry_clk)
  );

  always @(posedge blk_entry_clk) begin
    if (rst) begin
      fwd_blk_kind  <= KIND_CODED;
      fwd_blk_entry <= 16'd0;
    end else begin
      fwd_blk_kind  <= skip_found ? KIND_SKIP : empty_block ? KIND_EMPTY : KIND_CODED;
      fwd_blk_entry <= skip_found ? 16'd0 :
                       {4'b0001, empty_block, zero_context, tx_context, chroma, tx_class, 1'b0};
    end
  end

  // LINE BUFFER ADDRESS AND DATA
  wire lb_addr_clk;
  wire lb_wdata_clk;

  lmc_clock_gate u_lb_addr_gate (
    .clk         (clk),
    .enable      (state == S_READ || state == S_WRITE),
    .rst         (rst),
    .test_enable (scan_mode),
    .gated_clk   (lb_addr_clk)
  );

  lmc_clock_gate u_lb_wdata_gate (
    .clk         (clk),
    .enable      (state == S_WRITE),
    .rst         (rst),
    .test_enable (scan_mode),
    .gated_clk   (lb_wdata_clk)
  );

  always @(posedge lb_addr_clk) begin
    if (rst)
      lb_addr <= 8'd0;
    else
      lb_addr <= word_address + {6'd0, word_step};
  end

  always @(posedge lb_wdata_clk) begin
    if (rst)
      lb_wdata <= 64'd0;
    else
      lb_wdata <= above_padded[64*word_step +: 64];
  end

  // CONTEXT REGISTERS
  always @(posedge clk) begin
    if (rst) begin
      read_pending_1 <= 1'b0;
      read_pending_2 <= 1'b0;
      read_index_1   <= 2'd0;
      read_index_2   <= 2'd0;
    end else begin
      read_pending_1 <= state == S_READ;
      read_pending_2 <= read_pending_1;
      read_index_1   <= word_step;
      read_index_2   <= read_index_1;
    end
  end

  // ABOVE WORDS
  // The context banks from here to the summary have no reset, so their gates take none.
  genvar word;
  generate
    for (word = 0; word < 3; word = word + 1) begin : g_held
      wire       held_clk;
      reg [63:0] held_word;

      lmc_clock_gate u_gate (
        .clk         (clk),
        .enable      (read_pending_2 && read_index_2 == word),
        .rst         (rst),
        .test_enable (scan_mode),
        .gated_clk   (held_clk)
      );

      always @(posedge held_clk)
        held_word <= lb_rdata;

      assign above_words[64*word +: 64] = held_word;
    end
  endgenerate

  // LEFT UNITS
  // One gate serves every left unit, and the unit select stays in left_merged.
  // Per-unit gates would take their enables from the header decode through
  // the span masks and the shift by left_start.
  wire left_clk;

  lmc_clock_gate u_left_gate (
    .clk         (clk),
    .enable      (state == S_WRITE && word_step == 2'd0),
    .rst         (rst),
    .test_enable (scan_mode),
    .gated_clk   (left_clk)
  );

  always @(posedge left_clk)
    left_units <= left_merged;

  // WINDOWS AND SUMMARY
  wire window_clk;
  wire summary_clk;

  lmc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (state == S_ALIGN),
    .rst         (rst),
    .test_enable (scan_mode),
    .gated_clk   (window_clk)
  );

  lmc_clock_gate u_summary_gate (
    .clk         (clk),
    .enable      (state == S_REDUCE),
    .rst         (rst),
    .test_enable (scan_mode),
    .gated_clk   (summary_clk)
  );

  always @(posedge window_clk) begin
    for (window_unit = 0; window_unit < 16; window_unit = window_unit + 1) begin
      above_window[8*window_unit +: 8] <= above_mask[window_unit] ? above_shifted[8*window_unit +: 8] : 8'd0;
      left_window[8*window_unit +: 8]  <= left_mask[window_unit] ? left_shifted[8*window_unit +: 8] : 8'd0;
    end
  end

  always @(posedge summary_clk) begin
    above_any      <= summary_any_above;
    above_level    <= summary_level_above;
    above_large    <= summary_large_above;
    left_any       <= summary_any_left;
    left_level     <= summary_level_left;
    left_large     <= summary_large_left;
    above_positive <= count_positive_above;
    above_negative <= count_negative_above;
    left_positive  <= count_positive_left;
    left_negative  <= count_negative_left;
  end

  // STAGE 1: MACRO READ
  reg       stage1_valid;
  reg       stage1_first;
  reg       stage1_last;
  reg [7:0] stage1_lanes;
  reg [3:0] stage1_tag;

  always @(posedge clk) begin
    if (rst)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= fwd_word_issue;
    stage1_first <= word_first;
    stage1_last  <= word_final;
    stage1_lanes <= word_final ? lane_last : 8'hFF;
    stage1_tag   <= cycle_tag;
  end

  // STAGE 2: LEVEL REGISTER
  reg         stage2_valid;
  reg         stage2_first;
  reg         stage2_last;
  reg [7:0]   stage2_lanes;
  reg [3:0]   stage2_tag;
  reg [127:0] stage2_levels;

  always @(posedge clk) begin
    if (rst)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
    stage2_first  <= stage1_first;
    stage2_last   <= stage1_last;
    stage2_lanes  <= stage1_lanes;
    stage2_tag    <= stage1_tag;
    stage2_levels <= fwd_rd_data;
  end

  // LANES
  wire [7:0]   lane_sign;
  wire [7:0]   lane_token;
  wire [7:0]   lane_remainder;
  wire [7:0]   lane_dc_valid;
  wire [127:0] lane_dc_entry;
  wire [127:0] lane_remainder_entry;
  wire [47:0]  lane_magnitude;
  wire [15:0]  lane_dc_class;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      lmc_fwd_lane u_lane (
        .level           (stage2_levels[16*lane +: 16]),
        .active          (stage2_lanes[lane]),
        .dc              (stage2_first && (lane == 0)),
        .dc_context      (dc_context),
        .sign            (lane_sign[lane]),
        .sign_token      (lane_token[lane]),
        .remainder       (lane_remainder[lane]),
        .dc_valid        (lane_dc_valid[lane]),
        .dc_entry        (lane_dc_entry[16*lane +: 16]),
        .remainder_entry (lane_remainder_entry[16*lane +: 16]),
        .magnitude_clip  (lane_magnitude[6*lane +: 6]),
        .dc_class        (lane_dc_class[2*lane +: 2])
      );
    end
  endgenerate

  // Only lane 0 ever sees scan index 0, so the DC outputs of the others are constant zero.
  reg        word_dc_valid;
  reg [15:0] word_dc_entry;
  reg [1:0]  word_dc_class;
  integer    dc_lane;
  always @* begin
    word_dc_valid = 1'b0;
    word_dc_entry = 16'd0;
    word_dc_class = 2'd0;
    for (dc_lane = 0; dc_lane < 8; dc_lane = dc_lane + 1) begin
      word_dc_valid = word_dc_valid | lane_dc_valid[dc_lane];
      word_dc_entry = word_dc_entry | lane_dc_entry[16*dc_lane +: 16];
      word_dc_class = word_dc_class | lane_dc_class[2*dc_lane +: 2];
    end
  end

  // SIGN GROUPS, LANES 0-3
  wire [8:0]  low_pointer [0:4];
  wire [7:0]  low_signs   [0:4];
  wire [3:0]  low_group_valid;
  wire [63:0] low_group_entry;

  assign low_pointer[0] = 9'd1;
  assign low_signs[0]   = 8'd0;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_low_step
      lmc_fwd_sign_step u_step (
        .pointer_in  (low_pointer[lane]),
        .signs_in    (low_signs[lane]),
        .sign_token  (lane_token[lane]),
        .sign        (lane_sign[lane]),
        .close       (lane_remainder[lane]),
        .pointer_out (low_pointer[lane+1]),
        .signs_out   (low_signs[lane+1]),
        .group_valid (low_group_valid[lane]),
        .group_entry (low_group_entry[16*lane +: 16])
      );
    end
  endgenerate

  // STAGE 3
  reg         stage3_valid;
  reg         stage3_first;
  reg         stage3_last;
  reg [3:0]   stage3_tag;
  reg [1:0]   stage3_dc_class;
  reg [8:0]   stage3_pointer;
  reg [7:0]   stage3_signs;
  reg [3:0]   stage3_slot_valid;     // lanes 0-3, group or DC sign slot
  reg [63:0]  stage3_slot_entry;
  reg [7:0]   stage3_remainder;
  reg [127:0] stage3_remainder_entry;
  reg [3:0]   stage3_token;
  reg [3:0]   stage3_sign;
  reg [47:0]  stage3_magnitude;

  always @(posedge clk) begin
    if (rst)
      stage3_valid <= 1'b0;
    else
      stage3_valid <= stage2_valid;
    stage3_first           <= stage2_first;
    stage3_last            <= stage2_last;
    stage3_tag             <= stage2_tag;
    stage3_dc_class        <= word_dc_class;
    stage3_pointer         <= low_pointer[4];
    stage3_signs           <= low_signs[4];
    stage3_slot_valid      <= {low_group_valid[3:1], low_group_valid[0] | word_dc_valid};
    stage3_slot_entry      <= {low_group_entry[63:16], low_group_entry[15:0] | word_dc_entry};
    stage3_remainder       <= lane_remainder;
    stage3_remainder_entry <= lane_remainder_entry;
    stage3_token           <= lane_token[7:4];
    stage3_sign            <= lane_sign[7:4];
    stage3_magnitude       <= lane_magnitude;
  end

  // SIGN GROUPS, LANES 4-7
  wire [8:0]  high_pointer [0:4];
  wire [7:0]  high_signs   [0:4];
  wire [3:0]  high_group_valid;
  wire [63:0] high_group_entry;

  assign high_pointer[0] = stage3_pointer;
  assign high_signs[0]   = stage3_signs;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_high_step
      lmc_fwd_sign_step u_step (
        .pointer_in  (high_pointer[lane]),
        .signs_in    (high_signs[lane]),
        .sign_token  (stage3_token[lane]),
        .sign        (stage3_sign[lane]),
        .close       (stage3_remainder[lane+4] || (lane == 3)),
        .pointer_out (high_pointer[lane+1]),
        .signs_out   (high_signs[lane+1]),
        .group_valid (high_group_valid[lane]),
        .group_entry (high_group_entry[16*lane +: 16])
      );
    end
  endgenerate

  // PAIR COMPACTION
  wire [7:0]   slot_valid = {high_group_valid, stage3_slot_valid};
  wire [127:0] slot_entry = {high_group_entry, stage3_slot_entry};
  reg  [255:0] pair_entry;
  reg  [15:0]  pair_count;
  integer      pair;

  always @* begin
    for (pair = 0; pair < 8; pair = pair + 1) begin
      pair_entry[32*pair +: 16]    = slot_valid[pair] ? slot_entry[16*pair +: 16] : stage3_remainder_entry[16*pair +: 16];
      pair_entry[32*pair+16 +: 16] = slot_valid[pair] ? stage3_remainder_entry[16*pair +: 16] : 16'd0;
      pair_count[2*pair +: 2]      = {1'b0, slot_valid[pair]} + {1'b0, stage3_remainder[pair]};
    end
  end

  // CUMULATIVE LEVEL, PAIRS AND QUADS
  function [5:0] clipped_sum;
    input [5:0] first;
    input [5:0] second;
    reg   [6:0] total;
    begin
      total       = {1'b0, first} + {1'b0, second};
      clipped_sum = total[6] ? 6'd63 : total[5:0];
    end
  endfunction

  wire [5:0] quad_level_low  = clipped_sum(clipped_sum(stage3_magnitude[5:0], stage3_magnitude[11:6]),
                                           clipped_sum(stage3_magnitude[17:12], stage3_magnitude[23:18]));
  wire [5:0] quad_level_high = clipped_sum(clipped_sum(stage3_magnitude[29:24], stage3_magnitude[35:30]),
                                           clipped_sum(stage3_magnitude[41:36], stage3_magnitude[47:42]));

  // STAGE 4
  reg         stage4_valid;
  reg         stage4_first;
  reg         stage4_last;
  reg [3:0]   stage4_tag;
  reg [1:0]   stage4_dc_class;
  reg [255:0] stage4_entry;
  reg [15:0]  stage4_count;
  reg [5:0]   stage4_level_low;
  reg [5:0]   stage4_level_high;

  always @(posedge clk) begin
    if (rst)
      stage4_valid <= 1'b0;
    else
      stage4_valid <= stage3_valid;
    stage4_first      <= stage3_first;
    stage4_last       <= stage3_last;
    stage4_tag        <= stage3_tag;
    stage4_dc_class   <= stage3_dc_class;
    stage4_entry      <= pair_entry;
    stage4_count      <= pair_count;
    stage4_level_low  <= quad_level_low;
    stage4_level_high <= quad_level_high;
  end

  // MERGE, PAIRS TO QUADS TO HALVES
  wire [255:0] quad_entry;
  wire [11:0]  quad_count;
  wire [255:0] half_entry;
  wire [7:0]   half_count;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_quad
      lmc_fwd_merge #(.SLOTS(2), .COUNT_BITS(2)) u_merge (
        .first_data   (stage4_entry[64*lane +: 32]),
        .first_count  (stage4_count[4*lane +: 2]),
        .second_data  (stage4_entry[64*lane+32 +: 32]),
        .second_count (stage4_count[4*lane+2 +: 2]),
        .merged_data  (quad_entry[64*lane +: 64]),
        .merged_count (quad_count[3*lane +: 3])
      );
    end
    for (lane = 0; lane < 2; lane = lane + 1) begin : g_half
      lmc_fwd_merge #(.SLOTS(4), .COUNT_BITS(3)) u_merge (
        .first_data   (quad_entry[128*lane +: 64]),
        .first_count  (quad_count[6*lane +: 3]),
        .second_data  (quad_entry[128*lane+64 +: 64]),
        .second_count (quad_count[6*lane+3 +: 3]),
        .merged_data  (half_entry[128*lane +: 128]),
        .merged_count (half_count[4*lane +: 4])
      );
    end
  endgenerate

  // CUMULATIVE LEVEL, BLOCK TOTAL
  reg [5:0] block_level;
  reg [1:0] block_dc_class;
  wire [5:0] word_level = clipped_sum(stage4_level_low, stage4_level_high);
  wire [5:0] block_level_next = clipped_sum(stage4_first ? 6'd0 : block_level, word_level);
  wire [1:0] block_dc_class_next = stage4_first ? stage4_dc_class : block_dc_class;

  always @(posedge clk) begin
    if (rst) begin
      context_ready  <= 1'b0;
      block_level    <= 6'd0;
      block_dc_class <= 2'd0;
    end else begin
      if (stage4_valid) begin
        block_level    <= block_level_next;
        block_dc_class <= block_dc_class_next;
      end
      if (stage4_valid && stage4_last)
        context_ready <= 1'b1;
      else if (state == S_DRAIN)
        context_ready <= 1'b0;
    end
  end

  // BLOCK RESULT REGISTER
  wire final_clk;

  lmc_clock_gate u_final_gate (
    .clk         (clk),
    .enable      (stage4_valid && stage4_last),
    .rst         (rst),
    .test_enable (scan_mode),
    .gated_clk   (final_clk)
  );

  always @(posedge final_clk) begin
    if (rst) begin
      final_level    <= 6'd0;
      final_dc_class <= 2'd0;
    end else begin
      final_level    <= block_level_next;
      final_dc_class <= block_dc_class_next;
    end
  end

  // STAGE 5
  reg         stage5_valid;
  reg         stage5_last;
  reg [3:0]   stage5_tag;
  reg [255:0] stage5_entry;
  reg [7:0]   stage5_count;

  always @(posedge clk) begin
    if (rst)
      stage5_valid <= 1'b0;
    else
      stage5_valid <= stage4_valid;
    stage5_last  <= stage4_last;
    stage5_tag   <= stage4_tag;
    stage5_entry <= half_entry;
    stage5_count <= half_count;
  end

  // MERGE, HALVES TO WORD
  wire [255:0] word_entry;
  wire [4:0]   word_count;

  lmc_fwd_merge #(.SLOTS(8), .COUNT_BITS(4)) u_word_merge (
    .first_data   (stage5_entry[127:0]),
    .first_count  (stage5_count[3:0]),
    .second_data  (stage5_entry[255:128]),
    .second_count (stage5_count[7:4]),
    .merged_data  (word_entry),
    .merged_count (word_count)
  );

  // OUTPUT GROUP
  always @(posedge clk) begin
    if (rst)
      fwd_ent_valid <= 1'b0;
    else
      fwd_ent_valid <= stage5_valid;
    fwd_ent_count <= word_count;
    fwd_ent_data  <= word_entry;
    fwd_ent_last  <= stage5_last;
    fwd_ent_tag   <= stage5_tag;
  end

  assign fwd_idle = (state == S_WAIT) && !fwd_blk_valid && !lb_ce
                    && !stage1_valid && !stage2_valid && !stage3_valid
                    && !stage4_valid && !stage5_valid && !fwd_ent_valid;

endmodule
