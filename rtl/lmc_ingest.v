// Quantizer link receiver that assembles areas into the level plane.
module lmc_ingest (
  input              clk,
  input              rst,
  input              scan_mode,

  input              q_valid,
  input              q_header,
  input      [127:0] q_data,
  output reg         q_credit,
  output reg         q_link_up,

  input              link_enable,
  input              drain,
  output reg         ingest_empty,
  output reg         err_header,
  output reg         err_link,
  output reg         err_credit,

  output reg         ing_wr_en,
  output reg [1:0]   ing_wr_third,
  output reg [8:0]   ing_wr_addr,
  output reg [127:0] ing_wr_data,
  output reg         ing_hdr_we,
  output reg         ing_hdr_last,   // sets last_area in an already written record
  output reg [1:0]   ing_hdr_third,
  output reg [3:0]   ing_hdr_index,
  output reg [51:0]  ing_hdr,
  output reg         ing_open,
  output reg         ing_close,
  output reg         ing_abort,
  output reg [1:0]   ing_area_third,
  input      [2:0]   third_free
);

  // PIN REGISTERS
  reg         pin_valid;
  reg         pin_header;
  reg [127:0] pin_data;
  reg         pin_link_up;      // q_link_up as the quantizer saw it with this beat

  always @(posedge clk) begin
    if (rst) begin
      pin_valid   <= 1'b0;
      pin_link_up <= 1'b0;
    end else begin
      pin_valid   <= q_valid;
      pin_link_up <= q_link_up;
    end
  end

  always @(posedge clk) begin
    pin_header <= q_header;
    pin_data   <= q_data;
  end

  // HEADER DECODE
  wire [4:0]  raw_tx    = pin_data[4:0];
  wire [1:0]  raw_class = pin_data[6:5];
  wire [1:0]  raw_plane = pin_data[8:7];
  wire [10:0] raw_eob   = pin_data[19:9];
  wire        raw_skip  = pin_data[42];

  wire        tx_bad   = raw_tx > 5'd18;
  wire [4:0]  tx_legal = tx_bad ? 5'd0 : raw_tx;

  // Sizes above 18 take the TX_4X4 entries through the default.
  reg  [3:0]  coded_log2;       // log2 of the coded area
  reg         tx_large;         // a side wider or taller than 16
  always @(*) begin
    case (raw_tx)
      5'd1:    coded_log2 = 4'd6;
      5'd2:    coded_log2 = 4'd8;
      5'd3:    coded_log2 = 4'd10;
      5'd4:    coded_log2 = 4'd10;
      5'd5:    coded_log2 = 4'd5;
      5'd6:    coded_log2 = 4'd5;
      5'd7:    coded_log2 = 4'd7;
      5'd8:    coded_log2 = 4'd7;
      5'd9:    coded_log2 = 4'd9;
      5'd10:   coded_log2 = 4'd9;
      5'd11:   coded_log2 = 4'd10;
      5'd12:   coded_log2 = 4'd10;
      5'd13:   coded_log2 = 4'd6;
      5'd14:   coded_log2 = 4'd6;
      5'd15:   coded_log2 = 4'd8;
      5'd16:   coded_log2 = 4'd8;
      5'd17:   coded_log2 = 4'd9;
      5'd18:   coded_log2 = 4'd9;
      default: coded_log2 = 4'd4;
    endcase
    case (raw_tx)
      5'd3, 5'd4, 5'd9, 5'd10, 5'd11, 5'd12, 5'd15, 5'd16, 5'd17, 5'd18:
        tx_large = 1'b1;
      default:
        tx_large = 1'b0;
    endcase
  end

  wire        class_bad   = (raw_class == 2'd3) || ((raw_class != 2'd0) && tx_large);
  wire [1:0]  class_legal = class_bad ? 2'd0 : raw_class;
  wire        plane_bad   = raw_plane == 2'd3;
  wire [1:0]  plane_legal = plane_bad ? 2'd2 : raw_plane;

  // EOB LIMIT
  // The seven limits are compared in parallel and then selected, which keeps
  // the size table off the comparator.
  reg eob_bad;
  always @(*) begin
    case (coded_log2)
      4'd4:    eob_bad = raw_eob > 11'd16;
      4'd5:    eob_bad = raw_eob > 11'd32;
      4'd6:    eob_bad = raw_eob > 11'd64;
      4'd7:    eob_bad = raw_eob > 11'd128;
      4'd8:    eob_bad = raw_eob > 11'd256;
      4'd9:    eob_bad = raw_eob > 11'd512;
      default: eob_bad = raw_eob > 11'd1024;
    endcase
  end

  wire [10:0] eob_max     = 11'd1 << coded_log2;
  wire [10:0] eob_legal   = eob_bad ? eob_max : raw_eob;
  wire [8:0]  raw_beats   = {1'b0, raw_eob[10:3]} + {8'd0, raw_eob[2:0] != 3'd0};
  wire [7:0]  max_words   = eob_max[10:3];
  wire [7:0]  legal_words = eob_bad ? max_words : raw_beats[7:0];

  // Skip headers carry no transform, so only their plane and block size are
  // checked. A block size above BLOCK_64X16 is coded as BLOCK_4X4 downstream.
  wire        block_size_bad = pin_data[24:20] > 5'd21;
  wire        field_bad  = plane_bad | block_size_bad | (~raw_skip & (tx_bad | class_bad | eob_bad));
  wire [42:0] hdr_legal  = raw_skip ? {pin_data[42:9], plane_legal, pin_data[6:0]}
                                    : {pin_data[42:20], eob_legal, plane_legal, class_legal, tx_legal};
  wire [8:0]  hdr_beats  = raw_skip ? 9'd0 : raw_beats;
  wire [7:0]  hdr_words  = raw_skip ? 8'd0 : legal_words;

  // Headers enter the FIFO with their beat and word counts in the reserved bits.
  wire [127:0] fifo_in   = pin_header ? {68'd0, hdr_words, hdr_beats, hdr_legal} : pin_data;

  // LINK STATE
  reg  [3:0]  link_wait;
  reg         fifo_empty;
  reg         head_valid;
  reg         area_open;
  wire        empty_now = fifo_empty & ~head_valid & ~area_open;

  reg         link_up_next;
  always @(*) begin
    if (!link_enable)
      link_up_next = 1'b0;
    else if (q_link_up)
      link_up_next = 1'b1;
    else
      link_up_next = empty_now && (link_wait == 4'd15);
  end

  always @(posedge clk) begin
    if (rst || !link_enable || q_link_up || !empty_now)
      link_wait <= 4'd0;
    else
      link_wait <= link_wait + 4'd1;
  end

  // A beat is taken if the link was up when it was sent, so the beats of
  // credits returned before a fall are still coded. Once q_link_up has been
  // low for a cycle, no further beat can arrive.
  wire accept       = pin_valid & pin_link_up;
  wire input_closed = ~q_link_up & ~pin_link_up;

  // INPUT FIFO
  reg [3:0]   fifo_wr_ptr;
  reg [3:0]   fifo_rd_ptr;
  reg [4:0]   fifo_count;

  wire fifo_full  = fifo_count[4];
  wire fifo_push  = accept & ~fifo_full;
  wire head_done;
  wire fifo_pop   = ~fifo_empty & (~head_valid | head_done);

  wire [128:0] fifo_row [0:15];

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_fifo
      localparam integer ROW = i;
      wire        fifo_clk;
      reg [128:0] fifo_mem;

      lmc_clock_gate u_fifo_gate (
        .clk         (clk),
        .enable      (fifo_push & (fifo_wr_ptr == ROW[3:0])),
        .rst         (rst),
        .test_enable (scan_mode),
        .gated_clk   (fifo_clk)
      );

      always @(posedge fifo_clk)
        fifo_mem <= {pin_header, fifo_in};

      assign fifo_row[i] = fifo_mem;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      fifo_wr_ptr <= 4'd0;
      fifo_rd_ptr <= 4'd0;
      fifo_count  <= 5'd0;
      fifo_empty  <= 1'b1;
    end else begin
      if (fifo_push)
        fifo_wr_ptr <= fifo_wr_ptr + 4'd1;
      if (fifo_pop)
        fifo_rd_ptr <= fifo_rd_ptr + 4'd1;
      if (fifo_push && !fifo_pop) begin
        fifo_count <= fifo_count + 5'd1;
        fifo_empty <= 1'b0;
      end else if (fifo_pop && !fifo_push) begin
        fifo_count <= fifo_count - 5'd1;
        fifo_empty <= fifo_count == 5'd1;
      end
    end
  end

  // DRAIN
  // With DRAIN set the ingest waits at the area boundary, holding the next
  // header at the head. Opening an area only with DRAIN clear means that an
  // open area is never left waiting for credits that DRAIN withholds. While
  // the link is held down for BIST, DRAIN is ignored so that the beats
  // waiting in the FIFO are coded and the core can empty.
  reg  drain_q;
  wire drain_hold = drain_q & link_enable;
  wire drain_stop = drain_q & ~area_open;

  always @(posedge clk) begin
    if (rst)
      drain_q <= 1'b0;
    else
      drain_q <= drain;
  end

  // CREDITS
  reg  [4:0] credit_count;    // credits issued and not yet freed by a FIFO pop
  wire       credit_issue = link_up_next & ~drain_stop & (~credit_count[4] | fifo_pop);

  always @(posedge clk) begin
    if (rst || !link_up_next)
      credit_count <= 5'd0;
    else if (credit_issue && !fifo_pop)
      credit_count <= credit_count + 5'd1;
    else if (!credit_issue && fifo_pop && credit_count != 5'd0)
      credit_count <= credit_count - 5'd1;
  end

  always @(posedge clk) begin
    if (rst) begin
      q_link_up <= 1'b0;
      q_credit  <= 1'b0;
    end else begin
      q_link_up <= link_up_next;
      q_credit  <= credit_issue;
    end
  end

  // HEAD REGISTER
  reg         head_header;
  reg [127:0] head_data;
  wire [128:0] fifo_out = fifo_row[fifo_rd_ptr];

  always @(posedge clk) begin
    if (rst)
      head_valid <= 1'b0;
    else if (fifo_pop)
      head_valid <= 1'b1;
    else if (head_done)
      head_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (fifo_pop) begin
      head_header <= fifo_out[128];
      head_data   <= fifo_out[127:0];
    end
  end

  wire [8:0]  head_beats  = head_data[51:43];
  wire [7:0]  head_words  = head_data[59:52];
  wire        head_last   = head_data[39];

  // AREA ASSEMBLY STATE
  // A third opened here shows as FILLING in third_free_q three cycles later,
  // which is before the rotation can come back to it.
  reg  [2:0] third_free_q;
  always @(posedge clk) begin
    if (rst)
      third_free_q <= 3'd0;
    else
      third_free_q <= third_free;
  end

  reg  [1:0] fill_third;       // third of the open or next area, in pass order
  reg  [3:0] block_index;      // records written in the open area
  reg  [9:0] word_next;        // word_base of the next block
  reg  [9:0] word_room;        // 512 - word_next
  reg        area_closing;     // the open block is the last of its area
  reg        block_open;       // level beats still expected
  reg  [8:0] beats_left;
  reg  [7:0] words_left;       // beats still to be written, the rest are dropped
  reg  [8:0] write_addr;

  wire head_hdr    = head_valid & head_header;
  wire head_level  = head_valid & ~head_header;
  wire [3:0] free_by_third = {1'b0, third_free_q};   // third 3 is never free
  wire third_avail = free_by_third[fill_third];

  wire early_hdr  = head_hdr & block_open;
  wire orphan     = head_level & ~block_open;
  wire level_take = head_level & block_open;
  wire overflow   = head_hdr & ~block_open & area_open & ({2'd0, head_words} > word_room);
  wire hdr_take   = head_hdr & ~block_open & ~overflow & (area_open | (third_avail & ~drain_hold));
  assign head_done = orphan | level_take | hdr_take;

  // An overflow needs an open area, so this equals hdr_take | overflow
  // without the word_room compare.
  wire hdr_load   = head_hdr & ~block_open & (area_open | (third_avail & ~drain_hold));

  wire       last_beat   = level_take & (beats_left == 9'd1);
  wire [3:0] hdr_index   = area_open ? block_index : 4'd0;
  wire [9:0] hdr_base    = area_open ? word_next : 10'd0;
  wire       hdr_forced  = (hdr_index == 4'd15) & ~head_last;
  wire       hdr_last    = head_last | hdr_forced;
  wire       hdr_empty   = head_beats == 9'd0;

  wire close_now = (last_beat & area_closing)
                 | (early_hdr & area_closing)
                 | overflow
                 | (hdr_take & hdr_last & hdr_empty);

  // LINK CUT
  // An area still open when the input has closed and the FIFO has run dry
  // belongs to a superblock that the quantizer cut. Its third is freed.
  wire link_cut = input_closed & fifo_empty & ~head_valid & area_open;

  wire protocol_bad = early_hdr | orphan | overflow | (hdr_take & hdr_forced);
  wire field_bad_in = fifo_push & pin_header & field_bad;

  always @(posedge clk) begin
    if (rst || link_cut) begin
      area_open    <= 1'b0;
      area_closing <= 1'b0;
      block_open   <= 1'b0;
      beats_left   <= 9'd0;
      words_left   <= 8'd0;
    end else begin
      if (level_take) begin
        beats_left <= beats_left - 9'd1;
        block_open <= beats_left != 9'd1;
        if (words_left != 8'd0)
          words_left <= words_left - 8'd1;
      end

      if (early_hdr) begin
        beats_left <= 9'd0;
        words_left <= 8'd0;
        block_open <= 1'b0;
      end

      if (hdr_take) begin
        area_open    <= 1'b1;
        area_closing <= hdr_last;
        block_open   <= ~hdr_empty;
        beats_left   <= head_beats;
        words_left   <= head_words;
      end

      if (close_now) begin
        area_open    <= 1'b0;
        area_closing <= 1'b0;
      end
    end
  end

  // BLOCK PLACEMENT
  wire block_clk;

  lmc_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (hdr_take),
    .rst         (rst),
    .test_enable (scan_mode),
    .gated_clk   (block_clk)
  );

  always @(posedge block_clk) begin
    if (rst) begin
      block_index <= 4'd0;
      word_next   <= 10'd0;
      word_room   <= 10'd512;
    end else begin
      block_index <= hdr_index + 4'd1;
      word_next   <= hdr_base + {2'd0, head_words};
      word_room   <= (area_open ? word_room : 10'd512) - {2'd0, head_words};
    end
  end

  always @(posedge clk) begin
    if (level_take || hdr_take)
      write_addr <= level_take ? write_addr + 9'd1 : hdr_base[8:0];
  end

  always @(posedge clk) begin
    if (rst)
      fill_third <= 2'd0;
    else if (close_now)
      fill_third <= (fill_third == 2'd2) ? 2'd0 : fill_third + 2'd1;
  end

  // PLANE COMMANDS
  always @(posedge clk) begin
    if (rst) begin
      ing_wr_en    <= 1'b0;
      ing_hdr_we   <= 1'b0;
      ing_hdr_last <= 1'b0;
      ing_open     <= 1'b0;
      ing_close    <= 1'b0;
      ing_abort    <= 1'b0;
    end else begin
      ing_wr_en    <= level_take & (words_left != 8'd0);
      ing_hdr_we   <= hdr_take;
      ing_hdr_last <= overflow;
      ing_open     <= hdr_take & ~area_open;
      ing_close    <= close_now;
      ing_abort    <= link_cut;
    end
  end

  always @(posedge clk) begin
    if (level_take) begin
      ing_wr_third <= fill_third;
      ing_wr_addr  <= write_addr;
      ing_wr_data  <= head_data;
    end
  end

  wire header_clk;

  lmc_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (hdr_load),
    .rst         (rst),
    .test_enable (scan_mode),
    .gated_clk   (header_clk)
  );

  always @(posedge header_clk) begin
    ing_hdr_third <= fill_third;
    ing_hdr_index <= overflow ? block_index - 4'd1 : hdr_index;
    ing_hdr       <= {hdr_base[8:0], head_data[42:40], hdr_last, head_data[38:0]};
  end

  always @(posedge clk) begin
    ing_area_third <= fill_third;
  end

  // STATUS
  always @(posedge clk) begin
    if (rst) begin
      ingest_empty <= 1'b1;
      err_header   <= 1'b0;
      err_link     <= 1'b0;
      err_credit   <= 1'b0;
    end else begin
      ingest_empty <= empty_now;
      err_header   <= field_bad_in | protocol_bad;
      err_link     <= pin_valid & ~pin_link_up;
      err_credit   <= accept & fifo_full;
    end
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
      a_credit_bound: assert (credit_count <= 5'd16) else $error("credit count above the FIFO depth");
      a_fifo_bound:   assert (fifo_count <= 5'd16) else $error("FIFO count above its depth");
    end
  end
`endif

endmodule
