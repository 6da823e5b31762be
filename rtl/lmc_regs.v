// AXI4-Lite register slave with a clock-gated configuration bank.
module lmc_regs (
  input             s_axi_aclk,
  input             axi_rst,
  input             clk,
  input             rst,
  input             scan_mode,

  input             s_axi_awvalid,
  output            s_axi_awready,
  input      [11:0] s_axi_awaddr,
  input             s_axi_wvalid,
  output            s_axi_wready,
  input      [31:0] s_axi_wdata,
  input      [3:0]  s_axi_wstrb,
  output reg        s_axi_bvalid,
  input             s_axi_bready,
  output reg [1:0]  s_axi_bresp,
  input             s_axi_arvalid,
  output            s_axi_arready,
  input      [11:0] s_axi_araddr,
  output reg        s_axi_rvalid,
  input             s_axi_rready,
  output reg [31:0] s_axi_rdata,
  output reg [1:0]  s_axi_rresp,

  output            drain,
  input             err_header,
  input             err_link,
  input             err_credit,
  input             sb_done,
  input      [15:0] sb_count,
  input             lat_valid,
  input      [3:0]  lat_cycles,
  input             blk_done,
  input             link_up,
  input             bist_pending,
  input             bist_running,
  input             core_idle
);

  localparam [9:0] ADDR_ID       = 10'h000;
  localparam [9:0] ADDR_CTRL     = 10'h001;
  localparam [9:0] ADDR_SCRATCH  = 10'h002;
  localparam [9:0] ADDR_STATUS   = 10'h003;
  localparam [9:0] ADDR_ERRORS   = 10'h004;
  localparam [9:0] ADDR_SB_COUNT = 10'h005;
  localparam [9:0] ADDR_LAT_MAX  = 10'h006;
  localparam [9:0] ADDR_BLOCKS   = 10'h007;

  localparam [31:0] ID_VALUE = 32'h544C_4D03;
  localparam [1:0]  OKAY     = 2'b00;
  localparam [1:0]  SLVERR   = 2'b10;

  // WRITE CHANNELS
  // Address and data are held until the other one arrives. The write is done
  // in the cycle in which the second of them is accepted.
  reg        aw_full;
  reg [11:0] aw_addr;
  reg        w_full;
  reg [31:0] w_data;
  reg [3:0]  w_strb;

  assign s_axi_awready = ~aw_full & ~s_axi_bvalid & ~axi_rst;
  assign s_axi_wready  = ~w_full & ~s_axi_bvalid & ~axi_rst;

  wire aw_take = s_axi_awvalid & s_axi_awready;
  wire w_take  = s_axi_wvalid & s_axi_wready;

  wire        write_now   = (aw_full | aw_take) & (w_full | w_take);
  wire [11:0] write_addr  = aw_full ? aw_addr : s_axi_awaddr;
  wire [31:0] write_data  = w_full ? w_data : s_axi_wdata;
  wire [3:0]  write_strb  = w_full ? w_strb : s_axi_wstrb;
  wire [9:0]  write_word  = write_addr[11:2];
  wire        write_align = write_addr[1:0] == 2'b00;
  wire        write_known = write_align & (write_word <= ADDR_BLOCKS);

  always @(posedge s_axi_aclk) begin
    if (axi_rst) begin
      aw_full <= 1'b0;
      w_full  <= 1'b0;
    end else if (write_now) begin
      aw_full <= 1'b0;
      w_full  <= 1'b0;
    end else begin
      if (aw_take)
        aw_full <= 1'b1;
      if (w_take)
        w_full <= 1'b1;
    end
  end

  wire aw_clk;
  wire w_clk;

  lmc_clock_gate u_aw_gate (
    .clk         (s_axi_aclk),
    .enable      (aw_take),
    .rst         (axi_rst),
    .test_enable (scan_mode),
    .gated_clk   (aw_clk)
  );

  lmc_clock_gate u_w_gate (
    .clk         (s_axi_aclk),
    .enable      (w_take),
    .rst         (axi_rst),
    .test_enable (scan_mode),
    .gated_clk   (w_clk)
  );

  always @(posedge aw_clk)
    aw_addr <= s_axi_awaddr;

  always @(posedge w_clk) begin
    w_data <= s_axi_wdata;
    w_strb <= s_axi_wstrb;
  end

  // WRITE RESPONSE
  always @(posedge s_axi_aclk) begin
    if (axi_rst) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= OKAY;
    end else if (write_now) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp  <= write_known ? OKAY : SLVERR;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // CONFIGURATION BANK
  wire write_ctrl    = write_now & write_align & (write_word == ADDR_CTRL);
  wire write_scratch = write_now & write_align & (write_word == ADDR_SCRATCH);
  wire bank_clk;
  reg        ctrl_drain;
  reg [31:0] scratch;

  lmc_clock_gate u_bank_gate (
    .clk         (s_axi_aclk),
    .enable      (write_ctrl | write_scratch),
    .rst         (axi_rst),
    .test_enable (scan_mode),
    .gated_clk   (bank_clk)
  );

  always @(posedge bank_clk) begin
    if (axi_rst) begin
      ctrl_drain <= 1'b0;
      scratch    <= 32'd0;
    end else begin
      if (write_ctrl && write_strb[0])
        ctrl_drain <= write_data[0];
      if (write_scratch && write_strb[0])
        scratch[7:0] <= write_data[7:0];
      if (write_scratch && write_strb[1])
        scratch[15:8] <= write_data[15:8];
      if (write_scratch && write_strb[2])
        scratch[23:16] <= write_data[23:16];
      if (write_scratch && write_strb[3])
        scratch[31:24] <= write_data[31:24];
    end
  end

  // CORE EVENTS
  wire write_errors = write_now & write_align & (write_word == ADDR_ERRORS);
  reg       errors_clear_toggle;
  reg [2:0] errors_clear_mask;
  reg       lat_clear_toggle;

  wire       read_take  = s_axi_arvalid & s_axi_arready;
  wire [9:0] read_word  = s_axi_araddr[11:2];
  wire       read_align = s_axi_araddr[1:0] == 2'b00;
  wire       read_lat   = read_take & read_align & (read_word == ADDR_LAT_MAX);

  always @(posedge s_axi_aclk) begin
    if (axi_rst) begin
      errors_clear_toggle <= 1'b0;
      errors_clear_mask   <= 3'd0;
      lat_clear_toggle    <= 1'b0;
    end else begin
      if (write_errors) begin
        errors_clear_toggle <= ~errors_clear_toggle;
        errors_clear_mask   <= write_strb[0] ? write_data[2:0] : 3'd0;
      end
      if (read_lat)
        lat_clear_toggle <= ~lat_clear_toggle;
    end
  end

  wire [2:0]  errors;
  wire [31:0] sb_status;
  wire [3:0]  lat_max;
  wire [31:0] blocks;
  wire [3:0]  status;

  lmc_regs_core u_core (
    .clk                 (clk),
    .rst                 (rst),
    .axi_rst             (axi_rst),
    .scan_mode           (scan_mode),
    .ctrl_drain          (ctrl_drain),
    .drain               (drain),
    .errors_clear_toggle (errors_clear_toggle),
    .errors_clear_mask   (errors_clear_mask),
    .lat_clear_toggle    (lat_clear_toggle),
    .err_header          (err_header),
    .err_link            (err_link),
    .err_credit          (err_credit),
    .sb_done             (sb_done),
    .sb_count            (sb_count),
    .lat_valid           (lat_valid),
    .lat_cycles          (lat_cycles),
    .blk_done            (blk_done),
    .link_up             (link_up),
    .bist_pending        (bist_pending),
    .bist_running        (bist_running),
    .core_idle           (core_idle),
    .errors              (errors),
    .sb_status           (sb_status),
    .lat_max             (lat_max),
    .blocks              (blocks),
    .status              (status)
  );

  // READ CHANNEL
  reg [31:0] read_value;
  reg        read_known;

  always @(*) begin
    read_known = read_align;
    case (read_word)
      ADDR_ID:       read_value = ID_VALUE;
      ADDR_CTRL:     read_value = {31'd0, ctrl_drain};
      ADDR_SCRATCH:  read_value = scratch;
      ADDR_STATUS:   read_value = {27'd0, |errors, status};
      ADDR_ERRORS:   read_value = {29'd0, errors};
      ADDR_SB_COUNT: read_value = sb_status;
      ADDR_LAT_MAX:  read_value = {28'd0, lat_max};
      ADDR_BLOCKS:   read_value = blocks;
      default: begin
        read_value = 32'd0;
        read_known = 1'b0;
      end
    endcase
  end

  assign s_axi_arready = ~s_axi_rvalid & ~axi_rst;

  always @(posedge s_axi_aclk) begin
    if (axi_rst)
      s_axi_rvalid <= 1'b0;
    else if (read_take)
      s_axi_rvalid <= 1'b1;
    else if (s_axi_rready)
      s_axi_rvalid <= 1'b0;
  end

  // Data and response load under one enable. Split over the reset and the
  // read, they left the reference an unknown next value between the two.
  always @(posedge s_axi_aclk) begin
    if (axi_rst || read_take) begin
      s_axi_rdata <= (read_known && !axi_rst) ? read_value : 32'd0;
      s_axi_rresp <= (read_known || axi_rst) ? OKAY : SLVERR;
    end
  end

endmodule
