// Bad case for scripts/flat_timing.tcl: a top register on the raw clock
// launches into eight tiles whose clock is delayed in the top and again
// inside each tile
module dbf_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire [5:0] clock;
  wire launch;
  wire [7:0] tile_q;

  HB4xp67_ASAP7_75t_L delay0 (.A(clk), .Y(clock[0]));
  HB4xp67_ASAP7_75t_L delay1 (.A(clock[0]), .Y(clock[1]));
  HB4xp67_ASAP7_75t_L delay2 (.A(clock[1]), .Y(clock[2]));
  HB4xp67_ASAP7_75t_L delay3 (.A(clock[2]), .Y(clock[3]));
  HB4xp67_ASAP7_75t_L delay4 (.A(clock[3]), .Y(clock[4]));
  HB4xp67_ASAP7_75t_L delay5 (.A(clock[4]), .Y(clock[5]));
  DFFHQNx1_ASAP7_75t_L launch_reg (.CLK(clk), .D(d), .QN(launch));
  dbf_tile u_tile0 (.clk(clock[5]), .d(launch), .q(tile_q[0]));
  dbf_tile u_tile1 (.clk(clock[5]), .d(launch), .q(tile_q[1]));
  dbf_tile u_tile2 (.clk(clock[5]), .d(launch), .q(tile_q[2]));
  dbf_tile u_tile3 (.clk(clock[5]), .d(launch), .q(tile_q[3]));
  dbf_tile u_tile4 (.clk(clock[5]), .d(launch), .q(tile_q[4]));
  dbf_tile u_tile5 (.clk(clock[5]), .d(launch), .q(tile_q[5]));
  dbf_tile u_tile6 (.clk(clock[5]), .d(launch), .q(tile_q[6]));
  dbf_tile u_tile7 (.clk(clock[5]), .d(launch), .q(tile_q[7]));
  BUFx2_ASAP7_75t_L output_buffer (.A(tile_q[0]), .Y(q));
endmodule
