// Two of five flops clocked straight from clk, so 60% are gated
module ungated_flops (clk, enable, data_in, data_out);
  input clk;
  input enable;
  input [4:0] data_in;
  output [4:0] data_out;
  wire gated_clk;
  wire buffered_clk;

  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_L u_clock_buffer (.A(gated_clk), .Y(buffered_clk));
  DFFHQNx1_ASAP7_75t_L u_flop0 (.CLK(buffered_clk), .D(data_in[0]), .QN(data_out[0]));
  DFFHQNx1_ASAP7_75t_L u_flop1 (.CLK(buffered_clk), .D(data_in[1]), .QN(data_out[1]));
  SDFHx1_ASAP7_75t_L u_flop2 (.CLK(gated_clk), .D(data_in[2]), .SE(1'b0), .SI(1'b0), .QN(data_out[2]));
  DFFHQNx1_ASAP7_75t_SL u_flop3 (.CLK(clk), .D(data_in[3]), .QN(data_out[3]));
  DFFHQNx1_ASAP7_75t_SL u_flop4 (.CLK(clk), .D(data_in[4]), .QN(data_out[4]));
endmodule
