// Chain 1 has no flop: scan_in[1] is buffered straight to scan_out[1]
module scan_chains (clk, scan_en, test_mode, data_in, data_out, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input data_in;
  output data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [1:0] state;

  SDFHx1_ASAP7_75t_L u_flop0 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(state[0]));
  SDFHx1_ASAP7_75t_L u_flop1 (.CLK(clk), .D(state[0]), .SE(scan_en), .SI(state[0]), .QN(state[1]));
  BUFx2_ASAP7_75t_L u_out0 (.A(state[1]), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_L u_out1 (.A(scan_in[1]), .Y(scan_out[1]));
  BUFx2_ASAP7_75t_L u_data (.A(state[1]), .Y(data_out));
endmodule
