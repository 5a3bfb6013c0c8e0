// ============================================================================
// netlist.v : small xfmr_engine netlist for the Liberty check cases
// ============================================================================

module xfmr_engine (clk_core,
    clk_fabric,
    rst_core_n,
    test_mode,
    sh_ready,
    sh_valid,
    sm_ready,
    sm_valid,
    sv_ready,
    sv_valid,
    s_axi_awready,
    s_axi_awvalid,
    s_axi_araddr,
    s_axi_bresp,
    sh_data,
    sv_data);
 input clk_core;
 input clk_fabric;
 input rst_core_n;
 input test_mode;
 input sh_ready;
 output sh_valid;
 input sm_ready;
 output sm_valid;
 output sv_ready;
 input sv_valid;
 output s_axi_awready;
 input s_axi_awvalid;
 input [1:0] s_axi_araddr;
 output [1:0] s_axi_bresp;
 output [1:0] sh_data;
 input [1:0] sv_data;

 wire net;
 wire net1;
 wire net2;

 sg13g2_dfrbpq_1 \u_input.valid$_DFF_P_  (.CLK(clk_core),
    .D(sv_valid),
    .RESET_B(rst_core_n),
    .Q(sv_ready));
 sg13g2_dfrbpq_1 \u_input.beat[0]$_DFF_P_  (.CLK(clk_core),
    .D(sv_data[0]),
    .RESET_B(rst_core_n),
    .Q(sh_data[0]));
 sg13g2_dfrbpq_1 \u_input.beat[1]$_DFF_P_  (.CLK(clk_core),
    .D(sv_data[1]),
    .RESET_B(rst_core_n),
    .Q(sh_data[1]));
 sg13g2_and2_1 _000001_ (.A(sh_ready),
    .B(test_mode),
    .X(net1));
 sg13g2_dfrbpq_1 \u_output.valid$_DFF_P_  (.CLK(clk_core),
    .D(net1),
    .RESET_B(rst_core_n),
    .Q(sh_valid));
 sg13g2_dfrbpq_1 \u_matrix.valid$_DFF_P_  (.CLK(clk_core),
    .D(sm_ready),
    .RESET_B(rst_core_n),
    .Q(sm_valid));
 sg13g2_and2_1 _000002_ (.A(s_axi_awvalid),
    .B(s_axi_araddr[1]),
    .X(net2));
 sg13g2_dfrbpq_1 \u_axi_regs.awready$_DFF_P_  (.CLK(clk_fabric),
    .D(net2),
    .RESET_B(rst_core_n),
    .Q(s_axi_awready));
 sg13g2_dfrbpq_1 \u_axi_regs.bresp[1]$_DFF_P_  (.CLK(clk_fabric),
    .D(s_axi_awvalid),
    .RESET_B(rst_core_n),
    .Q(s_axi_bresp[1]));
 sg13g2_tielo xfmr_engine (.L_LO(net));
 assign s_axi_bresp[0] = net;
endmodule
