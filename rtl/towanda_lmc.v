// Towanda-LMC top level: AV1 coefficient level-map encoder.
module towanda_lmc #(
  parameter LANES = 6
) (
  input          clk,
  input          rst_n,

  input          q_valid,
  input          q_header,
  input  [127:0] q_data,
  output         q_credit,
  output         q_link_up,

  output         ac_valid,
  input          ac_ready,
  output [255:0] ac_data,
  output         ac_last,
  output         ac_link_up,

  input          s_axi_aclk,
  input          s_axi_aresetn,
  input          s_axi_awvalid,
  output         s_axi_awready,
  input  [11:0]  s_axi_awaddr,
  input          s_axi_wvalid,
  output         s_axi_wready,
  input  [31:0]  s_axi_wdata,
  input  [3:0]   s_axi_wstrb,
  output         s_axi_bvalid,
  input          s_axi_bready,
  output [1:0]   s_axi_bresp,
  input          s_axi_arvalid,
  output         s_axi_arready,
  input  [11:0]  s_axi_araddr,
  output         s_axi_rvalid,
  input          s_axi_rready,
  output [31:0]  s_axi_rdata,
  output [1:0]   s_axi_rresp,

  input          tap_tck,
  input          tap_trst_n,
  input          tap_tms,
  input          tap_tdi,
  output         tap_tdo,

  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  // SCAN
  // The chains are stitched after synthesis, so the RTL leaves the scan
  // inputs open and holds the outputs low.
  assign scan_out = 16'd0;

  // RESETS
  wire scan_mode;      // instruction register flop, carries the scan-mode case analysis
  wire rst;
  wire rst_guard;
  wire axi_rst;
  wire axi_rst_guard;

  lmc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out   (rst),
    .rst_guard (rst_guard)
  );

  lmc_reset_sync u_axi_reset (
    .clk       (s_axi_aclk),
    .rst_in_n  (s_axi_aresetn),
    .scan_mode (scan_mode),
    .rst_out   (axi_rst),
    .rst_guard (axi_rst_guard)
  );

  // PORT GUARDS
  // rst and axi_rst act two to three edges after their ports fall, so each
  // port's handshake outputs are also held low by its reset guard. The
  // register port takes its valids through the guard too, so that the slave
  // takes nothing that the master sees refused. An ERRORS write or LAT_MAX
  // read taken that way would still act in the core.
  wire ingest_credit;
  wire ingest_link_up;
  wire buffer_valid;
  wire coder_link_up;

  assign q_credit   = ingest_credit & ~rst_guard;
  assign q_link_up  = ingest_link_up & ~rst_guard;
  assign ac_valid   = buffer_valid & ~rst_guard;
  assign ac_link_up = coder_link_up & ~rst_guard;

  wire regs_awvalid = s_axi_awvalid & ~axi_rst_guard;
  wire regs_wvalid  = s_axi_wvalid & ~axi_rst_guard;
  wire regs_arvalid = s_axi_arvalid & ~axi_rst_guard;
  wire regs_awready;
  wire regs_wready;
  wire regs_arready;
  wire regs_bvalid;
  wire regs_rvalid;

  assign s_axi_awready = regs_awready & ~axi_rst_guard;
  assign s_axi_wready  = regs_wready & ~axi_rst_guard;
  assign s_axi_arready = regs_arready & ~axi_rst_guard;
  assign s_axi_bvalid  = regs_bvalid & ~axi_rst_guard;
  assign s_axi_rvalid  = regs_rvalid & ~axi_rst_guard;

  // INGEST TO LEVEL PLANE
  wire         link_enable;
  wire         drain;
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

  // LEVEL PLANE TO PASSES
  wire         rev_rd_req;
  wire [1:0]   rev_rd_third;
  wire [8:0]   rev_rd_addr;
  wire [127:0] rev_rd_data;
  wire         fwd_rd_req;
  wire [1:0]   fwd_rd_third;
  wire [8:0]   fwd_rd_addr;
  wire         fwd_rd_gnt;
  wire [127:0] fwd_rd_data;
  wire [1:0]   rev_hdr_third;
  wire [3:0]   rev_hdr_index;
  wire [51:0]  rev_hdr;
  wire [1:0]   fwd_hdr_third;
  wire [3:0]   fwd_hdr_index;
  wire [51:0]  fwd_hdr;
  wire         rev_done;
  wire [1:0]   rev_done_third;
  wire         fwd_done;
  wire [1:0]   fwd_done_third;
  wire [2:0]   third_ready;
  wire         plane_empty;

  // REVERSE PASS TO PACKER AND OUTPUT BUFFER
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

  // FORWARD PASS TO LINE BUFFER AND PACKER
  wire         lb_ce;
  wire         lb_we;
  wire [7:0]   lb_addr;
  wire [63:0]  lb_wdata;
  wire [63:0]  lb_rdata;
  wire         fwd_blk_valid;
  wire         fwd_blk_ready;
  wire [1:0]   fwd_blk_kind;
  wire [15:0]  fwd_blk_entry;
  wire         fwd_blk_last_sb;
  wire         fwd_ent_valid;
  wire [4:0]   fwd_ent_count;
  wire [255:0] fwd_ent_data;
  wire         fwd_ent_last;
  wire [3:0]   fwd_ent_tag;
  wire         fwd_room;
  wire         fwd_word_issue;
  wire         fwd_idle;

  // PACKER TO OUTPUT BUFFER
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
  wire [3:0]   cycle_tag;
  wire         packer_empty;
  wire         sb_cut;

  // MONITORS
  wire         sb_done;
  wire [15:0]  sb_count;
  wire         blk_done;
  wire         lat_valid;
  wire [3:0]   lat_cycles;

  // TEST
  wire [14:0]  bist_bus;
  wire [8:0]   bist_fail;
  wire [8:0]   bist_flags;
  wire         bist_request;
  wire         bist_pending;
  wire         bist_running;
  wire         bist_done;

  wire core_idle = ingest_empty & plane_empty & rev_idle & fwd_idle & packer_empty;

  // UNITS
  lmc_ingest u_ingest (
    .clk            (clk),
    .rst            (rst),
    .scan_mode      (scan_mode),
    .q_valid        (q_valid),
    .q_header       (q_header),
    .q_data         (q_data),
    .q_credit       (ingest_credit),
    .q_link_up      (ingest_link_up),
    .link_enable    (link_enable),
    .drain          (drain),
    .ingest_empty   (ingest_empty),
    .err_header     (err_header),
    .err_link       (err_link),
    .err_credit     (err_credit),
    .ing_wr_en      (ing_wr_en),
    .ing_wr_third   (ing_wr_third),
    .ing_wr_addr    (ing_wr_addr),
    .ing_wr_data    (ing_wr_data),
    .ing_hdr_we     (ing_hdr_we),
    .ing_hdr_last   (ing_hdr_last),
    .ing_hdr_third  (ing_hdr_third),
    .ing_hdr_index  (ing_hdr_index),
    .ing_hdr        (ing_hdr),
    .ing_open       (ing_open),
    .ing_close      (ing_close),
    .ing_abort      (ing_abort),
    .ing_area_third (ing_area_third),
    .third_free     (third_free)
  );

  lmc_level_plane #(
    .INPUT_STAGE (0)
  ) u_level_plane (
    .clk            (clk),
    .rst            (rst),
    .scan_mode      (scan_mode),
    .ing_wr_en      (ing_wr_en),
    .ing_wr_third   (ing_wr_third),
    .ing_wr_addr    (ing_wr_addr),
    .ing_wr_data    (ing_wr_data),
    .ing_hdr_we     (ing_hdr_we),
    .ing_hdr_last   (ing_hdr_last),
    .ing_hdr_third  (ing_hdr_third),
    .ing_hdr_index  (ing_hdr_index),
    .ing_hdr        (ing_hdr),
    .ing_open       (ing_open),
    .ing_close      (ing_close),
    .ing_abort      (ing_abort),
    .ing_area_third (ing_area_third),
    .third_free     (third_free),
    .rev_rd_req     (rev_rd_req),
    .rev_rd_third   (rev_rd_third),
    .rev_rd_addr    (rev_rd_addr),
    .rev_rd_data    (rev_rd_data),
    .fwd_rd_req     (fwd_rd_req),
    .fwd_rd_third   (fwd_rd_third),
    .fwd_rd_addr    (fwd_rd_addr),
    .fwd_rd_gnt     (fwd_rd_gnt),
    .fwd_rd_data    (fwd_rd_data),
    .rev_hdr_third  (rev_hdr_third),
    .rev_hdr_index  (rev_hdr_index),
    .rev_hdr        (rev_hdr),
    .fwd_hdr_third  (fwd_hdr_third),
    .fwd_hdr_index  (fwd_hdr_index),
    .fwd_hdr        (fwd_hdr),
    .rev_done       (rev_done),
    .rev_done_third (rev_done_third),
    .fwd_done       (fwd_done),
    .fwd_done_third (fwd_done_third),
    .third_ready    (third_ready),
    .plane_empty    (plane_empty),
    .bist_bus       (bist_bus),
    .bist_fail      (bist_fail[5:0])
  );

  lmc_rev_pass #(
    .LANES (LANES)
  ) u_rev_pass (
    .clk              (clk),
    .rst              (rst),
    .scan_mode        (scan_mode),
    .rev_hdr_third    (rev_hdr_third),
    .rev_hdr_index    (rev_hdr_index),
    .rev_hdr          (rev_hdr),
    .third_ready      (third_ready),
    .rev_rd_req       (rev_rd_req),
    .rev_rd_third     (rev_rd_third),
    .rev_rd_addr      (rev_rd_addr),
    .rev_rd_data      (rev_rd_data),
    .rev_done         (rev_done),
    .rev_done_third   (rev_done_third),
    .cycle_tag        (cycle_tag),
    .rev_record_ready (rev_record_ready),
    .rev_start_ok     (rev_start_ok),
    .rev_room         (stage_empty),
    .rev_blk_start    (rev_blk_start),
    .rev_grp_valid    (rev_grp_valid),
    .rev_grp_count    (rev_grp_count),
    .rev_grp_data     (rev_grp_data),
    .rev_grp_first    (rev_grp_first),
    .rev_grp_last     (rev_grp_last),
    .rev_grp_word_end (rev_grp_word_end),
    .rev_grp_tag      (rev_grp_tag),
    .rev_idle         (rev_idle)
  );

  lmc_fwd_pass u_fwd_pass (
    .clk             (clk),
    .rst             (rst),
    .scan_mode       (scan_mode),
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
    .scan_mode (scan_mode),
    .lb_ce     (lb_ce),
    .lb_we     (lb_we),
    .lb_addr   (lb_addr),
    .lb_wdata  (lb_wdata),
    .lb_rdata  (lb_rdata),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[6])
  );

  lmc_packer u_packer (
    .clk              (clk),
    .rst              (rst),
    .scan_mode        (scan_mode),
    .fwd_blk_valid    (fwd_blk_valid),
    .fwd_blk_ready    (fwd_blk_ready),
    .fwd_blk_kind     (fwd_blk_kind),
    .fwd_blk_entry    (fwd_blk_entry),
    .fwd_blk_last_sb  (fwd_blk_last_sb),
    .fwd_ent_valid    (fwd_ent_valid),
    .fwd_ent_count    (fwd_ent_count),
    .fwd_ent_data     (fwd_ent_data),
    .fwd_ent_last     (fwd_ent_last),
    .fwd_ent_tag      (fwd_ent_tag),
    .fwd_room         (fwd_room),
    .fwd_word_issue   (fwd_word_issue),
    .rev_grp_valid    (rev_grp_valid),
    .rev_grp_word_end (rev_grp_word_end),
    .rev_grp_tag      (rev_grp_tag),
    .rev_blk_start    (rev_blk_start),
    .rev_record_ready (rev_record_ready),
    .rev_start_ok     (rev_start_ok),
    .wr_valid         (wr_valid),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .rd_req           (rd_req),
    .rd_addr          (rd_addr),
    .rd_gnt           (rd_gnt),
    .rd_data          (rd_data),
    .stage_valid      (stage_valid),
    .stage_count      (stage_count),
    .stage_data       (stage_data),
    .stage_first      (stage_first),
    .stage_last       (stage_last),
    .stage_ready      (stage_ready),
    .beat_push        (beat_push),
    .beat_data        (beat_data),
    .beat_last        (beat_last),
    .beat_count       (beat_count),
    .beat_room        (beat_room),
    .buffer_idle      (buffer_idle),
    .sb_cut           (sb_cut),
    .blk_done         (blk_done),
    .lat_valid        (lat_valid),
    .lat_cycles       (lat_cycles),
    .cycle_tag        (cycle_tag),
    .packer_empty     (packer_empty)
  );

  lmc_out_buffer u_out_buffer (
    .clk            (clk),
    .rst            (rst),
    .scan_mode      (scan_mode),
    .wr_valid       (wr_valid),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .rd_req         (rd_req),
    .rd_addr        (rd_addr),
    .rd_gnt         (rd_gnt),
    .rd_data        (rd_data),
    .stage_in_valid (rev_grp_valid),
    .stage_in_count (rev_grp_count),
    .stage_in_data  (rev_grp_data),
    .stage_in_first (rev_grp_first),
    .stage_in_last  (rev_grp_last),
    .stage_valid    (stage_valid),
    .stage_count    (stage_count),
    .stage_data     (stage_data),
    .stage_first    (stage_first),
    .stage_last     (stage_last),
    .stage_ready    (stage_ready),
    .stage_empty    (stage_empty),
    .beat_push      (beat_push),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .beat_count     (beat_count),
    .beat_room      (beat_room),
    .ac_valid       (buffer_valid),
    .ac_data        (ac_data),
    .ac_last        (ac_last),
    .ac_ready       (ac_ready),
    .sb_done        (sb_done),
    .sb_count       (sb_count),
    .buffer_idle    (buffer_idle),
    .bist_bus       (bist_bus),
    .bist_fail      (bist_fail[8:7])
  );

  // CONTROL AND TEST
  lmc_regs u_regs (
    .s_axi_aclk    (s_axi_aclk),
    .axi_rst       (axi_rst),
    .clk           (clk),
    .rst           (rst),
    .scan_mode     (scan_mode),
    .s_axi_awvalid (regs_awvalid),
    .s_axi_awready (regs_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (regs_wvalid),
    .s_axi_wready  (regs_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (regs_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (regs_arvalid),
    .s_axi_arready (regs_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (regs_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .drain         (drain),
    .err_header    (err_header),
    .err_link      (err_link),
    .err_credit    (err_credit),
    .sb_done       (sb_done),
    .sb_count      (sb_count),
    .lat_valid     (lat_valid),
    .lat_cycles    (lat_cycles),
    .blk_done      (blk_done),
    .link_up       (ingest_link_up),
    .bist_pending  (bist_pending),
    .bist_running  (bist_running),
    .core_idle     (core_idle)
  );

  lmc_tap u_tap (
    .tap_tck      (tap_tck),
    .tap_trst_n   (tap_trst_n),
    .tap_tms      (tap_tms),
    .tap_tdi      (tap_tdi),
    .tap_tdo      (tap_tdo),
    .bist_done    (bist_done),
    .bist_fail    (bist_flags),
    .bist_request (bist_request),
    .scan_mode    (scan_mode)
  );

  lmc_mbist u_mbist (
    .clk           (clk),
    .rst           (rst),
    .scan_mode     (scan_mode),
    .bist_request  (bist_request),
    .ingest_empty  (ingest_empty),
    .plane_empty   (plane_empty),
    .rev_idle      (rev_idle),
    .fwd_idle      (fwd_idle),
    .packer_empty  (packer_empty),
    .bist_fail     (bist_fail),
    .bist_bus      (bist_bus),
    .bist_pending  (bist_pending),
    .bist_running  (bist_running),
    .bist_done     (bist_done),
    .bist_flags    (bist_flags),
    .link_enable   (link_enable),
    .coder_link_up (coder_link_up),
    .sb_cut        (sb_cut)
  );

endmodule
