// Appends one compacted entry list behind another.
module lmc_fwd_merge #(
  parameter SLOTS      = 2,
  parameter COUNT_BITS = 2
) (
  input  [16*SLOTS-1:0]   first_data,     // unused slots are zero
  input  [COUNT_BITS-1:0] first_count,
  input  [16*SLOTS-1:0]   second_data,
  input  [COUNT_BITS-1:0] second_count,
  output [32*SLOTS-1:0]   merged_data,
  output [COUNT_BITS:0]   merged_count
);

  wire [32*SLOTS-1:0] first_wide  = {{16*SLOTS{1'b0}}, first_data};
  wire [32*SLOTS-1:0] second_wide = {{16*SLOTS{1'b0}}, second_data};

  assign merged_data  = first_wide | (second_wide << {first_count, 4'b0000});
  assign merged_count = {1'b0, first_count} + {1'b0, second_count};

endmodule
