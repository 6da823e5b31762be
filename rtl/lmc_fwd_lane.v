// One forward-scan position: sign, DC sign entry, remainder and clipped magnitude.
module lmc_fwd_lane (
  input  [15:0] level,
  input         active,           // scan index below eob
  input         dc,               // scan index 0
  input  [1:0]  dc_context,
  output        sign,
  output        sign_token,       // sign bit joins the open sign group
  output        remainder,        // magnitude of 15 or more
  output        dc_valid,
  output [15:0] dc_entry,
  output [15:0] remainder_entry,
  output [5:0]  magnitude_clip,
  output [1:0]  dc_class          // zero away from scan index 0
);

  wire        nonzero = active & (|level);
  wire [15:0] magnitude = level[15] ? (~level + 16'd1) : level;
  wire [14:0] excess = magnitude[14:0] - 15'd14;

  // The threshold is taken from the level itself to keep the negation off this path.
  wire        beyond_range = level[15] ? (level <= 16'hFFF1) : (level >= 16'd15);

  // FLAGS
  assign sign       = level[15];
  assign sign_token = nonzero & ~dc;
  assign remainder  = active & beyond_range;
  assign dc_valid   = nonzero & dc;
  assign dc_class   = dc_valid ? (sign ? 2'd1 : 2'd2) : 2'd0;

  // ENTRIES
  assign dc_entry        = dc_valid ? {4'b0110, dc_context, sign, 9'd0} : 16'd0;
  assign remainder_entry = remainder ? {1'b1, excess} : 16'd0;

  // CUMULATIVE LEVEL SHARE
  assign magnitude_clip = !active ? 6'd0 : (|magnitude[15:6]) ? 6'd63 : magnitude[5:0];

endmodule
