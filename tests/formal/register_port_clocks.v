// Clocks for register_port_ack
//
// clk toggles at every step. cfg_clk toggles at free steps, but each of its
// phases lasts at least CFG_PHASE steps, so with the default it runs at no more
// than half the frequency of clk (100 MHz against 1.2 GHz in use), at any phase
// and with any jitter. rst_n and cfg_rst_n change at free steps.
module register_port_clocks #(
  parameter integer CFG_PHASE = 2
) (
  input wire cfg_toggle,
  input wire rst_n,
  input wire cfg_rst_n,
  input wire cfg_req,
  input wire cfg_write,
  input wire [11:0] cfg_addr,
  input wire [31:0] cfg_wdata,
  input wire [27:0] base,
  input wire [3:0] loop_status,
  input wire [63:0] loop_error,
  input wire test_mode_free
);

  reg clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg [4:0] phase = 5'd0;

  always @($global_clock) begin
    clk <= !clk;
    if (cfg_toggle && phase >= CFG_PHASE - 1) begin
      cfg_clk <= !cfg_clk;
      phase <= 5'd0;
    end else if (phase != 5'd31) begin
      phase <= phase + 5'd1;
    end
  end

  register_port_ack u_port (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .base(base),
    .loop_status(loop_status),
    .loop_error(loop_error),
    .test_mode_free(test_mode_free)
  );

endmodule
