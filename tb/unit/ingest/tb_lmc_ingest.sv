// Unit testbench of the ingest and the level plane.
module tb_lmc_ingest #(
  parameter INPUT_STAGE = 1
);

  // CLOCK AND RESET
  reg clk = 1'b0;
  always #1 clk = ~clk;

  reg rst         = 1'b1;
  reg link_enable = 1'b0;
  reg drain       = 1'b0;

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors > 20)
      $fatal(1, "too many errors");
  endtask

  // DESIGN UNDER TEST
  wire         q_valid;
  wire         q_header;
  wire [127:0] q_data;
  wire         q_credit;
  wire         q_link_up;
  wire         ingest_empty;
  wire         err_header;
  wire         err_link;
  wire         err_credit;

  wire         ing_wr_en;
  wire [1:0]   ing_wr_third;
  wire [8:0]   ing_wr_addr;
  wire [127:0] ing_wr_data;
  wire         ing_hdr_we;
  wire         ing_hdr_last;
  wire [1:0]   ing_hdr_third;
  wire [3:0]   ing_hdr_index;
  wire [51:0]  ing_hdr;
  wire         ing_open;
  wire         ing_close;
  wire         ing_abort;
  wire [1:0]   ing_area_third;
  wire [2:0]   third_free;

  reg          rev_rd_req = 1'b0;
  reg  [1:0]   rev_rd_third = 2'd0;
  reg  [8:0]   rev_rd_addr = 9'd0;
  wire [127:0] rev_rd_data;
  reg          fwd_want = 1'b0;
  reg  [1:0]   fwd_rd_third = 2'd0;
  reg  [8:0]   fwd_rd_addr = 9'd0;
  wire         fwd_rd_gnt;
  wire         fwd_rd_req = fwd_want & fwd_rd_gnt;
  wire [127:0] fwd_rd_data;
  reg  [1:0]   rev_hdr_third = 2'd0;
  reg  [3:0]   rev_hdr_index = 4'd0;
  wire [51:0]  rev_hdr;
  reg  [1:0]   fwd_hdr_third = 2'd0;
  reg  [3:0]   fwd_hdr_index = 4'd0;
  wire [51:0]  fwd_hdr;
  reg          rev_done = 1'b0;
  reg  [1:0]   rev_done_third = 2'd0;
  reg          fwd_done = 1'b0;
  reg  [1:0]   fwd_done_third = 2'd0;
  wire [2:0]   third_ready;
  wire         plane_empty;
  wire [5:0]   bist_fail;

  lmc_ingest dut_ingest (
    .clk           (clk),
    .rst           (rst),
    .scan_mode     (1'b0),
    .q_valid       (q_valid),
    .q_header      (q_header),
    .q_data        (q_data),
    .q_credit      (q_credit),
    .q_link_up     (q_link_up),
    .link_enable   (link_enable),
    .drain         (drain),
    .ingest_empty  (ingest_empty),
    .err_header    (err_header),
    .err_link      (err_link),
    .err_credit    (err_credit),
    .ing_wr_en     (ing_wr_en),
    .ing_wr_third  (ing_wr_third),
    .ing_wr_addr   (ing_wr_addr),
    .ing_wr_data   (ing_wr_data),
    .ing_hdr_we    (ing_hdr_we),
    .ing_hdr_last  (ing_hdr_last),
    .ing_hdr_third (ing_hdr_third),
    .ing_hdr_index (ing_hdr_index),
    .ing_hdr       (ing_hdr),
    .ing_open      (ing_open),
    .ing_close     (ing_close),
    .ing_abort     (ing_abort),
    .ing_area_third(ing_area_third),
    .third_free    (third_free)
  );

  lmc_level_plane #(
    .INPUT_STAGE(INPUT_STAGE)
  ) dut_plane (
    .clk           (clk),
    .rst           (rst),
    .ing_wr_en     (ing_wr_en),
    .ing_wr_third  (ing_wr_third),
    .ing_wr_addr   (ing_wr_addr),
    .ing_wr_data   (ing_wr_data),
    .ing_hdr_we    (ing_hdr_we),
    .ing_hdr_last  (ing_hdr_last),
    .ing_hdr_third (ing_hdr_third),
    .ing_hdr_index (ing_hdr_index),
    .ing_hdr       (ing_hdr),
    .ing_open      (ing_open),
    .ing_close     (ing_close),
    .ing_abort     (ing_abort),
    .ing_area_third(ing_area_third),
    .third_free    (third_free),
    .rev_rd_req    (rev_rd_req),
    .rev_rd_third  (rev_rd_third),
    .rev_rd_addr   (rev_rd_addr),
    .rev_rd_data   (rev_rd_data),
    .fwd_rd_req    (fwd_rd_req),
    .fwd_rd_third  (fwd_rd_third),
    .fwd_rd_addr   (fwd_rd_addr),
    .fwd_rd_gnt    (fwd_rd_gnt),
    .fwd_rd_data   (fwd_rd_data),
    .rev_hdr_third (rev_hdr_third),
    .rev_hdr_index (rev_hdr_index),
    .rev_hdr       (rev_hdr),
    .fwd_hdr_third (fwd_hdr_third),
    .fwd_hdr_index (fwd_hdr_index),
    .fwd_hdr       (fwd_hdr),
    .rev_done      (rev_done),
    .rev_done_third(rev_done_third),
    .fwd_done      (fwd_done),
    .fwd_done_third(fwd_done_third),
    .third_ready   (third_ready),
    .plane_empty   (plane_empty),
    .bist_bus      (15'd0),
    .bist_fail     (bist_fail)
  );

  // TRANSFORM SIZES
  function automatic int width_log2(input int tx);
    case (tx)
      0, 5, 13:      width_log2 = 2;
      1, 6, 7, 15:   width_log2 = 3;
      2, 8, 9, 14, 17: width_log2 = 4;
      3, 10, 11, 16: width_log2 = 5;
      default:       width_log2 = 6;
    endcase
  endfunction

  function automatic int height_log2(input int tx);
    case (tx)
      0, 6, 14:      height_log2 = 2;
      1, 5, 8, 16:   height_log2 = 3;
      2, 7, 10, 13, 18: height_log2 = 4;
      3, 9, 12, 15:  height_log2 = 5;
      default:       height_log2 = 6;
    endcase
  endfunction

  function automatic int coded_size(input int tx);
    int w;
    int h;
    w = width_log2(tx) > 5 ? 5 : width_log2(tx);
    h = height_log2(tx) > 5 ? 5 : height_log2(tx);
    coded_size = 1 << (w + h);
  endfunction

  function automatic bit tx_large(input int tx);
    tx_large = (width_log2(tx) > 4) || (height_log2(tx) > 4);
  endfunction

  // EXPECTED AREAS
  localparam int MAX_AREAS = 1024;

  logic [51:0] exp_rec [MAX_AREAS][16];
  int          exp_blocks [MAX_AREAS];
  bit          checked [MAX_AREAS];
  bit          may_miss [MAX_AREAS];
  int          area_count = 0;
  int          block_in_area = 0;
  int          base_in_area = 0;
  int          exp_err_header = 0;
  int          last_checked = -1;
  int          checked_count = 0;

  // stream of beats, with the expected area of each
  bit           beat_header [$];
  logic [127:0] beat_data [$];
  int           beat_area [$];

  task automatic push_beat(input bit header, input logic [127:0] data, input int area);
    beat_header.push_back(header);
    beat_data.push_back(data);
    beat_area.push_back(area);
  endtask

  function automatic logic [127:0] word_value(input int area, input int block, input int k);
    logic [31:0] mix;
    mix = (area * 32'h9E3779B1) ^ (block * 32'h85EBCA77) ^ (k * 32'hC2B2AE3D);
    word_value = {mix, ~mix, mix ^ 32'h5A5A5A5A, area[9:0], block[3:0], k[7:0], 10'h155};
  endfunction

  // Legalisation as the interface note gives it, written apart from the RTL.
  function automatic logic [43:0] legalise(input logic [42:0] raw);
    logic [42:0] fields;
    bit bad;
    int tx;
    int cls;
    int size;
    fields = raw;
    bad = 1'b0;
    if (raw[8:7] == 2'd3) begin
      fields[8:7] = 2'd2;
      bad = 1'b1;
    end
    if (!raw[42]) begin
      tx = raw[4:0];
      if (tx > 18) begin
        tx = 0;
        bad = 1'b1;
      end
      cls = raw[6:5];
      if (cls == 3 || (cls != 0 && tx_large(tx))) begin
        cls = 0;
        bad = 1'b1;
      end
      size = coded_size(tx);
      if (raw[19:9] > size) begin
        fields[19:9] = size[10:0];
        bad = 1'b1;
      end
      fields[4:0] = tx[4:0];
      fields[6:5] = cls[1:0];
    end
    return {bad, fields};
  endfunction

  function automatic int words_of(input logic [42:0] fields);
    words_of = fields[42] ? 0 : (int'(fields[19:9]) + 7) / 8;
  endfunction

  // Adds one block to the current expected area and its beats to the stream.
  task automatic add_block(input int tx, input int cls, input int plane, input int eob,
                           input bit skip, input bit last_sent, input bit last_record);
    logic [127:0] header;
    logic [42:0]  fields;
    bit           bad;
    int           beats;
    header = '0;
    header[4:0]   = tx[4:0];
    header[6:5]   = cls[1:0];
    header[8:7]   = plane[1:0];
    header[19:9]  = eob[10:0];
    header[24:20] = 5'($urandom_range(0, 21));
    header[34:25] = area_count[9:0];
    header[38:35] = block_in_area[3:0];
    header[39]    = last_sent;
    header[40]    = last_sent & $urandom_range(0, 1);
    header[41]    = $urandom_range(0, 1);
    header[42]    = skip;
    {bad, fields} = legalise(header[42:0]);
    if (bad)
      exp_err_header++;
    exp_rec[area_count][block_in_area] = {base_in_area[8:0], fields[42:40], last_record, fields[38:0]};
    push_beat(1'b1, header, area_count);
    beats = skip ? 0 : (eob + 7) / 8;
    for (int k = 0; k < beats; k++)
      push_beat(1'b0, word_value(area_count, block_in_area, k), area_count);
    block_in_area++;
    base_in_area += words_of(fields);
  endtask

  task automatic close_area;
    exp_blocks[area_count] = block_in_area;
    area_count++;
    block_in_area = 0;
    base_in_area = 0;
  endtask

  // A legal area, with out-of-range header fields if asked.
  task automatic gen_area(input bit with_bad, input int max_blocks);
    int blocks;
    int tx;
    int cls;
    int plane;
    int eob;
    int size;
    bit skip;
    bit bad;
    logic [42:0] probe;
    blocks = $urandom_range(1, max_blocks);
    for (int b = 0; b < blocks; b++) begin
      tx    = $urandom_range(0, 18);
      cls   = tx_large(tx) ? 0 : $urandom_range(0, 2);
      plane = $urandom_range(0, 2);
      skip  = $urandom_range(0, 9) == 0;
      size  = coded_size(tx);
      case ($urandom_range(0, 9))
        0:       eob = 0;
        1, 2:    eob = size;
        default: eob = $urandom_range(1, size);
      endcase
      if (with_bad && $urandom_range(0, 3) == 0) begin
        case ($urandom_range(0, 4))
          0: tx = $urandom_range(19, 31);
          1: cls = 3;
          2: begin
            tx  = 3;
            cls = $urandom_range(1, 2);
          end
          3: plane = 3;
          default: eob = size + $urandom_range(1, 2047 - size);
        endcase
        skip = 1'b0;
      end
      probe = '0;
      probe[4:0]  = tx[4:0];
      probe[6:5]  = cls[1:0];
      probe[8:7]  = plane[1:0];
      probe[19:9] = eob[10:0];
      probe[42]   = skip;
      {bad, probe} = legalise(probe);
      if (base_in_area + words_of(probe) > 512)
        eob = 0;
      add_block(tx, cls, plane, eob, skip, b == blocks - 1, b == blocks - 1);
    end
    close_area();
  endtask

  // Twenty blocks sent as one area: the ingest closes it after sixteen.
  task automatic gen_long_area;
    for (int b = 0; b < 20; b++) begin
      if (b == 16)
        close_area();
      add_block(0, 0, 0, $urandom_range(1, 16), 1'b0, b == 19, b == 15 || b == 19);
    end
    close_area();
    exp_err_header++;
  endtask

  // Four 32x32 blocks at full eob: exactly 512 words.
  task automatic gen_full_area;
    for (int b = 0; b < 4; b++)
      add_block(3, 0, 0, 1024, 1'b0, b == 3, b == 3);
    close_area();
  endtask

  // Five 32x32 blocks at full eob sent as one area: 640 words.
  task automatic gen_overflow_area;
    for (int b = 0; b < 5; b++) begin
      if (b == 4)
        close_area();
      add_block(3, 0, 0, 1024, 1'b0, b == 4, b == 3 || b == 4);
    end
    close_area();
    exp_err_header++;
  endtask

  // QUANTIZER MODEL
  // Credits are used in the cycle they arrive, so the first beat can come
  // in the first cycle in which q_link_up is high.
  int           credits = 0;
  int           qidx = 0;
  int           send_rate = 90;
  logic         want = 1'b0;
  logic         link_seen = 1'b0;
  logic         rogue = 1'b0;
  logic         cur_avail = 1'b0;
  logic         cur_header = 1'b0;
  logic [127:0] cur_data = '0;
  int           first_cycle_beats = 0;
  int           max_credits = 0;
  bit           down_marked = 1'b0;

  wire first_up  = q_link_up & ~link_seen;
  wire may_send  = q_link_up & ((credits != 0) | q_credit) & cur_avail & (want | first_up);
  assign q_valid  = may_send | rogue;
  assign q_header = rogue ? 1'b1 : cur_header;
  assign q_data   = rogue ? 128'h0BAD : cur_data;

  always @(posedge clk) begin
    int held;
    int next;
    held = credits;
    next = qidx;
    if (!q_link_up) begin
      held = 0;
      if (!down_marked && next > 0) begin
        for (int id = 0; id <= beat_area[next - 1]; id++)
          if (!checked[id])
            may_miss[id] = 1'b1;
        while (next < beat_area.size() && beat_area[next] == beat_area[next - 1])
          next++;
        down_marked <= 1'b1;
      end
    end else begin
      down_marked <= 1'b0;
      held = credits + int'(q_credit) - int'(may_send);
      if (may_send)
        next = qidx + 1;
      if (may_send && first_up)
        first_cycle_beats++;
      if (held > 16)
        fail($sformatf("quantizer holds %0d credits", held));
      if (held < 0)
        fail("quantizer credit count below zero");
      if (held > max_credits)
        max_credits = held;
    end
    credits   <= held;
    qidx      <= next;
    link_seen <= q_link_up;
    want      <= $urandom_range(0, 99) < send_rate;
    cur_avail <= next < beat_area.size();
    if (next < beat_area.size()) begin
      cur_header <= beat_header[next];
      cur_data   <= beat_data[next];
    end
  end

  // MACRO CONTENTS
  function automatic logic [127:0] peek(input int third, input int odd, input int row);
    case (third * 2 + odd)
      0:       peek = dut_plane.u_third0_even.u_macro.mem[row];
      1:       peek = dut_plane.u_third0_odd.u_macro.mem[row];
      2:       peek = dut_plane.u_third1_even.u_macro.mem[row];
      3:       peek = dut_plane.u_third1_odd.u_macro.mem[row];
      4:       peek = dut_plane.u_third2_even.u_macro.mem[row];
      default: peek = dut_plane.u_third2_odd.u_macro.mem[row];
    endcase
  endfunction

  bit inject_word = 1'b0;
  bit inject_read = 1'b0;

  logic [51:0] rev_records [16];
  logic [51:0] fwd_records [16];

  // Checks an area's records against the expected area and, for the reverse
  // pass, every word in its macro and row.
  task automatic check_area(input int third, input int count, input bit full);
    int id;
    int base;
    int words;
    logic [127:0] expected;
    logic [51:0] records [16];
    for (int b = 0; b < 16; b++)
      records[b] = full ? rev_records[b] : fwd_records[b];
    id = records[0][34:25];
    if (full) begin
      if (checked[id])
        fail($sformatf("area %0d seen twice", id));
      if (id <= last_checked)
        fail($sformatf("area %0d arrived after area %0d", id, last_checked));
    end
    if (count != exp_blocks[id])
      fail($sformatf("area %0d has %0d records, expected %0d", id, count, exp_blocks[id]));
    for (int b = 0; b < count && b < 16; b++)
      if (records[b] !== exp_rec[id][b])
        fail($sformatf("area %0d record %0d is %h, expected %h", id, b, records[b], exp_rec[id][b]));
    if (!full)
      return;
    for (int b = 0; b < count; b++) begin
      base  = records[b][51:43];
      words = words_of(records[b][42:0]);
      for (int k = 0; k < words; k++) begin
        expected = word_value(id, b, k);
        if (peek(third, (base + k) % 2, (base + k) / 2) !== expected)
          fail($sformatf("third %0d word %0d of area %0d block %0d not in macro %0d row %0d",
                         third, base + k, id, b, third * 2 + (base + k) % 2, (base + k) / 2));
      end
    end
    checked[id] = 1'b1;
    last_checked = id;
    checked_count++;
  endtask

  // A pass enters a third only once the other pass has left the area held
  // there one round earlier, since third_ready alone cannot tell the rounds apart.
  int rev_finished = 0;
  int fwd_finished = 0;
  bit pass_hold = 1'b0;

  // REVERSE PASS MODEL
  logic [127:0] rev_expect = '0;
  int           rev_reads = 0;

  initial begin : rev_model
    int third;
    int count;
    int id;
    int base;
    int words;
    third = 0;
    @(negedge rst);
    forever begin
      while (!third_ready[third] || fwd_finished < rev_finished - 2 || pass_hold)
        @(negedge clk);

      count = 0;
      do begin
        rev_hdr_third = third[1:0];
        rev_hdr_index = count[3:0];
        @(negedge clk);
        @(negedge clk);
        rev_records[count] = rev_hdr;
        count++;
      end while (!rev_records[count - 1][39] && count < 16);
      check_area(third, count, 1'b1);
      id = rev_records[0][34:25];

      for (int b = count - 1; b >= 0; b--) begin
        base  = rev_records[b][51:43];
        words = words_of(rev_records[b][42:0]);
        for (int k = words - 1; k >= 0; k--) begin
          while ($urandom_range(0, 9) == 0) begin
            rev_rd_req = 1'b0;
            @(negedge clk);
          end
          rev_rd_req   = 1'b1;
          rev_rd_third = third[1:0];
          rev_rd_addr  = 9'(base + k);
          rev_expect   = word_value(id, b, k) ^ {127'd0, inject_word && rev_reads == 100};
          rev_reads++;
          @(negedge clk);
        end
      end
      rev_rd_req = 1'b0;

      repeat ($urandom_range(3, 30))
        @(negedge clk);
      rev_done       = 1'b1;
      rev_done_third = third[1:0];
      @(negedge clk);
      rev_done = 1'b0;
      rev_finished++;
      third = (third + 1) % 3;
    end
  end

  // FORWARD PASS MODEL
  logic [127:0] fwd_expect = '0;

  initial begin : fwd_model
    int third;
    int count;
    int id;
    int base;
    int words;
    third = 0;
    @(negedge rst);
    forever begin
      while (!third_ready[third] || rev_finished < fwd_finished - 2 || pass_hold)
        @(negedge clk);

      count = 0;
      do begin
        fwd_hdr_third = third[1:0];
        fwd_hdr_index = count[3:0];
        @(negedge clk);
        @(negedge clk);
        fwd_records[count] = fwd_hdr;
        count++;
      end while (!fwd_records[count - 1][39] && count < 16);
      check_area(third, count, 1'b0);
      id = fwd_records[0][34:25];

      for (int b = 0; b < count; b++) begin
        base  = fwd_records[b][51:43];
        words = words_of(fwd_records[b][42:0]);
        for (int k = 0; k < words; k++) begin
          fwd_want     = 1'b1;
          fwd_rd_third = third[1:0];
          fwd_rd_addr  = 9'(base + k);
          fwd_expect   = word_value(id, b, k);
          @(posedge clk);
          while (!fwd_rd_gnt)
            @(posedge clk);
          @(negedge clk);
        end
      end
      fwd_want = 1'b0;

      repeat ($urandom_range(3, 30))
        @(negedge clk);
      fwd_done       = 1'b1;
      fwd_done_third = third[1:0];
      @(negedge clk);
      fwd_done = 1'b0;
      fwd_finished++;
      third = (third + 1) % 3;
    end
  end

  // READ DATA, GRANT AND STATE MONITORS
  logic [127:0] rev_pipe_data [2];
  logic         rev_pipe_valid [2];
  logic [127:0] fwd_pipe_data [2];
  logic         fwd_pipe_valid [2];
  int           clashes = 0;
  int           fwd_reads = 0;
  bit           rev_done_seen [3];
  bit           fwd_done_seen [3];
  bit           free_due [3];
  logic         rev_req_last = 1'b0;
  logic [1:0]   rev_third_last = 2'd0;
  logic         fwd_req_last = 1'b0;
  logic [1:0]   fwd_third_last = 2'd0;
  logic         area_open_last = 1'b0;
  int           area_opens = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (rev_pipe_valid[INPUT_STAGE] && rev_rd_data !== rev_pipe_data[INPUT_STAGE])
        fail($sformatf("reverse read data %h, expected %h", rev_rd_data, rev_pipe_data[INPUT_STAGE]));
      if (fwd_pipe_valid[INPUT_STAGE] && fwd_rd_data !== fwd_pipe_data[INPUT_STAGE])
        fail($sformatf("forward read data %h, expected %h", fwd_rd_data, fwd_pipe_data[INPUT_STAGE]));

      if (fwd_rd_gnt !== !(rev_rd_req && rev_rd_third == fwd_rd_third && rev_rd_addr[0] == fwd_rd_addr[0]))
        fail("forward grant does not follow the macro clash rule");
      if (fwd_want && !fwd_rd_gnt)
        clashes++;
      if (fwd_rd_req)
        fwd_reads++;

      if (rev_req_last && dut_plane.third_state[rev_third_last] != 2'd3)
        fail($sformatf("third %0d not CODING after a reverse read", rev_third_last));
      if (fwd_req_last && dut_plane.third_state[fwd_third_last] != 2'd3)
        fail($sformatf("third %0d not CODING after a forward read", fwd_third_last));

      if (area_open_last && dut_ingest.area_open && link_enable
          && dut_plane.third_state[dut_ingest.fill_third] != 2'd1)
        fail($sformatf("third %0d not FILLING while the ingest fills it", dut_ingest.fill_third));
      if (dut_ingest.area_open && !area_open_last)
        area_opens++;

      for (int t = 0; t < 3; t++) begin
        if (free_due[t] && third_ready[t])
          fail($sformatf("third %0d not freed after both passes were done", t));
        free_due[t] = 1'b0;
        if (rev_done && rev_done_third == t)
          rev_done_seen[t] = 1'b1;
        if (fwd_done && fwd_done_third == t)
          fwd_done_seen[t] = 1'b1;
        if (rev_done_seen[t] && fwd_done_seen[t]) begin
          free_due[t] = 1'b1;
          rev_done_seen[t] = 1'b0;
          fwd_done_seen[t] = 1'b0;
        end else if ((rev_done_seen[t] || fwd_done_seen[t]) && !third_ready[t])
          fail($sformatf("third %0d left READY/CODING with one pass done", t));
      end
    end

    rev_pipe_valid[0] <= rev_rd_req;
    rev_pipe_data[0]  <= rev_expect;
    rev_pipe_valid[1] <= rev_pipe_valid[0];
    rev_pipe_data[1]  <= rev_pipe_data[0];
    fwd_pipe_valid[0] <= fwd_rd_req;
    fwd_pipe_data[0]  <= fwd_expect;
    fwd_pipe_valid[1] <= fwd_pipe_valid[0];
    fwd_pipe_data[1]  <= fwd_pipe_data[0];
    rev_req_last      <= rev_rd_req;
    rev_third_last    <= rev_rd_third;
    fwd_req_last      <= fwd_rd_req;
    fwd_third_last    <= fwd_rd_third;
    area_open_last    <= dut_ingest.area_open;
  end

  // ERROR PULSES AND CREDITS
  int err_header_count = 0;
  int err_link_count   = 0;
  int err_credit_count = 0;
  int credit_count     = 0;
  int rogue_count      = 0;

  always @(posedge clk) begin
    if (!rst) begin
      err_header_count += int'(err_header);
      err_link_count   += int'(err_link);
      err_credit_count += int'(err_credit);
      credit_count     += int'(q_credit);
    end
  end

  // LATENCY PROBE
  longint first_header_pin = -1;
  longint first_record     = -1;
  longint first_level_pin  = -1;
  longint first_write      = -1;

  always @(posedge clk) begin
    if (!rst) begin
      if (first_header_pin < 0 && q_valid && q_header && !rogue)
        first_header_pin = cycle;
      if (first_level_pin < 0 && q_valid && !q_header && !rogue)
        first_level_pin = cycle;
      if (first_record < 0 && ing_hdr_we)
        first_record = cycle + 1;
      if (first_write < 0 && dut_plane.macro_ce != 6'd0 && dut_plane.macro_we != 6'd0)
        first_write = cycle;
    end
  end

  // SCENARIO HELPERS
  task automatic wait_sent(input int limit);
    int waited;
    waited = 0;
    while (qidx < beat_area.size() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (qidx < beat_area.size())
      fail($sformatf("quantizer stalled with %0d beats left", beat_area.size() - qidx));
  endtask

  task automatic wait_checked(input int limit);
    int waited;
    int missing;
    waited = 0;
    do begin
      missing = 0;
      for (int id = 0; id < area_count; id++)
        if (!checked[id] && !may_miss[id])
          missing++;
      @(negedge clk);
      waited++;
    end while (missing != 0 && waited < limit);
    if (missing != 0)
      fail($sformatf("%0d areas never reached the passes", missing));
  endtask

  task automatic wait_until_idle(input int limit);
    int waited;
    waited = 0;
    while (!(plane_empty && ingest_empty) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!(plane_empty && ingest_empty))
      fail("plane or ingest not empty at the end of a phase");
  endtask

  task automatic drop_link(input int low, input int hold, input bit send_rogue);
    link_enable = 1'b0;
    repeat (low)
      @(negedge clk);
    if (send_rogue) begin
      rogue = 1'b1;
      rogue_count++;
      @(negedge clk);
      rogue = 1'b0;
    end
    repeat (hold)
      @(negedge clk);
    link_enable = 1'b1;
    if (send_rogue) begin
      while (!(dut_ingest.link_up_next && !q_link_up))
        @(negedge clk);
      rogue = 1'b1;
      rogue_count++;
      @(negedge clk);
      rogue = 1'b0;
    end
  endtask

  // Waits for a state of the ingest, and gives up quietly after a limit.
  task automatic wait_mid_block(output bit found);
    found = 1'b0;
    for (int i = 0; i < 20000 && !found; i++) begin
      @(negedge clk);
      found = dut_ingest.block_open && dut_ingest.beats_left > 2 && dut_ingest.block_index > 1;
    end
  endtask

  task automatic wait_between_blocks(output bit found);
    found = 1'b0;
    for (int i = 0; i < 20000 && !found; i++) begin
      @(negedge clk);
      found = dut_ingest.area_open && !dut_ingest.block_open && dut_ingest.block_index > 1;
    end
  endtask

  // MAIN SEQUENCE
  initial begin : main
    bit found;
    int credits_before;
    int credits_after;
    int phase_credits;
    int closed_third;
    int opens_during;
    longint drain_set;
    longint drain_closed;

    inject_word = $test$plusargs("inject_word");
    inject_read = $test$plusargs("inject_read");

    for (int i = 0; i < 40; i++)
      gen_area(1'b0, 16);
    for (int i = 0; i < 40; i++)
      gen_area(1'b1, 16);
    gen_long_area();
    gen_overflow_area();
    for (int i = 0; i < 10; i++)
      gen_area(1'b1, 6);
    gen_overflow_area();
    gen_long_area();

    repeat (8)
      @(negedge clk);
    rst = 1'b0;
    repeat (4)
      @(negedge clk);
    link_enable = 1'b1;

    // Phase 1: steady traffic with out-of-range headers and broken area limits
    wait_sent(200000);
    wait_checked(20000);
    wait_until_idle(2000);
    if (err_header_count != exp_err_header)
      fail($sformatf("%0d header errors, expected %0d", err_header_count, exp_err_header));
    $display("phase 1: %0d areas checked, %0d header errors, %0d clashes, first-cycle beats %0d",
             checked_count, err_header_count, clashes, first_cycle_beats);

    if (inject_read) begin
      @(negedge clk);
      rev_rd_req   = 1'b1;
      rev_rd_third = dut_ingest.fill_third;
      @(negedge clk);
      rev_rd_req   = 1'b0;
      repeat (4)
        @(negedge clk);
    end

    // Phase 2: the link falls in a block, between blocks, and with a beat sent while down
    for (int i = 0; i < 60; i++)
      gen_area(1'b0, 16);
    wait_mid_block(found);
    if (!found)
      fail("no mid-block point found for the link drop");
    drop_link(3, 5, 1'b1);
    wait_between_blocks(found);
    if (!found)
      fail("no point between blocks found for the link drop");
    drop_link(3, 0, 1'b0);
    wait_mid_block(found);
    if (found)
      drop_link(3, 40, 1'b1);

    // link_enable low for one cycle, with a beat sent in the last cycle of the link
    found = 1'b0;
    for (int i = 0; i < 20000 && !found; i++) begin
      @(negedge clk);
      found = dut_ingest.block_open && dut_ingest.beats_left > 2 && q_valid;
    end
    if (!found)
      fail("no mid-block point found for the one-cycle link drop");
    drop_link(1, 0, 1'b0);
    wait_sent(200000);
    wait_checked(20000);
    wait_until_idle(2000);
    if (err_link_count != rogue_count)
      fail($sformatf("%0d link errors, expected %0d", err_link_count, rogue_count));
    if (first_cycle_beats < 2)
      fail($sformatf("only %0d beats were sent in the first cycle of the link", first_cycle_beats));
    $display("phase 2: %0d areas checked, %0d dropped, %0d link errors, first-cycle beats %0d",
             checked_count, area_count - checked_count, err_link_count, first_cycle_beats);

    // Phase 3: DRAIN set inside a large area stops credits only at its end
    for (int i = 0; i < 6; i++)
      gen_full_area();
    for (int i = 0; i < 10; i++)
      gen_area(1'b0, 16);
    found = 1'b0;
    for (int i = 0; i < 20000 && !found; i++) begin
      @(negedge clk);
      found = dut_ingest.area_open && dut_ingest.block_index == 1 && dut_ingest.beats_left > 100;
    end
    if (!found)
      fail("no large area found for the DRAIN test");
    // A slow quantizer leaves the FIFO empty at the boundary, so the next
    // header is popped only after it.
    send_rate = 5;
    drain = 1'b1;
    drain_set = cycle;
    closed_third = dut_ingest.fill_third;
    credits_before = credit_count;
    while (!(ing_close && ing_area_third == closed_third))
      @(negedge clk);
    drain_closed = cycle;
    phase_credits = credit_count - credits_before;
    @(negedge clk);
    credits_after = credit_count;
    opens_during = area_opens;
    repeat (300)
      @(negedge clk);
    if (credit_count != credits_after)
      fail($sformatf("%0d credits returned under DRAIN after the area boundary", credit_count - credits_after));
    if (area_opens != opens_during)
      fail("an area was opened under DRAIN");
    if (phase_credits == 0)
      fail("DRAIN stopped the credits before the area boundary");
    drain = 1'b0;
    send_rate = 90;
    credits_after = credit_count;
    repeat (10)
      @(negedge clk);
    if (credit_count == credits_after)
      fail("credits did not resume after DRAIN was cleared");
    $display("phase 3: DRAIN set at cycle %0d, area closed at %0d with %0d credits in between, none for 300 cycles after",
             drain_set, drain_closed, phase_credits);
    wait_sent(200000);
    wait_checked(20000);
    wait_until_idle(2000);

    // Phase 4: no free third fills the FIFO, and a beat beyond the credits is dropped
    for (int i = 0; i < 12; i++)
      gen_area(1'b0, 16);
    pass_hold = 1'b1;
    found = 1'b0;
    for (int i = 0; i < 20000 && !found; i++) begin
      @(negedge clk);
      found = dut_ingest.fifo_count == 5'd16 && !q_credit;
    end
    if (!found)
      fail("the FIFO never filled while the passes were held");
    rogue = 1'b1;
    @(negedge clk);
    rogue = 1'b0;
    repeat (4)
      @(negedge clk);
    if (err_credit_count != 1)
      fail($sformatf("%0d credit errors for one beat beyond the credits", err_credit_count));
    pass_hold = 1'b0;
    wait_sent(200000);
    wait_checked(20000);
    wait_until_idle(2000);
    $display("phase 4: FIFO full with the passes held, %0d credit errors", err_credit_count);

    // Summary
    for (int id = 0; id < area_count; id++)
      if (!checked[id] && !may_miss[id])
        fail($sformatf("area %0d lost", id));
    if (err_header_count != exp_err_header)
      fail($sformatf("%0d header errors over the run, expected %0d", err_header_count, exp_err_header));
    if (err_link_count != rogue_count)
      fail($sformatf("%0d link errors over the run, expected %0d", err_link_count, rogue_count));
    if (clashes == 0)
      fail("no forward/reverse clash was exercised");
    $display("areas %0d, checked %0d, reverse reads %0d, forward reads %0d, clashes %0d, largest credit count %0d",
             area_count, checked_count, rev_reads, fwd_reads, clashes, max_credits);
    $display("latency: header at pin cycle %0d, record readable cycle %0d; level beat at pin cycle %0d, macro write cycle %0d",
             first_header_pin, first_record, first_level_pin, first_write);
    if (errors == 0)
      $display("PASS");
    else
      $fatal(1, "FAIL with %0d errors", errors);
    $finish;
  end

  initial begin : watchdog
    #4000000;
    $fatal(1, "timeout");
  end

endmodule
