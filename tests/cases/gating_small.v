// Small gated netlist for the clock gating check.
module gating_small (clk, s_axi_aclk, enable, d, q, addr, rd);
  input clk;
  input s_axi_aclk;
  input enable;
  input [1:0] d;
  output [3:0] q;
  input [7:0] addr;
  output [63:0] rd;
  wire gated_clk;
  wire \u_mem.clk_buf ;
  wire ctrl_next;

  ICGx1_ASAP7_75t_R \u_mem.u_gate.u_icg  (.GCLK(gated_clk),
    .CLK(clk),
    .ENA(enable),
    .SE(1'b0));
  BUFx4_ASAP7_75t_R clkbuf_gated (.A(gated_clk),
    .Y(\u_mem.clk_buf ));
  fakeram_256x64 \u_mem.u_macro  (.rd_out(rd),
    .addr_in(addr),
    .we_in(enable),
    .wd_in({32{d}}),
    .clk(\u_mem.clk_buf ),
    .ce_in(enable));
  DFFHQNx1_ASAP7_75t_R \u_mem.hold[0]$_DFFE_PP_  (.CLK(\u_mem.clk_buf ),
    .D(d[0]),
    .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R \u_mem.hold[1]$_DFFE_PP_  (.CLK(\u_mem.clk_buf ),
    .D(d[1]),
    .QN(q[1]));
  SDFHx1_ASAP7_75t_R \u_ctrl.state$_DFF_P_  (.CLK(clk),
    .D(ctrl_next),
    .QN(q[2]),
    .SE(1'b0),
    .SI(d[0]));
  DFFHQNx1_ASAP7_75t_R \u_regs.status$_DFF_P_  (.CLK(s_axi_aclk),
    .D(enable),
    .QN(q[3]));
  INVx1_ASAP7_75t_R \u_ctrl._1_  (.A(q[2]),
    .Y(ctrl_next));
endmodule
