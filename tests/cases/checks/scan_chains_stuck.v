// Chain 1 holds a flop whose scan enable is tied low, so it loads D in shift
module scan_chains (clk, scan_en, test_mode, data_in, data_out, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input data_in;
  output data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire gated_clk;
  wire [5:0] state;
  wire inverted;

  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L u_flop0 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(state[0]));
  SDFHx1_ASAP7_75t_L u_flop1 (.CLK(gated_clk), .D(state[0]), .SE(scan_en), .SI(state[0]), .QN(state[1]));
  SDFHx1_ASAP7_75t_SL u_flop2 (.CLK(clk), .D(state[1]), .SE(scan_en), .SI(state[1]), .QN(state[2]));
  BUFx2_ASAP7_75t_L u_out0 (.A(state[2]), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_L u_flop3 (.CLK(gated_clk), .D(state[2]), .SE(scan_en), .SI(scan_in[1]), .QN(state[3]));
  INVx1_ASAP7_75t_L u_invert (.A(state[3]), .Y(inverted));
  SDFHx1_ASAP7_75t_L u_flop4 (.CLK(clk), .D(state[3]), .SE(1'b0), .SI(inverted), .QN(state[4]));
  SDFHx1_ASAP7_75t_L u_flop5 (.CLK(clk), .D(state[4]), .SE(scan_en), .SI(state[4]), .QN(state[5]));
  BUFx2_ASAP7_75t_L u_out1 (.A(state[5]), .Y(scan_out[1]));
  BUFx2_ASAP7_75t_L u_data (.A(state[5]), .Y(data_out));
endmodule
