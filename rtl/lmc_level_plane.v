// Three rotating thirds of level words with their header records.
module lmc_level_plane #(
  parameter INPUT_STAGE = 1     // 1: macro inputs registered, read data two cycles after the request
) (
  input              clk,
  input              rst,
  input              scan_mode,

  input              ing_wr_en,
  input      [1:0]   ing_wr_third,
  input      [8:0]   ing_wr_addr,
  input      [127:0] ing_wr_data,
  input              ing_hdr_we,
  input              ing_hdr_last,
  input      [1:0]   ing_hdr_third,
  input      [3:0]   ing_hdr_index,
  input      [51:0]  ing_hdr,
  input              ing_open,
  input              ing_close,
  input              ing_abort,
  input      [1:0]   ing_area_third,
  output     [2:0]   third_free,

  input              rev_rd_req,
  input      [1:0]   rev_rd_third,
  input      [8:0]   rev_rd_addr,
  output     [127:0] rev_rd_data,
  input              fwd_rd_req,
  input      [1:0]   fwd_rd_third,
  input      [8:0]   fwd_rd_addr,
  output             fwd_rd_gnt,
  output     [127:0] fwd_rd_data,

  input      [1:0]   rev_hdr_third,
  input      [3:0]   rev_hdr_index,
  output reg [51:0]  rev_hdr,
  input      [1:0]   fwd_hdr_third,
  input      [3:0]   fwd_hdr_index,
  output reg [51:0]  fwd_hdr,

  input              rev_done,
  input      [1:0]   rev_done_third,
  input              fwd_done,
  input      [1:0]   fwd_done_third,
  output     [2:0]   third_ready,
  output             plane_empty,

  input      [14:0]  bist_bus,
  output     [5:0]   bist_fail
);

  localparam [1:0] FREE    = 2'd0;
  localparam [1:0] FILLING = 2'd1;
  localparam [1:0] READY   = 2'd2;
  localparam [1:0] CODING  = 2'd3;

  // READ ARBITRATION
  // The grant does not look at fwd_rd_req, so the forward pass may use it to
  // decide its request without a loop.
  wire [2:0] rev_macro = {rev_rd_third, rev_rd_addr[0]};
  wire [2:0] fwd_macro = {fwd_rd_third, fwd_rd_addr[0]};
  wire [2:0] wr_macro  = {ing_wr_third, ing_wr_addr[0]};

  assign fwd_rd_gnt = ~(rev_rd_req & (rev_macro == fwd_macro));

  wire fwd_rd_take = fwd_rd_req & fwd_rd_gnt;

  // THIRD STATES
  reg [1:0] third_state [0:2];
  reg [2:0] rev_done_seen;
  reg [2:0] fwd_done_seen;

  genvar t;
  generate
    for (t = 0; t < 3; t = t + 1) begin : g_third
      wire open_here  = ing_open & (ing_area_third == t);
      wire close_here = ing_close & (ing_area_third == t);
      wire read_here  = (rev_rd_req & (rev_rd_third == t)) | (fwd_rd_take & (fwd_rd_third == t));
      wire rev_here   = rev_done & (rev_done_third == t);
      wire fwd_here   = fwd_done & (fwd_done_third == t);
      wire rev_all    = rev_done_seen[t] | rev_here;
      wire fwd_all    = fwd_done_seen[t] | fwd_here;

      always @(posedge clk) begin
        if (rst) begin
          third_state[t]   <= FREE;
          rev_done_seen[t] <= 1'b0;
          fwd_done_seen[t] <= 1'b0;
        end else begin
          case (third_state[t])
            FREE: begin
              if (close_here)
                third_state[t] <= READY;
              else if (open_here)
                third_state[t] <= FILLING;
            end
            FILLING: begin
              if (close_here)
                third_state[t] <= READY;
              else if (ing_abort)
                third_state[t] <= FREE;
            end
            default: begin
              if (rev_all && fwd_all) begin
                third_state[t]   <= FREE;
                rev_done_seen[t] <= 1'b0;
                fwd_done_seen[t] <= 1'b0;
              end else begin
                rev_done_seen[t] <= rev_all;
                fwd_done_seen[t] <= fwd_all;
                if (read_here || rev_here || fwd_here)
                  third_state[t] <= CODING;
              end
            end
          endcase
        end
      end

      assign third_free[t]  = third_state[t] == FREE;
      assign third_ready[t] = third_state[t][1];
    end
  endgenerate

  assign plane_empty = &third_free;

  // HEADER STORE
  // Each third keeps its headers in its own 16-entry array. With one array of
  // 48 entries, the reads took an address beyond entry 47 as an unknown.
  reg [51:0] hdr_store0 [0:15];
  reg [51:0] hdr_store1 [0:15];
  reg [51:0] hdr_store2 [0:15];

  // Each entry loads on its own gated clock. The last-block mark (bit 39) is
  // also set without a header write, so it stays on the free clock.
  wire [2:0] hdr_third_hit = {ing_hdr_third == 2'd2, ing_hdr_third == 2'd1, ing_hdr_third == 2'd0};

  genvar entry;
  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_hdr
      wire [2:0] hit  = {3{ing_hdr_index == entry}} & hdr_third_hit;
      wire [2:0] load = {3{ing_hdr_we}} & hit;
      wire [2:0] mark = {3{ing_hdr_we | ing_hdr_last}} & hit;
      wire       mark_value = !ing_hdr_we || ing_hdr[39];
      wire [2:0] store_clk;

      lmc_clock_gate u_store0_gate (
        .clk         (clk),
        .enable      (load[0]),
        .rst         (rst),
        .test_enable (scan_mode),
        .gated_clk   (store_clk[0])
      );

      lmc_clock_gate u_store1_gate (
        .clk         (clk),
        .enable      (load[1]),
        .rst         (rst),
        .test_enable (scan_mode),
        .gated_clk   (store_clk[1])
      );

      lmc_clock_gate u_store2_gate (
        .clk         (clk),
        .enable      (load[2]),
        .rst         (rst),
        .test_enable (scan_mode),
        .gated_clk   (store_clk[2])
      );

      always @(posedge store_clk[0])
        {hdr_store0[entry][51:40], hdr_store0[entry][38:0]} <= {ing_hdr[51:40], ing_hdr[38:0]};

      always @(posedge store_clk[1])
        {hdr_store1[entry][51:40], hdr_store1[entry][38:0]} <= {ing_hdr[51:40], ing_hdr[38:0]};

      always @(posedge store_clk[2])
        {hdr_store2[entry][51:40], hdr_store2[entry][38:0]} <= {ing_hdr[51:40], ing_hdr[38:0]};

      always @(posedge clk) begin
        if (mark[0])
          hdr_store0[entry][39] <= mark_value;
        if (mark[1])
          hdr_store1[entry][39] <= mark_value;
        if (mark[2])
          hdr_store2[entry][39] <= mark_value;
      end
    end
  endgenerate

  always @(*) begin
    case (rev_hdr_third)
      2'd0:    rev_hdr = hdr_store0[rev_hdr_index];
      2'd1:    rev_hdr = hdr_store1[rev_hdr_index];
      2'd2:    rev_hdr = hdr_store2[rev_hdr_index];
      default: rev_hdr = 52'd0;
    endcase
    case (fwd_hdr_third)
      2'd0:    fwd_hdr = hdr_store0[fwd_hdr_index];
      2'd1:    fwd_hdr = hdr_store1[fwd_hdr_index];
      2'd2:    fwd_hdr = hdr_store2[fwd_hdr_index];
      default: fwd_hdr = 52'd0;
    endcase
  end

  // MACRO INPUTS
  // With INPUT_STAGE set, every macro input is registered in the channel
  // beside its pair, which moves the read data one cycle later. Without it the
  // macros are driven straight from the request ports.
  wire [5:0]   macro_ce;
  wire [5:0]   macro_we;
  wire [7:0]   macro_addr  [0:5];
  wire [127:0] third_wdata [0:2];
  wire [127:0] macro_rdata [0:5];

  genvar m;
  generate
    for (m = 0; m < 6; m = m + 1) begin : g_macro
      wire       rev_hit   = rev_rd_req & (rev_macro == m);
      wire       fwd_hit   = fwd_rd_take & (fwd_macro == m);
      wire       wr_hit    = ing_wr_en & (wr_macro == m);
      wire       ce_next   = rev_hit | fwd_hit | wr_hit;
      wire [7:0] addr_next = wr_hit  ? ing_wr_addr[8:1]
                           : rev_hit ? rev_rd_addr[8:1]
                           :           fwd_rd_addr[8:1];

      if (INPUT_STAGE != 0) begin : g_staged
        reg       ce_q;
        reg       we_q;
        reg [7:0] addr_q;

        always @(posedge clk) begin
          if (rst) begin
            ce_q <= 1'b0;
            we_q <= 1'b0;
          end else begin
            ce_q <= ce_next;
            we_q <= wr_hit;
          end
        end

        always @(posedge clk) begin
          if (ce_next)
            addr_q <= addr_next;
        end

        assign macro_ce[m]   = ce_q;
        assign macro_we[m]   = we_q;
        assign macro_addr[m] = addr_q;
      end else begin : g_direct
        assign macro_ce[m]   = ce_next;
        assign macro_we[m]   = wr_hit;
        assign macro_addr[m] = addr_next;
      end
    end

    for (t = 0; t < 3; t = t + 1) begin : g_wdata
      if (INPUT_STAGE != 0) begin : g_staged
        reg [127:0] wdata_q;

        always @(posedge clk) begin
          if (ing_wr_en && ing_wr_third == t)
            wdata_q <= ing_wr_data;
        end

        assign third_wdata[t] = wdata_q;
      end else begin : g_direct
        assign third_wdata[t] = ing_wr_data;
      end
    end
  endgenerate

  // MACROS
  lmc_sram_256x128 u_third0_even (
    .clk      (clk),
    .rst      (rst),
    .scan_mode (scan_mode),
    .ce       (macro_ce[0]),
    .we       (macro_we[0]),
    .addr     (macro_addr[0]),
    .wdata    (third_wdata[0]),
    .rdata    (macro_rdata[0]),
    .bist_bus (bist_bus),
    .bist_fail(bist_fail[0])
  );

  lmc_sram_256x128 u_third0_odd (
    .clk      (clk),
    .rst      (rst),
    .scan_mode (scan_mode),
    .ce       (macro_ce[1]),
    .we       (macro_we[1]),
    .addr     (macro_addr[1]),
    .wdata    (third_wdata[0]),
    .rdata    (macro_rdata[1]),
    .bist_bus (bist_bus),
    .bist_fail(bist_fail[1])
  );

  lmc_sram_256x128 u_third1_even (
    .clk      (clk),
    .rst      (rst),
    .scan_mode (scan_mode),
    .ce       (macro_ce[2]),
    .we       (macro_we[2]),
    .addr     (macro_addr[2]),
    .wdata    (third_wdata[1]),
    .rdata    (macro_rdata[2]),
    .bist_bus (bist_bus),
    .bist_fail(bist_fail[2])
  );

  lmc_sram_256x128 u_third1_odd (
    .clk      (clk),
    .rst      (rst),
    .scan_mode (scan_mode),
    .ce       (macro_ce[3]),
    .we       (macro_we[3]),
    .addr     (macro_addr[3]),
    .wdata    (third_wdata[1]),
    .rdata    (macro_rdata[3]),
    .bist_bus (bist_bus),
    .bist_fail(bist_fail[3])
  );

  lmc_sram_256x128 u_third2_even (
    .clk      (clk),
    .rst      (rst),
    .scan_mode (scan_mode),
    .ce       (macro_ce[4]),
    .we       (macro_we[4]),
    .addr     (macro_addr[4]),
    .wdata    (third_wdata[2]),
    .rdata    (macro_rdata[4]),
    .bist_bus (bist_bus),
    .bist_fail(bist_fail[4])
  );

  lmc_sram_256x128 u_third2_odd (
    .clk      (clk),
    .rst      (rst),
    .scan_mode (scan_mode),
    .ce       (macro_ce[5]),
    .we       (macro_we[5]),
    .addr     (macro_addr[5]),
    .wdata    (third_wdata[2]),
    .rdata    (macro_rdata[5]),
    .bist_bus (bist_bus),
    .bist_fail(bist_fail[5])
  );

  // READ DATA SELECT
  // One-hot macro selects follow each request to the cycle of its data.
  reg  [5:0] rev_select_issue;
  reg  [5:0] fwd_select_issue;
  wire [5:0] rev_select;
  wire [5:0] fwd_select;

  always @(posedge clk) begin
    if (rst) begin
      rev_select_issue <= 6'd0;
      fwd_select_issue <= 6'd0;
    end else begin
      if (rev_rd_req)
        rev_select_issue <= 6'd1 << rev_macro;
      if (fwd_rd_take)
        fwd_select_issue <= 6'd1 << fwd_macro;
    end
  end

  generate
    if (INPUT_STAGE != 0) begin : g_select_staged
      reg [5:0] rev_select_q;
      reg [5:0] fwd_select_q;

      always @(posedge clk) begin
        if (rst) begin
          rev_select_q <= 6'd0;
          fwd_select_q <= 6'd0;
        end else begin
          rev_select_q <= rev_select_issue;
          fwd_select_q <= fwd_select_issue;
        end
      end

      assign rev_select = rev_select_q;
      assign fwd_select = fwd_select_q;
    end else begin : g_select_direct
      assign rev_select = rev_select_issue;
      assign fwd_select = fwd_select_issue;
    end
  endgenerate

  reg [127:0] rev_mux;
  reg [127:0] fwd_mux;
  integer k;
  always @(*) begin
    rev_mux = 128'd0;
    fwd_mux = 128'd0;
    for (k = 0; k < 6; k = k + 1) begin
      rev_mux = rev_mux | (macro_rdata[k] & {128{rev_select[k]}});
      fwd_mux = fwd_mux | (macro_rdata[k] & {128{fwd_select[k]}});
    end
  end

  assign rev_rd_data = rev_mux;
  assign fwd_rd_data = fwd_mux;

  // ASSERTIONS
  wire [7:0] state_by_third = {FREE, third_state[2], third_state[1], third_state[0]};   // third 3 reads as FREE
  wire rev_target_ok = (rev_rd_third != 2'd3) && state_by_third[2*rev_rd_third + 1];
  wire fwd_target_ok = (fwd_rd_third != 2'd3) && state_by_third[2*fwd_rd_third + 1];
  wire wr_target_ok  = (ing_wr_third != 2'd3) && (state_by_third[2*ing_wr_third +: 2] == FILLING);

`ifndef SYNTHESIS
  // A run can start from random register contents, so the checks wait until
  // reset has been asserted and released.
  reg reset_seen = 1'b0;

  // pass done marks, forward in the even bit
  wire [7:0] done_by_third = {2'b00, rev_done_seen[2], fwd_done_seen[2], rev_done_seen[1], fwd_done_seen[1],
                              rev_done_seen[0], fwd_done_seen[0]};

  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  always @(posedge clk) begin
    if (reset_seen && !rst) begin
      a_rev_read_ready: assert (!rev_rd_req || rev_target_ok)
        else $error("reverse read of third %0d, which is not ready", rev_rd_third);
      a_fwd_read_ready: assert (!fwd_rd_take || fwd_target_ok)
        else $error("forward read of third %0d, which is not ready", fwd_rd_third);
      a_rev_read_open: assert (!rev_rd_req || !done_by_third[2*rev_rd_third + 1])
        else $error("reverse read of third %0d after its reverse done", rev_rd_third);
      a_fwd_read_open: assert (!fwd_rd_take || !done_by_third[2*fwd_rd_third])
        else $error("forward read of third %0d after its forward done", fwd_rd_third);
      a_write_filling: assert (!ing_wr_en || wr_target_ok)
        else $error("write to third %0d, which is not filling", ing_wr_third);
      a_rev_done_ready: assert (!rev_done || ((rev_done_third != 2'd3) && state_by_third[2*rev_done_third + 1]))
        else $error("reverse done for third %0d, which is not ready", rev_done_third);
      a_fwd_done_ready: assert (!fwd_done || ((fwd_done_third != 2'd3) && state_by_third[2*fwd_done_third + 1]))
        else $error("forward done for third %0d, which is not ready", fwd_done_third);
      a_open_free: assert (!ing_open || ((ing_area_third != 2'd3) && state_by_third[2*ing_area_third +: 2] == FREE))
        else $error("open of third %0d, which is not free", ing_area_third);
    end
  end
`endif

endmodule
