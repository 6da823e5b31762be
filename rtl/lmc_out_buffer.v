// Output buffer: forward-row macros, reverse staging FIFO and the coder-link stage.
module lmc_out_buffer #(
  parameter STAGE_DEPTH = 8
) (
  input              clk,
  input              rst,
  input              scan_mode,

  input              wr_valid,
  input      [7:0]   wr_addr,
  input      [255:0] wr_data,
  input              rd_req,
  input      [7:0]   rd_addr,
  output             rd_gnt,
  output     [255:0] rd_data,

  input              stage_in_valid,
  input      [4:0]   stage_in_count,
  input      [255:0] stage_in_data,
  input              stage_in_first,
  input              stage_in_last,
  output             stage_valid,
  output     [4:0]   stage_count,
  output     [255:0] stage_data,
  output             stage_first,
  output             stage_last,
  input              stage_ready,
  output             stage_empty,

  input              beat_push,
  input      [255:0] beat_data,
  input              beat_last,
  input      [15:0]  beat_count,
  output             beat_room,

  output reg         ac_valid,
  output reg [255:0] ac_data,
  output reg         ac_last,
  input              ac_ready,
  output reg         sb_done,
  output reg [15:0]  sb_count,
  output             buffer_idle,

  input      [14:0]  bist_bus,
  output     [1:0]   bist_fail
);

  // MACROS
  // Writes take the port, so a read is granted only in a cycle without a write.
  assign rd_gnt = rd_req && !wr_valid;

  wire       macro_ce   = wr_valid || rd_req;
  wire [7:0] macro_addr = wr_valid ? wr_addr : rd_addr;

  lmc_sram_256x128 u_bank0 (
    .clk       (clk),
    .rst       (rst),
    .scan_mode (scan_mode),
    .ce        (macro_ce),
    .we        (wr_valid),
    .addr      (macro_addr),
    .wdata     (wr_data[127:0]),
    .rdata     (rd_data[127:0]),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[0])
  );

  lmc_sram_256x128 u_bank1 (
    .clk       (clk),
    .rst       (rst),
    .scan_mode (scan_mode),
    .ce        (macro_ce),
    .we        (wr_valid),
    .addr      (macro_addr),
    .wdata     (wr_data[255:128]),
    .rdata     (rd_data[255:128]),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[1])
  );

  // REVERSE STAGING FIFO
  // A group passes straight through while the FIFO is empty and the packer
  // takes it. Otherwise it waits here and the reverse pass stops reading.
  // Eight entries hold all groups still in flight when the first one waits:
  // seven at eight lanes, and eight at six lanes, where a word gives two.
  localparam SW = 5 + 256 + 2;
  localparam PW = $clog2(STAGE_DEPTH);

  reg [SW-1:0] stage_entry [0:STAGE_DEPTH-1];
  reg [PW-1:0] stage_head;
  reg [PW-1:0] stage_tail;
  reg [PW:0]   stage_used;

  wire [SW-1:0] stage_input = {stage_in_last, stage_in_first, stage_in_count, stage_in_data};
  wire          stage_none  = (stage_used == {(PW+1){1'b0}});
  wire [SW-1:0] stage_out   = stage_none ? stage_input : stage_entry[stage_head];
  wire          stage_push  = stage_in_valid && !(stage_none && stage_ready);
  wire          stage_pop   = stage_ready && !stage_none;

  assign stage_valid = stage_in_valid || !stage_none;
  assign stage_empty = stage_none;
  assign stage_data  = stage_out[255:0];
  assign stage_count = stage_out[260:256];
  assign stage_first = stage_out[261];
  assign stage_last  = stage_out[262];

  always @(posedge clk) begin
    if (rst) begin
      stage_head  <= {PW{1'b0}};
      stage_tail  <= {PW{1'b0}};
      stage_used  <= {(PW+1){1'b0}};
    end else begin
      if (stage_push)
        stage_tail <= stage_tail + 1'b1;
      if (stage_pop)
        stage_head <= stage_head + 1'b1;
      stage_used  <= stage_used + {{PW{1'b0}}, stage_push} - {{PW{1'b0}}, stage_pop};
    end
  end

  genvar slot;
  generate
    for (slot = 0; slot < STAGE_DEPTH; slot = slot + 1) begin : g_stage
      wire entry_clk;

      lmc_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (stage_push && stage_tail == slot),
        .rst         (rst),
        .test_enable (scan_mode),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        stage_entry[slot] <= stage_input;
    end
  endgenerate

  // CODER LINK STAGE
  // The hold rule of the link needs this cycle's ac_ready at the enables of
  // the port registers, so ac_ready goes to this stage only. Beats come from
  // a packer register one cycle after it saw beat_room, so two skid entries
  // keep the link busy every cycle.
  reg         skid_valid [0:1];
  reg [272:0] skid_beat [0:1];
  reg [15:0]  port_count;

  wire         take      = ac_valid && ac_ready;
  wire         port_free = !ac_valid || take;
  wire [272:0] beat_in   = {beat_count, beat_last, beat_data};
  wire [1:0]   skid_used = {1'b0, skid_valid[0]} + {1'b0, skid_valid[1]};

  assign beat_room   = (skid_used + {1'b0, beat_push}) <= 2'd1;
  assign buffer_idle = !ac_valid && !skid_valid[0] && stage_none;

  always @(posedge clk) begin
    if (rst) begin
      ac_valid      <= 1'b0;
      skid_valid[0] <= 1'b0;
      skid_valid[1] <= 1'b0;
      sb_done       <= 1'b0;
    end else begin
      if (port_free) begin
        ac_valid      <= skid_valid[0] || beat_push;
        skid_valid[0] <= skid_valid[1] || (skid_valid[0] && beat_push);
        skid_valid[1] <= skid_valid[1] && beat_push;
      end else if (beat_push) begin
        skid_valid[0] <= 1'b1;
        skid_valid[1] <= skid_valid[0];
      end
      sb_done <= take && ac_last;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      ac_data  <= 256'd0;
      ac_last  <= 1'b0;
      sb_count <= 16'd0;
    end else begin
      if (port_free && (skid_valid[0] || beat_push))
        {port_count, ac_last, ac_data} <= skid_valid[0] ? skid_beat[0] : beat_in;
      if (take && ac_last)
        sb_count <= port_count;
    end
  end

  always @(posedge clk) begin
    if (port_free) begin
      skid_beat[0] <= skid_valid[1] ? skid_beat[1] : beat_in;
      skid_beat[1] <= beat_in;
    end else if (beat_push) begin
      if (!skid_valid[0])
        skid_beat[0] <= beat_in;
      else
        skid_beat[1] <= beat_in;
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
      assert (!(stage_push && stage_used == STAGE_DEPTH[PW:0]));
      assert (!(beat_push && skid_valid[1] && !port_free));
    end
  end
`endif

endmodule
