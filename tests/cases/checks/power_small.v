// Four flops behind one clock gate, for the power-ratio check
module power_small (clk, enable, data_in, data_out);
  input clk;
  input enable;
  input [3:0] data_in;
  output [3:0] data_out;
  wire gated_clk;
  wire [3:0] inverted;

  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_L u_flop0 (.CLK(gated_clk), .D(data_in[0]), .QN(inverted[0]));
  DFFHQNx1_ASAP7_75t_L u_flop1 (.CLK(gated_clk), .D(data_in[1]), .QN(inverted[1]));
  DFFHQNx1_ASAP7_75t_L u_flop2 (.CLK(gated_clk), .D(data_in[2]), .QN(inverted[2]));
  DFFHQNx1_ASAP7_75t_L u_flop3 (.CLK(gated_clk), .D(data_in[3]), .QN(inverted[3]));
  INVx1_ASAP7_75t_L u_out0 (.A(inverted[0]), .Y(data_out[0]));
  INVx1_ASAP7_75t_L u_out1 (.A(inverted[1]), .Y(data_out[1]));
  INVx1_ASAP7_75t_L u_out2 (.A(inverted[2]), .Y(data_out[2]));
  INVx1_ASAP7_75t_L u_out3 (.A(inverted[3]), .Y(data_out[3]));
endmodule
