// Reverse pass: block walk, level reads in reverse scan order, neighbour window and lanes.
module lmc_rev_pass #(
  parameter LANES = 8
) (
  input              clk,
  input              rst,
  input              scan_mode,

  output     [1:0]   rev_hdr_third,
  output     [3:0]   rev_hdr_index,
  // verilator lint_off UNUSEDSIGNAL
  input      [51:0]  rev_hdr,            // placement fields are the forward pass's
  // verilator lint_on UNUSEDSIGNAL
  input      [2:0]   third_ready,

  output             rev_rd_req,
  output     [1:0]   rev_rd_third,
  output     [8:0]   rev_rd_addr,
  input      [127:0] rev_rd_data,
  output reg         rev_done,
  output reg [1:0]   rev_done_third,

  input      [3:0]   cycle_tag,
  input              rev_record_ready,
  input              rev_start_ok,
  input              rev_room,
  output             rev_blk_start,

  output reg         rev_grp_valid,
  output reg [4:0]   rev_grp_count,
  output reg [255:0] rev_grp_data,
  output reg         rev_grp_first,      // end-of-block group of a block
  output reg         rev_grp_last,       // last group of a block
  output reg         rev_grp_word_end,   // last group of a word
  output reg [3:0]   rev_grp_tag,
  output reg         rev_idle
);

  localparam SUBS = (8 + LANES - 1) / LANES;

  localparam KIND_WORD = 2'd0;
  localparam KIND_EOB  = 2'd1;
  localparam KIND_NULL = 2'd2;

  // ITEM FIELDS
  localparam I_FIRST  = 0;
  localparam I_LAST   = 1;
  localparam I_DONE   = 2;
  localparam I_KIND   = 3;    // 2 bits
  localparam I_WORD   = 5;    // 7 bits
  localparam I_ADDR   = 12;   // 9 bits
  localparam I_THIRD  = 21;   // 2 bits
  localparam I_LW     = 23;   // 3 bits
  localparam I_LH     = 26;   // 3 bits
  localparam I_CLASS  = 29;   // 2 bits
  localparam I_EOB    = 31;   // 11 bits
  localparam I_ECOUNT = 42;   // 2 bits
  localparam I_EDATA  = 44;   // 32 bits
  localparam I_WIDE   = 76;
  localparam I_TALL   = 77;
  localparam IW       = 78;

  // BLOCK WALK
  localparam S_THIRD  = 2'd0;
  localparam S_HEADER = 2'd1;
  localparam S_BLOCK  = 2'd2;
  localparam S_WORDS  = 2'd3;

  reg [1:0]  state;
  reg [1:0]  third;
  reg [3:0]  index;
  reg [2:0]  log_width;
  reg [2:0]  log_height;
  reg        hdr_wide;
  reg        hdr_tall;
  reg [1:0]  hdr_class;
  reg [10:0] hdr_eob;
  reg        hdr_last;
  reg        hdr_skip;
  reg [8:0]  hdr_base;
  reg [10:0] eob_less;
  reg [3:0]  eob_log;
  reg [6:0]  word;
  wire       pre_advance;

  assign rev_hdr_third = third;
  assign rev_hdr_index = index;

  // coded width and height, log2
  reg [2:0] next_log_width;
  reg [2:0] next_log_height;
  always @(*) begin
    case (rev_hdr[4:0])
      5'd0:    begin next_log_width = 3'd2; next_log_height = 3'd2; end
      5'd1:    begin next_log_width = 3'd3; next_log_height = 3'd3; end
      5'd2:    begin next_log_width = 3'd4; next_log_height = 3'd4; end
      5'd3:    begin next_log_width = 3'd5; next_log_height = 3'd5; end
      5'd4:    begin next_log_width = 3'd5; next_log_height = 3'd5; end
      5'd5:    begin next_log_width = 3'd2; next_log_height = 3'd3; end
      5'd6:    begin next_log_width = 3'd3; next_log_height = 3'd2; end
      5'd7:    begin next_log_width = 3'd3; next_log_height = 3'd4; end
      5'd8:    begin next_log_width = 3'd4; next_log_height = 3'd3; end
      5'd9:    begin next_log_width = 3'd4; next_log_height = 3'd5; end
      5'd10:   begin next_log_width = 3'd5; next_log_height = 3'd4; end
      5'd11:   begin next_log_width = 3'd5; next_log_height = 3'd5; end
      5'd12:   begin next_log_width = 3'd5; next_log_height = 3'd5; end
      5'd13:   begin next_log_width = 3'd2; next_log_height = 3'd4; end
      5'd14:   begin next_log_width = 3'd4; next_log_height = 3'd2; end
      5'd15:   begin next_log_width = 3'd3; next_log_height = 3'd5; end
      5'd16:   begin next_log_width = 3'd5; next_log_height = 3'd3; end
      5'd17:   begin next_log_width = 3'd4; next_log_height = 3'd5; end
      5'd18:   begin next_log_width = 3'd5; next_log_height = 3'd4; end
      default: begin next_log_width = 3'd2; next_log_height = 3'd2; end
    endcase
  end

  // Shape of the transform itself for the base context offsets. TX_32X64 (11)
  // and TX_64X32 (12) code a square part, so their shape is taken from the size.
  wire next_wide = (next_log_width > next_log_height) || (rev_hdr[4:0] == 5'd12);
  wire next_tall = (next_log_height > next_log_width) || (rev_hdr[4:0] == 5'd11);

  // END-OF-BLOCK ENTRIES
  // eob - 1 lies in [2^(eobPt-2), 2^(eobPt-1)), so eob_extra and the literal
  // bits are eob - 1 below its leading one
  wire [10:0] next_less = rev_hdr[19:9] - 11'd1;
  reg  [3:0]  next_log;
  always @(*) begin : leading_one
    integer b;
    next_log = 4'd0;
    for (b = 1; b < 11; b = b + 1)
      if (next_less[b])
        next_log = b[3:0];
  end

  wire [3:0]  eob_class  = (hdr_eob <= 11'd2) ? hdr_eob[3:0] : 4'd2 + eob_log;
  wire [2:0]  multisize  = log_width + log_height - 3'd4;
  wire [3:0]  eob_shift  = eob_log - 4'd1;
  wire [15:0] eob_padded = {5'd0, eob_less};     // shift 15 (eob of 1 or 2) reads 0
  wire        eob_extra  = eob_padded[eob_shift];
  wire [7:0]  eob_bits   = eob_less[7:0] & ((8'd1 << eob_shift) - 8'd1);
  wire [15:0] eob_first  = {4'd2, 1'b0, eob_class, multisize, hdr_class != 2'd0, 3'd0};
  wire [15:0] eob_second = {4'd2, 1'b1, eob_extra, 2'd0, eob_bits};
  wire        eob_two    = (eob_class >= 4'd3);

  wire [6:0] word_top = eob_less[9:3];
  wire       coded      = !hdr_skip && (hdr_eob != 11'd0);

  wire start_plain = (state == S_BLOCK) && rev_record_ready && !coded
                     && (!hdr_last || pre_advance);
  wire start_coded = (state == S_BLOCK) && rev_record_ready && coded
                     && rev_start_ok && pre_advance;
  wire push_word   = (state == S_WORDS) && pre_advance;
  wire block_end   = start_plain || (push_word && (word == 7'd0));

  assign rev_blk_start = start_plain || start_coded;

  // AREAS WALKED
  // The done of a third reaches the level plane only from the end of the
  // pipeline, so the walk marks each third as it leaves it and takes no
  // marked third. The mark clears while the third is not ready.
  reg  [2:0] third_walked;
  wire       third_left = block_end && hdr_last;

  always @(posedge clk) begin
    if (rst)
      third_walked <= 3'd0;
    else
      third_walked <= (third_walked & third_ready) | ({2'd0, third_left} << third);
  end

  wire [3:0] ready_by_third = {1'b0, third_ready & ~third_walked};   // third 3 is never ready
  wire       third_taken    = (state == S_THIRD) && ready_by_third[third];

  always @(posedge clk) begin
    if (rst) begin
      state <= S_THIRD;
      third <= 2'd0;
      index <= 4'd0;
      word  <= 7'd0;
    end else begin
      // Each register loads under one enable with a plain select. A load
      // split over exclusive states left the reference an unknown next value
      // for the states that hold it.
      if (third_taken || state == S_HEADER || start_coded)
        state <= third_taken ? S_HEADER : state == S_HEADER ? S_BLOCK : S_WORDS;

      if (start_coded || push_word)
        word <= start_coded ? word_top : word - 7'd1;

      if (block_end) begin
        if (hdr_last) begin
          state <= S_THIRD;
          third <= (third == 2'd2) ? 2'd0 : third + 2'd1;
          index <= 4'd0;
        end else begin
          state <= S_HEADER;
          index <= index + 4'd1;
        end
      end
    end
  end

  wire header_clk;

  lmc_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (state == S_HEADER),
    .rst         (rst),
    .test_enable (scan_mode),
    .gated_clk   (header_clk)
  );

  always @(posedge header_clk) begin
    log_width  <= next_log_width;
    log_height <= next_log_height;
    hdr_wide   <= next_wide;
    hdr_tall   <= next_tall;
    hdr_class  <= rev_hdr[6:5];
    hdr_eob    <= rev_hdr[19:9];
    hdr_last   <= rev_hdr[39];
    hdr_skip   <= rev_hdr[42];
    hdr_base   <= rev_hdr[51:43];
    eob_less   <= next_less;
    eob_log    <= next_log;
  end

  // new item for the position pipeline
  reg [IW-1:0] item_new;
  always @(*) begin
    item_new = {IW{1'b0}};
    item_new[I_FIRST]            = (state == S_BLOCK) || (word == word_top);
    item_new[I_LAST]             = (state == S_WORDS) && (word == 7'd0);
    item_new[I_DONE]             = hdr_last && ((state == S_BLOCK) ? !coded : (word == 7'd0));
    item_new[I_KIND +: 2]        = (state == S_WORDS) ? KIND_WORD : coded ? KIND_EOB : KIND_NULL;
    item_new[I_WORD +: 7]        = word;
    item_new[I_ADDR +: 9]        = hdr_base + {2'd0, word};
    item_new[I_THIRD +: 2]       = third;
    item_new[I_LW +: 3]          = log_width;
    item_new[I_LH +: 3]          = log_height;
    item_new[I_CLASS +: 2]       = hdr_class;
    item_new[I_EOB +: 11]        = hdr_eob;
    item_new[I_ECOUNT +: 2]      = eob_two ? 2'd2 : 2'd1;
    item_new[I_EDATA +: 32]      = {eob_two ? eob_second : 16'd0, eob_first};
    item_new[I_WIDE]             = hdr_wide;
    item_new[I_TALL]             = hdr_tall;
  end

  wire item_push = start_coded || push_word || (start_plain && hdr_last);

  // scan regions of the block: the first triangle ends at block_tri and the
  // last one starts at block_rtri
  wire [2:0]  log_min    = (log_width < log_height) ? log_width : log_height;
  wire [10:0] block_size = 11'd1 << ({1'b0, log_width} + {1'b0, log_height});
  reg  [10:0] block_tri;
  reg  [10:0] block_last_tri;
  always @(*) begin
    case (log_min)
      3'd2:    begin block_tri = 11'd10;  block_last_tri = 11'd6;   end
      3'd3:    begin block_tri = 11'd36;  block_last_tri = 11'd28;  end
      3'd4:    begin block_tri = 11'd136; block_last_tri = 11'd120; end
      default: begin block_tri = 11'd528; block_last_tri = 11'd496; end
    endcase
  end
  wire [10:0] block_rtri = block_size - block_last_tri;

  // POSITION PIPELINE
  // Five stages ahead of the read turn each scan index into (row, col) and the
  // scan distance of every tap. They stall together with the read issue.
  reg          q1_valid;
  reg [IW-1:0] q1_item;
  reg          q2_valid;
  reg [IW-1:0] q2_item;
  reg          q3_valid;
  reg [IW-1:0] q3_item;
  reg          q4_valid;
  reg [IW-1:0] q4_item;
  reg          q5_valid;
  reg [IW-1:0] q5_item;

  always @(posedge clk) begin
    if (rst) begin
      q1_valid <= 1'b0;
      q2_valid <= 1'b0;
      q3_valid <= 1'b0;
      q4_valid <= 1'b0;
      q5_valid <= 1'b0;
    end else if (pre_advance) begin
      q1_valid <= item_push;
      q2_valid <= q1_valid;
      q3_valid <= q2_valid;
      q4_valid <= q3_valid;
      q5_valid <= q4_valid;
    end
  end

  reg [10:0] q1_size;
  reg [10:0] q1_tri;
  reg [10:0] q1_rtri;

  always @(posedge clk) begin
    if (pre_advance) begin
      q1_size <= block_size;
      q1_tri  <= block_tri;
      q1_rtri <= block_rtri;
      q1_item <= item_new;
      q2_item <= q1_item;
      q3_item <= q2_item;
      q4_item <= q3_item;
      q5_item <= q4_item;
    end
  end

  // triangle sizes
  function [9:0] triangle;
    input [4:0] k;
    integer n;
    begin
      triangle = 10'd0;
      for (n = 0; n < 32; n = n + 1)
        if (k == n[4:0])
          triangle = n[9:0] * (n[9:0] + 10'd1) / 10'd2;
    end
  endfunction

  // start of a triangle diagonal, modulo 32
  function [4:0] triangle_low;
    input [4:0] k;
    integer n;
    reg [4:0] sum;
    begin
      triangle_low = 5'd0;
      sum = 5'd0;
      for (n = 0; n < 32; n = n + 1) begin
        if (k == n[4:0])
          triangle_low = sum;
        sum = sum + n[4:0] + 5'd1;
      end
    end
  endfunction

  // scan index divided by a line length
  function [4:0] line_number;
    input [9:2] scan;
    input [2:0] log_length;
    case (log_length)
      3'd2:    line_number = scan[6:2];
      3'd3:    line_number = scan[7:3];
      3'd4:    line_number = scan[8:4];
      default: line_number = scan[9:5];
    endcase
  endfunction

  // stage 1: scan regions
  wire [2:0]  q1_lw    = q1_item[I_LW +: 3];
  wire [2:0]  q1_lh    = q1_item[I_LH +: 3];
  wire [1:0]  q1_class = q1_item[I_CLASS +: 2];
  wire [10:0] q1_eob   = q1_item[I_EOB +: 11];

  reg        q2_in_tri     [0:7];
  reg        q2_in_rtri    [0:7];
  reg [9:0]  q2_reflect    [0:7];
  reg [9:0]  q2_band       [0:7];
  reg [4:0]  q2_row_line   [0:7];
  reg [4:0]  q2_col_line   [0:7];
  reg        q2_pos_valid  [0:7];
  reg        q2_pos_eob    [0:7];
  reg [1:0]  q2_eob_context [0:7];

  reg [10:0] scan;
  reg        q1_in_tri     [0:7];
  reg        q1_in_rtri    [0:7];
  reg [9:0]  q1_reflect    [0:7];
  reg [9:0]  q1_band       [0:7];
  reg [4:0]  q1_row_line   [0:7];
  reg [4:0]  q1_col_line   [0:7];
  reg        q1_pos_valid  [0:7];
  reg        q1_pos_eob    [0:7];
  reg [1:0]  q1_eob_context [0:7];
  always @(*) begin : scan_regions
    integer j;
    for (j = 0; j < 8; j = j + 1) begin
      scan          = {1'b0, q1_item[I_WORD +: 7], j[2:0]};
      q1_in_tri[j]  = scan < q1_tri;
      q1_in_rtri[j] = scan >= q1_rtri;
      q1_reflect[j] = (scan < q1_tri) ? scan[9:0] : scan[9:0] ^ (q1_size[9:0] - 10'd1);
      q1_band[j]    = scan[9:0] - q1_tri[9:0];
      if (q1_class == 2'd1) begin
        q1_row_line[j] = scan[4:0] & ((5'd1 << q1_lh) - 5'd1);
        q1_col_line[j] = line_number(scan[9:2], q1_lh);
      end else begin
        q1_row_line[j] = line_number(scan[9:2], q1_lw);
        q1_col_line[j] = scan[4:0] & ((5'd1 << q1_lw) - 5'd1);
      end
      q1_pos_valid[j] = scan < q1_eob;
      q1_pos_eob[j]   = scan == q1_eob - 11'd1;
      if (scan == 11'd0)
        q1_eob_context[j] = 2'd0;
      else if (scan <= (q1_size >> 3))
        q1_eob_context[j] = 2'd1;
      else if (scan <= (q1_size >> 2))
        q1_eob_context[j] = 2'd2;
      else
        q1_eob_context[j] = 2'd3;
    end
  end

  always @(posedge clk) begin : stage2_load
    integer j;
    if (pre_advance) begin
      for (j = 0; j < 8; j = j + 1) begin
        q2_in_tri[j]      <= q1_in_tri[j];
        q2_in_rtri[j]     <= q1_in_rtri[j];
        q2_reflect[j]     <= q1_reflect[j];
        q2_band[j]        <= q1_band[j];
        q2_row_line[j]    <= q1_row_line[j];
        q2_col_line[j]    <= q1_col_line[j];
        q2_pos_valid[j]   <= q1_pos_valid[j];
        q2_pos_eob[j]     <= q1_pos_eob[j];
        q2_eob_context[j] <= q1_eob_context[j];
      end
    end
  end

  // stage 2: diagonal of the triangle part
  wire [2:0] q2_lw = q2_item[I_LW +: 3];
  wire [2:0] q2_lh = q2_item[I_LH +: 3];
  wire [2:0] q2_lm = (q2_lw < q2_lh) ? q2_lw : q2_lh;

  reg [4:0] q3_diag_tri   [0:7];
  reg [4:0] q3_diag_base  [0:7];
  reg [9:0] q3_reflect    [0:7];
  reg       q3_in_tri     [0:7];
  reg       q3_in_rtri    [0:7];
  reg [4:0] q3_band_step  [0:7];
  reg [4:0] q3_band_off   [0:7];
  reg [4:0] q3_row_line   [0:7];
  reg [4:0] q3_col_line   [0:7];
  reg       q3_pos_valid  [0:7];
  reg       q3_pos_eob    [0:7];
  reg [1:0] q3_eob_context [0:7];

  reg [4:0] diag_count [0:7];
  reg [4:0] diag_base  [0:7];
  reg [9:0] band_step  [0:7];
  always @(*) begin : triangle_diagonal
    integer j, k;
    for (j = 0; j < 8; j = j + 1) begin
      diag_count[j] = 5'd0;
      diag_base[j]  = 5'd0;
      for (k = 1; k < 32; k = k + 1)
        if (q2_reflect[j] >= triangle(k[4:0])) begin
          diag_count[j] = k[4:0];
          diag_base[j]  = triangle_low(k[4:0]);
        end
      band_step[j] = q2_band[j] >> q2_lm;
    end
  end

  always @(posedge clk) begin : stage3_load
    integer j;
    if (pre_advance) begin
      for (j = 0; j < 8; j = j + 1) begin
        q3_diag_tri[j]    <= diag_count[j];
        q3_diag_base[j]   <= diag_base[j];
        q3_reflect[j]     <= q2_reflect[j];
        q3_in_tri[j]      <= q2_in_tri[j];
        q3_in_rtri[j]     <= q2_in_rtri[j];
        q3_band_step[j]   <= band_step[j][4:0];
        q3_band_off[j]    <= q2_band[j][4:0] & ((5'd1 << q2_lm) - 5'd1);
        q3_row_line[j]    <= q2_row_line[j];
        q3_col_line[j]    <= q2_col_line[j];
        q3_pos_valid[j]   <= q2_pos_valid[j];
        q3_pos_eob[j]     <= q2_pos_eob[j];
        q3_eob_context[j] <= q2_eob_context[j];
      end
    end
  end

  // stage 3: position before reflection
  wire [2:0] q3_lw     = q3_item[I_LW +: 3];
  wire [2:0] q3_lh     = q3_item[I_LH +: 3];
  wire [1:0] q3_class  = q3_item[I_CLASS +: 2];
  wire [2:0] q3_lm     = (q3_lw < q3_lh) ? q3_lw : q3_lh;
  wire [5:0] q3_width  = 6'd1 << q3_lw;
  wire [5:0] q3_height = 6'd1 << q3_lh;
  wire       q3_tall   = q3_lh > q3_lw;
  wire       q3_square = q3_lh == q3_lw;

  reg  [4:0] pre_row  [0:7];
  reg  [4:0] pre_col  [0:7];
  reg  [5:0] pre_diag [0:7];
  reg        pre_mirror [0:7];
  reg  [4:0] tri_off;
  reg  [4:0] tri_row;
  reg  [4:0] tri_col;
  reg        tri_down;
  always @(*) begin : unreflected
    integer j;
    for (j = 0; j < 8; j = j + 1) begin
      tri_off  = q3_reflect[j][4:0] - q3_diag_base[j];
      // a reflected diagonal has the parity, and so the direction, of its original
      tri_down = q3_tall || (q3_square && q3_diag_tri[j][0]);
      tri_row  = tri_down ? tri_off : q3_diag_tri[j] - tri_off;
      tri_col  = tri_down ? q3_diag_tri[j] - tri_off : tri_off;
      pre_mirror[j] = 1'b0;
      if (q3_class != 2'd0) begin
        pre_row[j]  = q3_row_line[j];
        pre_col[j]  = q3_col_line[j];
        pre_diag[j] = 6'd0;
      end else if (q3_in_tri[j]) begin
        pre_row[j]  = tri_row;
        pre_col[j]  = tri_col;
        pre_diag[j] = {1'b0, q3_diag_tri[j]};
      end else if (q3_in_rtri[j]) begin
        pre_row[j]    = tri_row;
        pre_col[j]    = tri_col;
        pre_diag[j]   = q3_width + q3_height - 6'd2 - {1'b0, q3_diag_tri[j]};
        pre_mirror[j] = 1'b1;
      end else if (q3_tall) begin
        pre_row[j]  = q3_band_step[j] + 5'd1 + q3_band_off[j];
        pre_col[j]  = q3_width[4:0] - 5'd1 - q3_band_off[j];
        pre_diag[j] = (6'd1 << q3_lm) + {1'b0, q3_band_step[j]};
      end else begin
        pre_row[j]  = q3_height[4:0] - 5'd1 - q3_band_off[j];
        pre_col[j]  = q3_band_step[j] + 5'd1 + q3_band_off[j];
        pre_diag[j] = (6'd1 << q3_lm) + {1'b0, q3_band_step[j]};
      end
    end
  end

  reg [4:0] q4_row [0:7];
  reg [4:0] q4_col [0:7];
  reg [5:0] q4_diag [0:7];
  reg       q4_mirror [0:7];
  reg       q4_pos_valid [0:7];
  reg       q4_pos_eob [0:7];
  reg [1:0] q4_eob_context [0:7];

  always @(posedge clk) begin : stage4_load
    integer j;
    if (pre_advance) begin
      for (j = 0; j < 8; j = j + 1) begin
        q4_row[j]         <= pre_row[j];
        q4_col[j]         <= pre_col[j];
        q4_diag[j]        <= pre_diag[j];
        q4_mirror[j]      <= pre_mirror[j];
        q4_pos_valid[j]   <= q3_pos_valid[j];
        q4_pos_eob[j]     <= q3_pos_eob[j];
        q4_eob_context[j] <= q3_eob_context[j];
      end
    end
  end

  // stage 4: reflection and the extent of the next two diagonals
  wire [2:0] q4_lw     = q4_item[I_LW +: 3];
  wire [2:0] q4_lh     = q4_item[I_LH +: 3];
  wire [6:0] q4_width  = 7'd1 << q4_lw;
  wire [6:0] q4_height = 7'd1 << q4_lh;
  wire       q4_tall   = q4_lh > q4_lw;
  wire       q4_square = q4_lh == q4_lw;

  function [6:0] col_low;
    input [6:0] diagonal;
    input [6:0] height;
    col_low = (diagonal + 7'd1 > height) ? diagonal + 7'd1 - height : 7'd0;
  endfunction

  function [6:0] col_high;
    input [6:0] diagonal;
    input [6:0] width;
    col_high = (diagonal < width - 7'd1) ? diagonal : width - 7'd1;
  endfunction

  reg [6:0] diag0;
  reg [6:0] diag1;
  reg [6:0] diag2;
  reg [6:0] col_now;
  reg       down0;
  reg [4:0] fix_row [0:7];
  reg [4:0] fix_col [0:7];
  reg [6:0] ahead   [0:7];   // positions from here to the end of the diagonal
  reg [6:0] length1 [0:7];
  reg [6:0] low1    [0:7];
  reg [6:0] high1   [0:7];
  reg [6:0] low2    [0:7];
  reg [6:0] high2   [0:7];
  reg       down1   [0:7];
  reg       down2   [0:7];
  always @(*) begin : diagonal_extent
    integer j;
    for (j = 0; j < 8; j = j + 1) begin
      fix_row[j] = q4_mirror[j] ? q4_row[j] ^ (q4_height[4:0] - 5'd1) : q4_row[j];
      fix_col[j] = q4_mirror[j] ? q4_col[j] ^ (q4_width[4:0] - 5'd1) : q4_col[j];
      col_now  = {2'd0, fix_col[j]};
      diag0    = {1'b0, q4_diag[j]};
      diag1    = diag0 + 7'd1;
      diag2    = diag0 + 7'd2;
      down0    = q4_tall || (q4_square && diag0[0]);
      down1[j] = q4_tall || (q4_square && diag1[0]);
      down2[j] = q4_tall || (q4_square && diag2[0]);
      if (down0)
        ahead[j] = col_now + 7'd1 - col_low(diag0, q4_height);
      else
        ahead[j] = col_high(diag0, q4_width) + 7'd1 - col_now;
      low1[j]    = col_low(diag1, q4_height);
      high1[j]   = col_high(diag1, q4_width);
      low2[j]    = col_low(diag2, q4_height);
      high2[j]   = col_high(diag2, q4_width);
      length1[j] = high1[j] + 7'd1 - low1[j];
    end
  end

  reg [4:0] q5_row [0:7];
  reg [4:0] q5_col [0:7];
  reg [6:0] q5_ahead [0:7];
  reg [6:0] q5_length1 [0:7];
  reg [6:0] q5_low1 [0:7];
  reg [6:0] q5_high1 [0:7];
  reg [6:0] q5_low2 [0:7];
  reg [6:0] q5_high2 [0:7];
  reg       q5_down1 [0:7];
  reg       q5_down2 [0:7];
  reg       q5_pos_valid [0:7];
  reg       q5_pos_eob [0:7];
  reg [1:0] q5_eob_context [0:7];

  always @(posedge clk) begin : stage5_load
    integer j;
    if (pre_advance) begin
      for (j = 0; j < 8; j = j + 1) begin
        q5_row[j]         <= fix_row[j];
        q5_col[j]         <= fix_col[j];
        q5_ahead[j]       <= ahead[j];
        q5_length1[j]     <= length1[j];
        q5_low1[j]        <= low1[j];
        q5_high1[j]       <= high1[j];
        q5_low2[j]        <= low2[j];
        q5_high2[j]       <= high2[j];
        q5_down1[j]       <= down1[j];
        q5_down2[j]       <= down2[j];
        q5_pos_valid[j]   <= q4_pos_valid[j];
        q5_pos_eob[j]     <= q4_pos_eob[j];
        q5_eob_context[j] <= q4_eob_context[j];
      end
    end
  end

  // stage 5 (issue): scan distance of every tap
  wire [2:0] q5_lw     = q5_item[I_LW +: 3];
  wire [2:0] q5_lh     = q5_item[I_LH +: 3];
  wire [1:0] q5_class  = q5_item[I_CLASS +: 2];
  wire [7:0] q5_width  = 8'd1 << q5_lw;
  wire [7:0] q5_height = 8'd1 << q5_lh;

  // position of column 'col' within a diagonal
  function [6:0] place;
    input [6:0] col;
    input [6:0] low;
    input [6:0] high;
    input       down;
    place = down ? high - col : col - low;
  endfunction

  reg [7:0]  distance [0:4];
  reg [2:0]  drow [0:4];
  reg [2:0]  dcol [0:4];
  reg [6:0]  tap_col;
  reg [6:0]  reach;      // to the start of the diagonal after next
  reg [29:0] pos_index [0:7];
  reg [4:0]  pos_inside [0:7];
  always @(*) begin : tap_distance
    integer j, k;
    for (j = 0; j < 8; j = j + 1) begin
      tap_col = {2'd0, q5_col[j]};
      reach   = q5_ahead[j] + q5_length1[j];
      case (q5_class)
        2'd1: begin
          distance[0] = q5_height;         drow[0] = 3'd0; dcol[0] = 3'd1;
          distance[1] = 8'd1;              drow[1] = 3'd1; dcol[1] = 3'd0;
          distance[2] = q5_height << 1;    drow[2] = 3'd0; dcol[2] = 3'd2;
          distance[3] = q5_height * 8'd3;  drow[3] = 3'd0; dcol[3] = 3'd3;
          distance[4] = q5_height << 2;    drow[4] = 3'd0; dcol[4] = 3'd4;
        end
        2'd2: begin
          distance[0] = 8'd1;              drow[0] = 3'd0; dcol[0] = 3'd1;
          distance[1] = q5_width;          drow[1] = 3'd1; dcol[1] = 3'd0;
          distance[2] = q5_width << 1;     drow[2] = 3'd2; dcol[2] = 3'd0;
          distance[3] = q5_width * 8'd3;   drow[3] = 3'd3; dcol[3] = 3'd0;
          distance[4] = q5_width << 2;     drow[4] = 3'd4; dcol[4] = 3'd0;
        end
        default: begin
          drow[0] = 3'd0; dcol[0] = 3'd1;
          drow[1] = 3'd1; dcol[1] = 3'd0;
          drow[2] = 3'd1; dcol[2] = 3'd1;
          drow[3] = 3'd0; dcol[3] = 3'd2;
          drow[4] = 3'd2; dcol[4] = 3'd0;
          distance[0] = {1'b0, q5_ahead[j] + place(tap_col + 7'd1, q5_low1[j], q5_high1[j], q5_down1[j])};
          distance[1] = {1'b0, q5_ahead[j] + place(tap_col, q5_low1[j], q5_high1[j], q5_down1[j])};
          distance[2] = {1'b0, reach + place(tap_col + 7'd1, q5_low2[j], q5_high2[j], q5_down2[j])};
          distance[3] = {1'b0, reach + place(tap_col + 7'd2, q5_low2[j], q5_high2[j], q5_down2[j])};
          distance[4] = {1'b0, reach + place(tap_col, q5_low2[j], q5_high2[j], q5_down2[j])};
        end
      endcase

      for (k = 0; k < 5; k = k + 1) begin
        pos_index[j][6*k +: 6] = distance[k][5:0] - 6'd1;
        pos_inside[j][k] = ({3'd0, q5_row[j]} + {5'd0, drow[k]} < q5_height)
                        && ({3'd0, q5_col[j]} + {5'd0, dcol[k]} < q5_width);
      end
    end
  end

  // READ ISSUE
  reg  cool;
  wire q5_kind_word = q5_item[I_KIND +: 2] == KIND_WORD;
  wire q5_kind_null = q5_item[I_KIND +: 2] == KIND_NULL;
  wire issue = q5_valid && (q5_kind_null || (rev_room && !cool));

  assign pre_advance  = !q5_valid || issue;
  assign rev_rd_req   = issue && q5_kind_word;
  assign rev_rd_third = q5_item[I_THIRD +: 2];
  assign rev_rd_addr  = q5_item[I_ADDR +: 9];

  always @(posedge clk) begin
    if (rst) begin
      cool           <= 1'b0;
      rev_done       <= 1'b0;
      rev_done_third <= 2'd0;
    end else begin
      cool           <= (SUBS > 1) && rev_rd_req;
      rev_done       <= issue && q5_item[I_DONE];
      rev_done_third <= q5_item[I_THIRD +: 2];
    end
  end

  // SRAM READ REGISTER
  reg          s1_valid;
  reg [IW-1:0] s1_item;
  reg [3:0]    s1_tag;
  reg [4:0]    s1_row [0:7];
  reg [4:0]    s1_col [0:7];
  reg [29:0]   s1_index [0:7];
  reg [4:0]    s1_inside [0:7];
  reg          s1_pos_valid [0:7];
  reg          s1_pos_eob [0:7];
  reg [1:0]    s1_eob_context [0:7];

  always @(posedge clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= issue && !q5_kind_null;
  end

  always @(posedge clk) begin : read_load
    integer j;
    s1_item <= q5_item;
    s1_tag  <= cycle_tag;
    for (j = 0; j < 8; j = j + 1) begin
      s1_row[j]         <= q5_row[j];
      s1_col[j]         <= q5_col[j];
      s1_index[j]       <= pos_index[j];
      s1_inside[j]      <= pos_inside[j];
      s1_pos_valid[j]   <= q5_pos_valid[j];
      s1_pos_eob[j]     <= q5_pos_eob[j];
      s1_eob_context[j] <= q5_eob_context[j];
    end
  end

  // level magnitudes, limited to 15, without a full negation after the macro
  function [3:0] magnitude;
    input [15:0] level;
    reg         saturate;
    begin
      if (level[15]) begin
        saturate     = !(&level[14:4]) || (level[3:0] == 4'd0);
        magnitude = saturate ? 4'd15 : ~level[3:0] + 4'd1;
      end else begin
        saturate     = |level[14:4];
        magnitude = saturate ? 4'd15 : level[3:0];
      end
    end
  endfunction

  reg [3:0] s2_level_new [0:7];
  always @(*) begin : level_magnitude
    integer j;
    for (j = 0; j < 8; j = j + 1)
      s2_level_new[j] = s1_pos_valid[j] ? magnitude(rev_rd_data[16*j +: 16]) : 4'd0;
  end

  // WINDOW AND TAP SELECT
  reg          s2_valid;
  reg          s2_sub;
  reg [IW-1:0] s2_item;
  reg [3:0]    s2_tag;
  reg [3:0]    s2_level [0:7];
  reg [4:0]    s2_row [0:7];
  reg [4:0]    s2_col [0:7];
  reg [29:0]   s2_index [0:7];
  reg [4:0]    s2_inside [0:7];
  reg          s2_pos_valid [0:7];
  reg          s2_pos_eob [0:7];
  reg [1:0]    s2_eob_context [0:7];
  reg [255:0]  window;        // levels of the eight words that follow

  wire s2_word     = s2_item[I_KIND +: 2] == KIND_WORD;
  wire s2_hold     = s2_valid && s2_word && (SUBS > 1) && !s2_sub;
  wire s2_word_end = s2_valid && s2_word && (s2_sub || (SUBS == 1));

  always @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_sub   <= 1'b0;
    end else if (s2_hold) begin
      s2_sub <= 1'b1;
    end else begin
      s2_valid <= s1_valid;
      s2_sub   <= 1'b0;
    end
  end

  always @(posedge clk) begin : window_load
    integer j;
    if (!s2_hold) begin
      s2_item <= s1_item;
      s2_tag  <= s1_tag;
      for (j = 0; j < 8; j = j + 1) begin
        s2_level[j]       <= s2_level_new[j];
        s2_row[j]         <= s1_row[j];
        s2_col[j]         <= s1_col[j];
        s2_index[j]       <= s1_index[j];
        s2_inside[j]      <= s1_inside[j];
        s2_pos_valid[j]   <= s1_pos_valid[j];
        s2_pos_eob[j]     <= s1_pos_eob[j];
        s2_eob_context[j] <= s1_eob_context[j];
      end
    end
  end

  // the first word of a block sees zeros beyond it
  wire [255:0] window_live = s2_item[I_FIRST] ? 256'd0 : window;
  reg  [31:0]  current;
  always @(*) begin : current_word
    integer j;
    for (j = 0; j < 8; j = j + 1)
      current[4*j +: 4] = s2_level[j];
  end
  wire [287:0] span = {window_live, current};

  always @(posedge clk) begin
    if (rst)
      window <= 256'd0;
    else if (s2_word_end)
      window <= {window_live[223:0], current};
  end

  // LANES
  wire [1:0]  lane_count  [0:LANES-1];
  wire [15:0] lane_first  [0:LANES-1];
  wire [15:0] lane_second [0:LANES-1];

  genvar i;
  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_lane
      localparam integer J0 = 8 - LANES + i;
      localparam integer J1 = 8 - 2 * LANES + i;
      localparam integer JS = (SUBS > 1 && J1 >= 0) ? J1 : J0;

      wire use_second = (SUBS > 1) && s2_sub;
      wire slot_live  = use_second ? (J1 >= 0) : 1'b1;

      // Each lane picks between its two fixed slots with constant indices.
      // A variable slot index reads past the trimmed stage arrays in the
      // reference, which equivalence then has to take as an unknown.
      lmc_rev_lane u_lane (
        .clk            (clk),
        .rst            (rst),
        .in_valid       (s2_valid && s2_word && slot_live &&
                         (use_second ? s2_pos_valid[JS] : s2_pos_valid[J0])),
        .in_level       (use_second ? s2_level[JS] : s2_level[J0]),
        .in_view        (use_second ? span[4*JS + 4 +: 256] : span[4*J0 + 4 +: 256]),
        .in_tap_index   (use_second ? s2_index[JS] : s2_index[J0]),
        .in_tap_inside  (use_second ? s2_inside[JS] : s2_inside[J0]),
        .in_row         (use_second ? s2_row[JS] : s2_row[J0]),
        .in_col         (use_second ? s2_col[JS] : s2_col[J0]),
        .in_class       (s2_item[I_CLASS +: 2]),
        .in_wide        (s2_item[I_WIDE]),
        .in_tall        (s2_item[I_TALL]),
        .in_eob         (use_second ? s2_pos_eob[JS] : s2_pos_eob[J0]),
        .in_eob_context (use_second ? s2_eob_context[JS] : s2_eob_context[J0]),
        .out_count      (lane_count[i]),
        .out_first      (lane_first[i]),
        .out_second     (lane_second[i])
      );
    end
  endgenerate

  // GROUP FLAGS
  // flags of a group, aligned with the lane stages (context, entry, compaction)
  localparam F_VALID = 0;
  localparam F_EOB   = 1;
  localparam F_LAST  = 2;
  localparam F_END   = 3;
  localparam F_TAG   = 4;    // 4 bits
  localparam F_EC    = 8;    // 2 bits
  localparam F_ED    = 10;   // 32 bits
  localparam FW      = 42;

  wire [FW-1:0] flags_new = {s2_item[I_EDATA +: 32], s2_item[I_ECOUNT +: 2], s2_tag,
                             s2_word_end, s2_word_end && s2_item[I_LAST],
                             s2_valid && !s2_word, s2_valid};

  reg [FW-1:0] flags_sum;
  reg [FW-1:0] flags_entry;
  reg [FW-1:0] flags_pack;
  always @(posedge clk) begin
    if (rst) begin
      flags_sum   <= {FW{1'b0}};
      flags_entry <= {FW{1'b0}};
      flags_pack  <= {FW{1'b0}};
    end else begin
      flags_sum   <= flags_new;
      flags_entry <= flags_sum;
      flags_pack  <= flags_entry;
    end
  end

  // PREFIX SUMS
  // lanes leave in decreasing scan index, so the highest lane comes first
  reg [4:0] offset_new [0:LANES-1];
  reg [4:0] total_new;
  always @(*) begin : prefix_sums
    integer o;
    total_new = 5'd0;
    for (o = 0; o < LANES; o = o + 1) begin
      offset_new[o] = total_new;
      total_new = total_new + {3'd0, lane_count[LANES-1-o]};
    end
  end

  reg [4:0] offset_sum [0:LANES-1];
  reg [4:0] total_sum;
  reg [4:0] offset [0:LANES-1];
  reg [4:0] total;
  always @(posedge clk) begin : prefix_load
    integer o;
    total_sum <= total_new;
    total     <= total_sum;
    for (o = 0; o < LANES; o = o + 1) begin
      offset_sum[o] <= offset_new[o];
      offset[o]     <= offset_sum[o];
    end
  end

  // SLOT SELECT AND COMPACTION
  reg [255:0] packed_data;
  always @(*) begin : compaction
    integer o, s;
    packed_data = 256'd0;
    for (s = 0; s < 16; s = s + 1) begin
      for (o = 0; o < LANES; o = o + 1) begin
        if (offset[o] == s[4:0])
          packed_data[16*s +: 16] = packed_data[16*s +: 16] | lane_first[LANES-1-o];
        if (offset[o] + 5'd1 == s[4:0])
          packed_data[16*s +: 16] = packed_data[16*s +: 16] | lane_second[LANES-1-o];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      rev_grp_valid    <= 1'b0;
      rev_grp_first    <= 1'b0;
      rev_grp_last     <= 1'b0;
      rev_grp_word_end <= 1'b0;
    end else begin
      rev_grp_valid    <= flags_pack[F_VALID];
      rev_grp_first    <= flags_pack[F_VALID] && flags_pack[F_EOB];
      rev_grp_last     <= flags_pack[F_VALID] && flags_pack[F_LAST];
      rev_grp_word_end <= flags_pack[F_VALID] && flags_pack[F_END];
    end
  end

  always @(posedge clk) begin
    rev_grp_tag <= flags_pack[F_TAG +: 4];
    if (flags_pack[F_EOB]) begin
      rev_grp_count <= {3'd0, flags_pack[F_EC +: 2]};
      rev_grp_data  <= {224'd0, flags_pack[F_ED +: 32]};
    end else begin
      rev_grp_count <= total;
      rev_grp_data  <= packed_data;
    end
  end

  always @(posedge clk) begin
    if (rst)
      rev_idle <= 1'b0;
    else
      rev_idle <= (state == S_THIRD) && !q1_valid && !q2_valid && !q3_valid
                  && !q4_valid && !q5_valid
                  && !s1_valid && !s2_valid && !flags_sum[F_VALID]
                  && !flags_entry[F_VALID] && !flags_pack[F_VALID] && !rev_grp_valid;
  end

endmodule
