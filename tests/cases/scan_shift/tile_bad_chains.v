// Bad case for scripts/scan_shift.py. Chains 0 and 3 are sound. Chain 1 has a
// register without a clock, so nothing comes out of it. Chain 2 ends after its
// first register, because the next one has its SI tied low.
module dbf_tile (clk, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input test_mode;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire chain0_1;
  wire chain0_2;
  wire chain0_3;
  wire chain1_1;
  wire chain2_1;
  wire chain3_1;
  wire chain3_2;

  SDFHx1_ASAP7_75t_L chain0_reg0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_1));
  INVx2_ASAP7_75t_L chain0_inv (.A(chain0_1), .Y(chain0_2));
  SDFHx1_ASAP7_75t_L chain0_reg1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_2), .QN(chain0_3));
  BUFx2_ASAP7_75t_L chain0_buf (.A(chain0_3), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L chain1_reg0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_1));
  SDFHx1_ASAP7_75t_L chain1_reg1 (.CLK(), .D(1'b0), .SE(scan_en), .SI(chain1_1), .QN(scan_out[1]));

  SDFHx1_ASAP7_75t_L chain2_reg0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_1));
  SDFHx1_ASAP7_75t_L chain2_reg1 (.CLK(clk), .D(chain2_1), .SE(scan_en), .SI(1'b0), .QN(scan_out[2]));

  SDFHx1_ASAP7_75t_L chain3_reg0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_1));
  SDFHx1_ASAP7_75t_L chain3_reg1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain3_1), .QN(chain3_2));
  SDFHx1_ASAP7_75t_L chain3_reg2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain3_2), .QN(scan_out[3]));
endmodule
