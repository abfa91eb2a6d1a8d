// A delay line against its mutant, with free SRAM read data
//
// Both lines read the same free word from delay_ram_free, which covers every
// value the SRAM can return. That is sound because the SRAM inputs of the two
// lines are asserted equal. The outputs must agree at every edge except the
// fifth after a change of common, edge W + 5 of a COMMON write at W, which
// lies in the window W + 1 to W + 7 that the specification leaves open.
module delay_line_miter
  import dbf_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic [SAMPLE_W-1:0] sample_i,
  input logic [SAMPLE_W-1:0] sample_q,
  input logic [COMMON_W-1:0] common,
  input logic [COMMON_W:0] fill,
  input logic [4*SAMPLE_W-1:0] ram_rdata
);

  logic [SAMPLE_W-1:0] gold_i;
  logic [SAMPLE_W-1:0] gold_q;
  logic [SAMPLE_W-1:0] mutant_i;
  logic [SAMPLE_W-1:0] mutant_q;

  delay_line u_gold (
    .clk(clk),
    .rst_n(rst_n),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .common(common),
    .fill(fill),
    .out_i(gold_i),
    .out_q(gold_q)
  );

  delay_line_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .common(common),
    .fill(fill),
    .out_i(mutant_i),
    .out_q(mutant_q)
  );

  // changes of common, edge e - 1 in bit 0 after edge e
  logic [COMMON_W-1:0] common_before = '0;
  logic [6:0] changed = '0;

  always_ff @(posedge clk) begin
    common_before <= common;
    changed <= {changed[5:0], common != common_before};
  end

  // The control run leaves out W + 5 and keeps W + 1 to W + 4, and must fail.
`ifdef CONTROL
  localparam logic [6:0] WINDOW = 7'b0001111;
`else
  localparam logic [6:0] WINDOW = 7'b0010000;
`endif

  always_comb begin
    assert (u_gold.ram_ce == u_mutant.ram_ce && u_gold.ram_we == u_mutant.ram_we);
    assert (u_gold.ram_addr == u_mutant.ram_addr && u_gold.u_ram.wdata == u_mutant.u_ram.wdata);
    assert ((changed & WINDOW) != '0 || (gold_i == mutant_i && gold_q == mutant_q));
  end

endmodule

// SRAM wrapper for the proof: the read word is the miter's free input
module delay_ram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  assign rdata = delay_line_miter.ram_rdata;

endmodule
