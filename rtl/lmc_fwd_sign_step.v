// Adds one position to the open sign group and closes the group when asked.
module lmc_fwd_sign_step (
  input  [8:0]  pointer_in,      // one-hot slot of the next sign bit
  input  [7:0]  signs_in,
  input         sign_token,
  input         sign,
  input         close,
  output [8:0]  pointer_out,
  output [7:0]  signs_out,
  output        group_valid,
  output [15:0] group_entry
);

  wire [8:0] pointer_next = sign_token ? {pointer_in[7:0], 1'b0} : pointer_in;
  wire [7:0] signs_next   = signs_in | ((sign_token & sign) ? pointer_in[7:0] : 8'd0);

  // COUNT MINUS ONE
  wire [2:0] size_index;
  assign size_index[0] = pointer_next[2] | pointer_next[4] | pointer_next[6] | pointer_next[8];
  assign size_index[1] = pointer_next[3] | pointer_next[4] | pointer_next[7] | pointer_next[8];
  assign size_index[2] = pointer_next[5] | pointer_next[6] | pointer_next[7] | pointer_next[8];

  // CLOSE
  assign group_valid = close & ~pointer_next[0];
  assign group_entry = group_valid ? {4'b0111, size_index, 1'b0, signs_next} : 16'd0;
  assign pointer_out = close ? 9'd1 : pointer_next;
  assign signs_out   = close ? 8'd0 : signs_next;

endmodule
