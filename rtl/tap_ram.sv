// Tap table, one 256x64 macro with a phase per word
module tap_ram
  import dbf_pkg::*;
(
  input  logic                    clk,
  input  logic                    ce,
  input  logic                    we,
  input  logic [PHASE_W-1:0]      addr,
  input  logic [TAPS*TAP_W-1:0]   wdata,
  output logic [TAPS*TAP_W-1:0]   rdata
);

  localparam int WORD_W = 64;

  logic [WORD_W-1:0] word_in;
  // verilator lint_off UNUSEDSIGNAL
  logic [WORD_W-1:0] word_out;
  // verilator lint_on UNUSEDSIGNAL

  // spare bits are written as zero
  assign word_in = {{(WORD_W - TAPS*TAP_W){1'b0}}, wdata};

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(word_in),
    .rd_out(word_out)
  );

  assign rdata = word_out[TAPS*TAP_W-1:0];

endmodule
