// The register port wired as in dbf_top, with free clocks and resets
//
// The mutant drops ack_sync from ack_confirmed. ack_confirmed is read only in
// the busy state, after the clk_rst_n test and with cfg_rst_n high, and there
// the two forms differ only when ack_sync is low and ack_history all ones. The
// assertion shows that no such state is reached, so the mutant takes the same
// transitions as the design from every reachable state. The second assertion
// shows that the tiles never see a reset of a single clk cycle, which the tile
// proofs of mutants 104 and 105 assume.
module register_port_ack
  import dbf_pkg::*;
(
  input logic clk,
  input logic cfg_clk,
  input logic rst_n,
  input logic cfg_rst_n,
  input logic cfg_req,
  input logic cfg_write,
  input logic [CFG_ADDR_W-1:0] cfg_addr,
  input logic [CFG_DATA_W-1:0] cfg_wdata,
  input logic [BEAMS*BASE_W-1:0] base,
  input logic [BEAMS*2-1:0] loop_status,
  input logic [BEAMS*32-1:0] loop_error,
  input logic test_mode_free
);

  logic test_mode;
  logic sync_rst_n;
  logic logic_rst_n;
  logic host_clk_rst_n;
  logic host_cfg_rst_n;
  logic cfg_ack;
  logic [CFG_DATA_W-1:0] cfg_rdata;
  logic ack_level;
  logic [CFG_DATA_W-1:0] rdata_held;
  logic req_level;
  logic req_write;
  logic [CFG_ADDR_W-1:0] req_addr;
  logic [CFG_DATA_W-1:0] req_wdata;

  // The control run lets test_mode move, which bypasses the synchronizers.
`ifdef CONTROL
  assign test_mode = test_mode_free;
`else
  assign test_mode = 1'b0;
`endif

  // resets
  reset_sync u_rst_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(sync_rst_n)
  );

  reset_sync u_host_clk_rst_sync (
    .clk(cfg_clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(host_clk_rst_n)
  );

  reset_sync u_host_rst_sync (
    .clk(cfg_clk),
    .rst_in_n(cfg_rst_n),
    .test_mode(test_mode),
    .rst_out_n(host_cfg_rst_n)
  );

  always_ff @(posedge clk) begin
    logic_rst_n <= sync_rst_n;
  end

  // port
  cfg_port_host u_port_host (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(host_cfg_rst_n),
    .clk_rst_n(host_clk_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .ack_level(ack_level),
    .rdata_held(rdata_held),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .req_level(req_level),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata)
  );

  cfg_regs u_regs (
    .clk(clk),
    .rst_n(logic_rst_n),
    .req_level(req_level),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .base(base),
    .loop_status(loop_status),
    .loop_error(loop_error),
    .ack_level(ack_level),
    .rdata_held(rdata_held),
    .common(),
    .steer(),
    .weight_i(),
    .weight_q(),
    .loop_enable(),
    .loop_ksel(),
    .loop_shift(),
    .tap_stage(),
    .change(),
    .tap_write(),
    .tap_phase(),
    .base_write(),
    .base_wdata(),
    .loop_ctrl_write()
  );

  // logic_rst_n, which every tile registers once, over the last three edges
  logic [2:0] tile_reset_history = '0;

  always_ff @(posedge clk) begin
    tile_reset_history <= {tile_reset_history[1:0], logic_rst_n};
  end

  // Each control run keeps one of the two assertions.
  always_comb begin
`ifndef RESET_ONLY
    assert (!(host_cfg_rst_n && host_clk_rst_n && u_port_host.state == 2'b01
              && !u_port_host.ack_sync && &u_port_host.ack_history));
`endif
`ifndef ACK_ONLY
    assert (tile_reset_history != 3'b101);
`endif
  end

endmodule
