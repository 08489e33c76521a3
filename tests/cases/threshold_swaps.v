// threshold_swaps.v  Register path through a hold delay cell
module threshold_swaps (clk, d, q);
  input  clk;
  input  d;
  output q;

  wire launch_q;
  wire delayed;
  wire driven;
  wire inverted;

  DFFHQNx1_ASAP7_75t_R launch  (.CLK(clk), .D(d), .QN(launch_q));
  HB4xp67_ASAP7_75t_R  delay   (.A(launch_q), .Y(delayed));
  BUFx4_ASAP7_75t_R    drive   (.A(delayed), .Y(driven));
  INVx2_ASAP7_75t_R    invert  (.A(driven), .Y(inverted));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(inverted), .QN(q));
endmodule
