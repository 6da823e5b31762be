// One reverse lane: neighbour taps, level contexts and entry formation.
module lmc_rev_lane (
  input              clk,
  input              rst,
  input              in_valid,
  input      [3:0]   in_level,        // min(|level|, 15)
  input      [255:0] in_view,         // the 64 positions that follow in scan order
  input      [29:0]  in_tap_index,    // five 6-bit view indices
  input      [4:0]   in_tap_inside,
  input      [4:0]   in_row,
  input      [4:0]   in_col,
  input      [1:0]   in_class,
  input              in_wide,         // of the transform, not of its coded part
  input              in_tall,
  input              in_eob,          // scan index eob - 1
  input      [1:0]   in_eob_context,
  output reg [1:0]   out_count,       // one stage ahead of the entries
  output reg [15:0]  out_first,
  output reg [15:0]  out_second
);

  // TAP SELECT
  reg [3:0] tap_value [0:4];
  integer t;
  always @(*) begin
    for (t = 0; t < 5; t = t + 1) begin
      if (in_tap_inside[t])
        tap_value[t] = in_view[in_tap_index[6*t +: 6]*4 +: 4];
      else
        tap_value[t] = 4'd0;
    end
  end

  reg        tap_valid;
  reg [3:0]  tap_q [0:4];
  reg [3:0]  tap_level;
  reg [4:0]  tap_row;
  reg [4:0]  tap_col;
  reg [1:0]  tap_class;
  reg        tap_wide;
  reg        tap_tall;
  reg        tap_eob;
  reg [1:0]  tap_eob_context;

  always @(posedge clk) begin
    if (rst) begin
      tap_valid <= 1'b0;
      out_count <= 2'd0;
    end else begin
      tap_valid <= in_valid;
      if (in_valid)
        out_count <= (in_level >= 4'd3) ? 2'd2 : 2'd1;
      else
        out_count <= 2'd0;
    end
  end

  always @(posedge clk) begin
    for (t = 0; t < 5; t = t + 1)
      tap_q[t] <= tap_value[t];
    tap_level       <= in_level;
    tap_row         <= in_row;
    tap_col         <= in_col;
    tap_class       <= in_class;
    tap_wide        <= in_wide;
    tap_tall        <= in_tall;
    tap_eob         <= in_eob;
    tap_eob_context <= in_eob_context;
  end

  // CONTEXT SUMS
  function [3:0] cap3;
    input [3:0] value;
    cap3 = (value > 4'd3) ? 4'd3 : value;
  endfunction

  wire [3:0] base_sum  = cap3(tap_q[0]) + cap3(tap_q[1]) + cap3(tap_q[2])
                       + cap3(tap_q[3]) + cap3(tap_q[4]);
  wire [4:0] base_half = ({1'b0, base_sum} + 5'd1) >> 1;
  wire [2:0] base_mag  = (base_half > 5'd4) ? 3'd4 : base_half[2:0];

  wire [5:0] range_sum  = {2'd0, tap_q[0]} + {2'd0, tap_q[1]} + {2'd0, tap_q[2]};
  wire [5:0] range_half = (range_sum + 6'd1) >> 1;
  wire [2:0] range_mag  = (range_half > 6'd6) ? 3'd6 : range_half[2:0];

  wire       is_origin = (tap_row == 5'd0) && (tap_col == 5'd0);
  wire [2:0] row_cap   = (tap_row > 5'd4) ? 3'd4 : tap_row[2:0];
  wire [2:0] col_cap   = (tap_col > 5'd4) ? 3'd4 : tap_col[2:0];
  wire [3:0] diagonal  = row_cap + col_cap;

  reg [5:0] base_offset;
  always @(*) begin
    if (tap_class == 2'd1)
      base_offset = 6'd26 + ((tap_col >= 5'd2) ? 6'd10 : (tap_col == 5'd1) ? 6'd5 : 6'd0);
    else if (tap_class == 2'd2)
      base_offset = 6'd26 + ((tap_row >= 5'd2) ? 6'd10 : (tap_row == 5'd1) ? 6'd5 : 6'd0);
    else if (is_origin)
      base_offset = 6'd0;
    else if (tap_wide && col_cap < 3'd2)
      base_offset = 6'd16;
    else if (tap_tall && row_cap < 3'd2)
      base_offset = 6'd11;
    else if (diagonal == 4'd1)
      base_offset = 6'd1;
    else if (diagonal <= 4'd3)
      base_offset = 6'd6;
    else
      base_offset = 6'd21;
  end

  reg near_origin;
  always @(*) begin
    if (tap_class == 2'd1)
      near_origin = (tap_col == 5'd0);
    else if (tap_class == 2'd2)
      near_origin = (tap_row == 5'd0);
    else
      near_origin = (tap_row < 5'd2) && (tap_col < 5'd2);
  end

  reg        sum_valid;
  reg [2:0]  sum_base_mag;
  reg [5:0]  sum_base_offset;
  reg        sum_base_zero;     // 2D origin takes context 0
  reg [2:0]  sum_range_mag;
  reg [4:0]  sum_range_offset;
  reg [3:0]  sum_level;
  reg        sum_eob;
  reg [1:0]  sum_eob_context;

  always @(posedge clk) begin
    if (rst)
      sum_valid <= 1'b0;
    else
      sum_valid <= tap_valid;
  end

  always @(posedge clk) begin
    sum_base_mag     <= base_mag;
    sum_base_offset  <= base_offset;
    sum_base_zero    <= (tap_class == 2'd0) && is_origin;
    sum_range_mag    <= range_mag;
    sum_range_offset <= is_origin ? 5'd0 : near_origin ? 5'd7 : 5'd14;
    sum_level        <= tap_level;
    sum_eob          <= tap_eob;
    sum_eob_context  <= tap_eob_context;
  end

  // ENTRY FORMATION
  wire [5:0] base_context  = sum_base_zero ? 6'd0 : sum_base_offset + {3'd0, sum_base_mag};
  wire [4:0] range_context = sum_range_offset + {2'd0, sum_range_mag};
  wire [1:0] base_value    = (sum_level > 4'd3) ? 2'd3 : sum_level[1:0];
  wire [3:0] range_value   = sum_level - 4'd3;

  wire [15:0] base_entry    = {4'd4, base_context, base_value, 4'd0};
  wire [15:0] base_eob_entry = {4'd3, sum_eob_context, base_value - 2'd1, 8'd0};
  wire [15:0] range_entry   = {4'd5, range_context, range_value, 3'd0};

  always @(posedge clk) begin
    if (rst) begin
      out_first  <= 16'd0;
      out_second <= 16'd0;
    end else if (sum_valid) begin
      out_first  <= sum_eob ? base_eob_entry : base_entry;
      out_second <= (sum_level >= 4'd3) ? range_entry : 16'd0;
    end else begin
      out_first  <= 16'd0;
      out_second <= 16'd0;
    end
  end

endmodule
