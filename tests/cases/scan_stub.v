// Stand-in top with 16 stitched chains of 40 to 55 inverting stages, for the scan shift testbench.
module towanda_lmc (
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

  assign {q_credit, q_link_up, ac_valid, ac_last, ac_link_up} = 5'd0;
  assign ac_data = 256'd0;
  assign {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} = 5'd0;
  assign {s_axi_bresp, s_axi_rresp, s_axi_rdata} = 36'd0;
  assign tap_tdo = 1'b0;

  genvar chain;
  generate
    for (chain = 0; chain < 16; chain = chain + 1) begin : g_chain
      reg [39 + chain:0] stages;
      always @(posedge clk)
        if (scan_en)
          stages <= ~{stages[38 + chain:0], scan_in[chain]};
      assign scan_out[chain] = stages[39 + chain];
    end
  endgenerate

endmodule
