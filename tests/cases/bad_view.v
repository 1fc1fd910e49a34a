module bad_view (clk, a, y);
  input clk;
  input a;
  output y;
  DFFHQNx1_ASAP7_75t_R flop (.CLK(clk), .D(a), .QN(y));
endmodule
