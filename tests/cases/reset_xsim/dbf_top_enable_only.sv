// Bad case for scripts/reset_xsim.py: dn_valid is gated on its enable alone,
// so it keeps its power-up value through rst_n and stays unknown.
module dbf_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] sample_i,
  input  logic [63:0] sample_q,
  input  logic [79:0] up_sum,
  input  logic        up_valid,
  output logic [79:0] dn_sum,
  output logic        dn_valid,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [6:0]  scan_in,
  output logic [6:0]  scan_out
);

  logic [1:0] clk_reset;
  logic [1:0] cfg_reset;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) clk_reset <= '0;
    else clk_reset <= {clk_reset[0], 1'b1};

  always_ff @(posedge cfg_clk or negedge cfg_rst_n)
    if (!cfg_rst_n) cfg_reset <= '0;
    else cfg_reset <= {cfg_reset[0], 1'b1};

  // the reset acts only when the enable is high
  always_ff @(posedge clk)
    if (cfg_req)
      dn_valid <= clk_reset[1] & up_valid;

  always_ff @(posedge clk)
    dn_sum <= up_sum;

  always_ff @(posedge cfg_clk)
    if (!cfg_reset[1]) cfg_ack <= 1'b0;
    else cfg_ack <= cfg_req;

  assign cfg_rdata = '0;
  assign scan_out = '0;

endmodule
