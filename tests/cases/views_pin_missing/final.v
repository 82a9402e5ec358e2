module prx (clk,
    data_in,
    data_out);
 input clk;
 input [1:0] data_in;
 output [1:0] data_out;

 DFFHQNx1_ASAP7_75t_R \data_reg[0]  (.CLK(clk),
    .D(data_in[0]),
    .QN(data_out[0]));
 DFFHQNx1_ASAP7_75t_R \data_reg[1]  (.CLK(clk),
    .D(data_in[1]),
    .QN(data_out[1]));
endmodule
