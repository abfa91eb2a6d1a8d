// Bad case for scripts/flat_timing.tcl: six delay cells in the tile's clock path
module dbf_tile (clk, d, q);
  input clk;
  input d;
  output q;
  wire [5:0] clock;

  HB4xp67_ASAP7_75t_L delay0 (.A(clk), .Y(clock[0]));
  HB4xp67_ASAP7_75t_L delay1 (.A(clock[0]), .Y(clock[1]));
  HB4xp67_ASAP7_75t_L delay2 (.A(clock[1]), .Y(clock[2]));
  HB4xp67_ASAP7_75t_L delay3 (.A(clock[2]), .Y(clock[3]));
  HB4xp67_ASAP7_75t_L delay4 (.A(clock[3]), .Y(clock[4]));
  HB4xp67_ASAP7_75t_L delay5 (.A(clock[4]), .Y(clock[5]));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clock[5]), .D(d), .QN(q));
endmodule
