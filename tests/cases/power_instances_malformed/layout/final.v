module m13_slice (clk,
    enable,
    d,
    q);
 input clk;
 input enable;
 input d;
 output q;

 wire clk_root;
 wire gated_clock;
 wire low;
 wire high;
 wire stage;

 sg13g2_buf_8 clkbuf_0_clk (.A(clk),
    .X(clk_root));
 sg13g2_slgcp_1 \u_lane1.g_ptr[0].u_gate.u_cell  (.GATE(enable),
    .SCE(low),
    .CLK(clk_root),
    .GCLK(gated_clock));
 sg13g2_sdfrbpq_1 \u_lane1.g_ptr[0].read$_DFFE_PP0P_  (.Q(stage),
    .CLK(gated_clock),
    .RESET_B(high),
    .SCD(low),
    .D(d),
    .SCE(low));
 sg13g2_sdfrbpq_1 \u_drop.data$_DFF_PP0_  (.Q(q),
    .CLK(clk_root),
    .RESET_B(high),
    .SCD(low),
    .D(stage),
    .SCE(low));
 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_tiehi tie_high (.L_HI(high));
endmodule
