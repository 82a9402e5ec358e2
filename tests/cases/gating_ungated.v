module prx (clk, apb_pclk, enable, data, test_scan_en, q);
 input clk;
 input apb_pclk;
 input enable;
 input [1:0] data;
 input test_scan_en;
 output [3:0] q;

 wire root;
 wire gated;
 wire \gated_leaf[0] ;

 BUFx4f_ASAP7_75t_L clock_root (.A(clk),
    .Y(root));
 ICGx2_ASAP7_75t_L \u_gate.u_cell  (.CLK(root),
    .ENA(enable),
    .SE(test_scan_en),
    .GCLK(gated));
 INVx2_ASAP7_75t_R leaf_inverter (.A(gated),
    .Y(\gated_leaf[0] ));
 SDFHx1_ASAP7_75t_R \value[0]$_DFF_P_  (.CLK(\gated_leaf[0] ),
    .D(data[0]),
    .SE(test_scan_en),
    .SI(data[1]),
    .QN(q[0]));
 SDFHx1_ASAP7_75t_R \value[1]$_DFF_P_  (.CLK(root),
    .D(data[1]),
    .SE(test_scan_en),
    .SI(q[0]),
    .QN(q[1]));
 SDFHx1_ASAP7_75t_L \valid$_DFF_P_  (.CLK(clk),
    .D(enable),
    .SE(test_scan_en),
    .SI(q[1]),
    .QN(q[2]));
 SDFHx1_ASAP7_75t_R \apb_valid$_DFF_P_  (.CLK(apb_pclk),
    .D(enable),
    .SE(test_scan_en),
    .SI(data[0]),
    .QN(q[3]));
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
