module joint_inputs (clk, d, q);
  input clk;
  input d;
  output q;
  wire launch_qn;
  wire sum;
  wire capture_qn;
  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk), .D(d), .QN(launch_qn));
  OA222x2_ASAP7_75t_L joint (.A1(launch_qn), .A2(launch_qn), .B1(launch_qn), .B2(launch_qn), .C1(launch_qn), .C2(launch_qn), .Y(sum));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk), .D(sum), .QN(capture_qn));
  assign q = capture_qn;
endmodule
