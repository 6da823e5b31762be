// IEEE 1149.1 test access port with the BIST and scan-mode instructions.
module lmc_tap (
  input            tap_tck,
  input            tap_trst_n,
  input            tap_tms,
  input            tap_tdi,
  output reg       tap_tdo,
  input            bist_done,
  input      [8:0] bist_fail,
  output reg       bist_request,
  output reg       scan_mode
);

  localparam [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam [3:0] SELECT_DR        = 4'h2;
  localparam [3:0] CAPTURE_DR       = 4'h3;
  localparam [3:0] SHIFT_DR         = 4'h4;
  localparam [3:0] EXIT1_DR         = 4'h5;
  localparam [3:0] PAUSE_DR         = 4'h6;
  localparam [3:0] EXIT2_DR         = 4'h7;
  localparam [3:0] UPDATE_DR        = 4'h8;
  localparam [3:0] SELECT_IR        = 4'h9;
  localparam [3:0] CAPTURE_IR       = 4'hA;
  localparam [3:0] SHIFT_IR         = 4'hB;
  localparam [3:0] EXIT1_IR         = 4'hC;
  localparam [3:0] PAUSE_IR         = 4'hD;
  localparam [3:0] EXIT2_IR         = 4'hE;
  localparam [3:0] UPDATE_IR        = 4'hF;

  localparam [3:0] IR_IDCODE      = 4'b0001;
  localparam [3:0] IR_BIST_START  = 4'b0010;
  localparam [3:0] IR_BIST_STATUS = 4'b0011;
  localparam [3:0] IR_SCAN_MODE   = 4'b0100;
  localparam [3:0] IR_CAPTURE     = 4'b0101;

  localparam [31:0] IDCODE_VALUE = 32'h37A4_C001;

  // CONTROLLER
  reg [3:0] state;
  reg [3:0] state_next;

  always @(*) begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // INSTRUCTION REGISTER
  // Scan mode has its own flop, loaded with the instruction, so that the net
  // is glitch-free and can carry case analysis.
  // Registers of the TAP load under one enable with a plain select, because
  // loads split over exclusive states left the reference an unknown next
  // value for the states that hold them.
  reg [3:0] ir_shift;
  reg [3:0] ir;

  always @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      ir_shift  <= 4'd0;
      ir        <= IR_IDCODE;
      scan_mode <= 1'b0;
    end else begin
      if (state == CAPTURE_IR || state == SHIFT_IR)
        ir_shift <= (state == CAPTURE_IR) ? IR_CAPTURE : {tap_tdi, ir_shift[3:1]};

      if (state == TEST_LOGIC_RESET || state == UPDATE_IR) begin
        ir        <= (state == TEST_LOGIC_RESET) ? IR_IDCODE : ir_shift;
        scan_mode <= (state == UPDATE_IR) && (ir_shift == IR_SCAN_MODE);
      end
    end
  end

  // BIST STATUS SYNCHRONIZERS
  wire [9:0] status_level = {bist_fail, bist_done};
  wire [9:0] status_sync;

  genvar status_bit;
  generate
    for (status_bit = 0; status_bit < 10; status_bit = status_bit + 1) begin : g_status
      lmc_sync u_sync (
        .clk (tap_tck),
        .d   (status_level[status_bit]),
        .q   (status_sync[status_bit])
      );
    end
  endgenerate

  // DATA REGISTERS
  // One shift register serves every instruction. Its length is set by where
  // TDI enters: bit 31 for IDCODE, bit 9 for BIST_STATUS and bit 0 otherwise.
  reg [31:0] dr_shift;

  wire select_idcode = ir == IR_IDCODE;
  wire select_bist   = ir == IR_BIST_START;
  wire select_status = ir == IR_BIST_STATUS;

  reg [31:0] dr_capture;
  reg [31:0] dr_shifted;

  always @(*) begin
    if (select_idcode)
      dr_capture = IDCODE_VALUE;
    else if (select_bist)
      dr_capture = {31'd0, bist_request};
    else if (select_status)
      dr_capture = {22'd0, status_sync};
    else
      dr_capture = 32'd0;
  end

  always @(*) begin
    dr_shifted = {1'b0, dr_shift[31:1]};
    if (select_idcode)
      dr_shifted[31] = tap_tdi;
    else if (select_status)
      dr_shifted[9] = tap_tdi;
    else
      dr_shifted[0] = tap_tdi;
  end

  always @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR || state == SHIFT_DR) begin
      dr_shift <= (state == CAPTURE_DR) ? dr_capture : dr_shifted;
    end
  end

  always @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n)
      bist_request <= 1'b0;
    else if (state == TEST_LOGIC_RESET || (state == UPDATE_DR && select_bist))
      bist_request <= (state == UPDATE_DR) && dr_shift[0];
  end

  // TEST DATA OUT
  always @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n)
      tap_tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tap_tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      tap_tdo <= dr_shift[0];
    else
      tap_tdo <= 1'b0;
  end

endmodule
