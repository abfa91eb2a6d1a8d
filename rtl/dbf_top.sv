// Sivakasi-DBF top level
//
// Every channel sample passes through its delay line into its tile, which
// interpolates and weights it for both beams. The adder tree sums the tiles
// of each beam and the chain stage adds that to the upstream partial sums.
// Each beam's coefficient engine reloads the tiles from its tap table when
// the host or the beam's tracking loop changes a delay or weight.
module dbf_top
  import dbf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [CHANNELS*SAMPLE_W-1:0] sample_i,
  input  logic [CHANNELS*SAMPLE_W-1:0] sample_q,
  input  logic [2*BEAMS*PSUM_W-1:0]    up_sum,
  input  logic                         up_valid,
  output logic [2*BEAMS*PSUM_W-1:0]    dn_sum,
  output logic                         dn_valid,
  input  logic                         cfg_clk,
  input  logic                         cfg_rst_n,
  input  logic                         cfg_req,
  input  logic                         cfg_write,
  input  logic [CFG_ADDR_W-1:0]        cfg_addr,
  input  logic [CFG_DATA_W-1:0]        cfg_wdata,
  output logic                         cfg_ack,
  output logic [CFG_DATA_W-1:0]        cfg_rdata,
  input  logic                         test_mode,
  input  logic                         scan_en,
  // chains 4 to 6 are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TOP_CHAINS-1:0]        scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TOP_CHAINS-1:0]        scan_out
);

  localparam int BEAM_TAPS_W = TAPS * TAP_W;
  localparam int BEAM_OUT_W = BEAMS * TILE_OUT_W;
  localparam int CORR_W = 10;
  localparam int KSEL_W = 3;
  localparam int SHIFT_W = 6;
  localparam int STATUS_W = 2;

  // resets
  logic sync_rst_n;
  logic logic_rst_n;
  logic host_clk_rst_n;
  logic host_cfg_rst_n;

  // samples
  logic [CHANNELS*SAMPLE_W-1:0] south_i;
  logic [CHANNELS*SAMPLE_W-1:0] south_q;
  logic [COMMON_W:0] fill;
  logic [SAMPLE_W-1:0] line_i [CHANNELS];
  logic [SAMPLE_W-1:0] line_q [CHANNELS];

  // register port
  logic req_level;
  logic req_write;
  logic [CFG_ADDR_W-1:0] req_addr;
  logic [CFG_DATA_W-1:0] req_wdata;
  logic ack_level;
  logic [CFG_DATA_W-1:0] rdata_held;

  // configuration
  logic [CHANNELS*COMMON_W-1:0] common;
  logic [CHANNELS*BEAMS*STEER_W-1:0] steer;
  logic [CHANNELS*BEAMS*WEIGHT_W-1:0] weight_i;
  logic [CHANNELS*BEAMS*WEIGHT_W-1:0] weight_q;
  logic [BEAMS-1:0] loop_enable;
  logic [BEAMS*KSEL_W-1:0] loop_ksel;
  logic [BEAMS*SHIFT_W-1:0] loop_shift;
  logic [BEAM_TAPS_W-1:0] tap_stage;
  logic [BEAMS-1:0] cfg_change;
  logic [BEAMS-1:0] tap_write;
  logic [PHASE_W-1:0] tap_phase;
  logic [BEAMS-1:0] base_write;
  logic [BASE_W-1:0] base_wdata;
  logic [BEAMS-1:0] loop_ctrl_write;

  // tracking loops
  logic [BEAMS*BASE_W-1:0] base;
  logic [BEAMS-1:0] loop_update;
  logic [BEAMS*STATUS_W-1:0] loop_status;
  logic [BEAMS*CFG_DATA_W-1:0] loop_error;

  // coefficient loads
  logic [CHANNELS-1:0] engine_load_en [BEAMS];
  logic [BEAMS-1:0] tile_load_en [CHANNELS];
  logic [BEAMS*BEAM_TAPS_W-1:0] load_taps;
  logic [BEAMS*OFFSET_W-1:0] load_offset;
  logic [BEAMS*WEIGHT_W-1:0] load_weight_i;
  logic [BEAMS*WEIGHT_W-1:0] load_weight_q;

  // sums
  logic [CHANNELS*BEAM_OUT_W-1:0] tile_i;
  logic [CHANNELS*BEAM_OUT_W-1:0] tile_q;
  logic [2*BEAMS*NODE_W-1:0] node_sum;
  logic [BEAMS*CORR_W-1:0] corr_u_i;
  logic [BEAMS*CORR_W-1:0] corr_u_q;
  logic [BEAMS*CORR_W-1:0] corr_n_i;
  logic [BEAMS*CORR_W-1:0] corr_n_q;
  logic [BEAMS-1:0] corr_v;

  // scan
  logic [TILE_CHAINS-1:0] tile_scan [CHANNELS];

  // reset synchronizers and distribution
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

  // south port registers
  always_ff @(posedge clk) begin
    south_i <= sample_i;
    south_q <= sample_q;
  end

  // samples since reset, saturating
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      fill <= '0;
    end else begin
      fill <= fill + {{COMMON_W{1'b0}}, ~&fill};
    end
  end

  // delay lines
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    delay_line u_delay (
      .clk(clk),
      .rst_n(logic_rst_n),
      .sample_i(south_i[c*SAMPLE_W +: SAMPLE_W]),
      .sample_q(south_q[c*SAMPLE_W +: SAMPLE_W]),
      .common(common[c*COMMON_W +: COMMON_W]),
      .fill(fill),
      .out_i(line_i[c]),
      .out_q(line_q[c])
    );

    for (genvar b = 0; b < BEAMS; b++) begin : g_load
      assign tile_load_en[c][b] = engine_load_en[b][c];
    end
  end

  // register port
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
    .common(common),
    .steer(steer),
    .weight_i(weight_i),
    .weight_q(weight_q),
    .loop_enable(loop_enable),
    .loop_ksel(loop_ksel),
    .loop_shift(loop_shift),
    .tap_stage(tap_stage),
    .change(cfg_change),
    .tap_write(tap_write),
    .tap_phase(tap_phase),
    .base_write(base_write),
    .base_wdata(base_wdata),
    .loop_ctrl_write(loop_ctrl_write)
  );

  // beams
  // Configuration is indexed 2c + b, and each engine and loop takes its own
  // beam's values with channel c in slice c.
  for (genvar b = 0; b < BEAMS; b++) begin : g_beam
    logic [CHANNELS*STEER_W-1:0] beam_steer;
    logic [CHANNELS*WEIGHT_W-1:0] beam_weight_i;
    logic [CHANNELS*WEIGHT_W-1:0] beam_weight_q;

    for (genvar c = 0; c < CHANNELS; c++) begin : g_select
      assign beam_steer[c*STEER_W +: STEER_W] = steer[(BEAMS*c + b)*STEER_W +: STEER_W];
      assign beam_weight_i[c*WEIGHT_W +: WEIGHT_W] = weight_i[(BEAMS*c + b)*WEIGHT_W +: WEIGHT_W];
      assign beam_weight_q[c*WEIGHT_W +: WEIGHT_W] = weight_q[(BEAMS*c + b)*WEIGHT_W +: WEIGHT_W];
    end

    coef_engine u_engine (
      .clk(clk),
      .rst_n(logic_rst_n),
      .steer(beam_steer),
      .weight_i(beam_weight_i),
      .weight_q(beam_weight_q),
      .base(base[b*BASE_W +: BASE_W]),
      .change(cfg_change[b] | loop_update[b]),
      .tap_write(tap_write[b]),
      .tap_phase(tap_phase),
      .tap_stage(tap_stage),
      .load_en(engine_load_en[b]),
      .load_taps(load_taps[b*BEAM_TAPS_W +: BEAM_TAPS_W]),
      .load_offset(load_offset[b*OFFSET_W +: OFFSET_W]),
      .load_weight_i(load_weight_i[b*WEIGHT_W +: WEIGHT_W]),
      .load_weight_q(load_weight_q[b*WEIGHT_W +: WEIGHT_W])
    );

    track_loop u_loop (
      .clk(clk),
      .rst_n(logic_rst_n),
      .u_i(corr_u_i[b*CORR_W +: CORR_W]),
      .u_q(corr_u_q[b*CORR_W +: CORR_W]),
      .n_i(corr_n_i[b*CORR_W +: CORR_W]),
      .n_q(corr_n_q[b*CORR_W +: CORR_W]),
      .v(corr_v[b]),
      .enable(loop_enable[b]),
      .ksel(loop_ksel[b*KSEL_W +: KSEL_W]),
      .shift(loop_shift[b*SHIFT_W +: SHIFT_W]),
      .ctrl_write(loop_ctrl_write[b]),
      .base_write(base_write[b]),
      .base_wdata(base_wdata),
      .steer(beam_steer),
      .base(base[b*BASE_W +: BASE_W]),
      .update(loop_update[b]),
      .status(loop_status[b*STATUS_W +: STATUS_W]),
      .error(loop_error[b*CFG_DATA_W +: CFG_DATA_W])
    );
  end

  // channel tiles, tile scan chains in series
  dbf_tile u_tile0 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .sample_i(line_i[0]),
    .sample_q(line_q[0]),
    .load_en(tile_load_en[0]),
    .load_taps(load_taps),
    .load_offset(load_offset),
    .load_weight_i(load_weight_i),
    .load_weight_q(load_weight_q),
    .out_i(tile_i[0*BEAM_OUT_W +: BEAM_OUT_W]),
    .out_q(tile_q[0*BEAM_OUT_W +: BEAM_OUT_W]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TILE_CHAINS-1:0]),
    .scan_out(tile_scan[0])
  );

  dbf_tile u_tile1 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .sample_i(line_i[1]),
    .sample_q(line_q[1]),
    .load_en(tile_load_en[1]),
    .load_taps(load_taps),
    .load_offset(load_offset),
    .load_weight_i(load_weight_i),
    .load_weight_q(load_weight_q),
    .out_i(tile_i[1*BEAM_OUT_W +: BEAM_OUT_W]),
    .out_q(tile_q[1*BEAM_OUT_W +: BEAM_OUT_W]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(tile_scan[0]),
    .scan_out(tile_scan[1])
  );

  dbf_tile u_tile2 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .sample_i(line_i[2]),
    .sample_q(line_q[2]),
    .load_en(tile_load_en[2]),
    .load_taps(load_taps),
    .load_offset(load_offset),
    .load_weight_i(load_weight_i),
    .load_weight_q(load_weight_q),
    .out_i(tile_i[2*BEAM_OUT_W +: BEAM_OUT_W]),
    .out_q(tile_q[2*BEAM_OUT_W +: BEAM_OUT_W]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(tile_scan[1]),
    .scan_out(tile_scan[2])
  );

  dbf_tile u_tile3 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .sample_i(line_i[3]),
    .sample_q(line_q[3]),
    .load_en(tile_load_en[3]),
    .load_taps(load_taps),
    .load_offset(load_offset),
    .load_weight_i(load_weight_i),
    .load_weight_q(load_weight_q),
    .out_i(tile_i[3*BEAM_OUT_W +: BEAM_OUT_W]),
    .out_q(tile_q[3*BEAM_OUT_W +: BEAM_OUT_W]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(tile_scan[2]),
    .scan_out(tile_scan[3])
  );

  dbf_tile u_tile4 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .sample_i(line_i[4]),
    .sample_q(line_q[4]),
    .load_en(tile_load_en[4]),
    .load_taps(load_taps),
    .load_offset(load_offset),
    .load_weight_i(load_weight_i),
    .load_weight_q(load_weight_q),
    .out_i(tile_i[4*BEAM_OUT_W +: BEAM_OUT_W]),
    .out_q(tile_q[4*BEAM_OUT_W +: BEAM_OUT_W]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(tile_scan[3]),
    .scan_out(tile_scan[4])
  );

  dbf_tile u_tile5 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .sample_i(line_i[5]),
    .sample_q(line_q[5]),
    .load_en(tile_load_en[5]),
    .load_taps(load_taps),
    .load_offset(load_offset),
    .load_weight_i(load_weight_i),
    .load_weight_q(load_weight_q),
    .out_i(tile_i[5*BEAM_OUT_W +: BEAM_OUT_W]),
    .out_q(tile_q[5*BEAM_OUT_W +: BEAM_OUT_W]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(tile_scan[4]),
    .scan_out(tile_scan[5])
  );

  dbf_tile u_tile6 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .sample_i(line_i[6]),
    .sample_q(line_q[6]),
    .load_en(tile_load_en[6]),
    .load_taps(load_taps),
    .load_offset(load_offset),
    .load_weight_i(load_weight_i),
    .load_weight_q(load_weight_q),
    .out_i(tile_i[6*BEAM_OUT_W +: BEAM_OUT_W]),
    .out_q(tile_q[6*BEAM_OUT_W +: BEAM_OUT_W]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(tile_scan[5]),
    .scan_out(tile_scan[6])
  );

  dbf_tile u_tile7 (
    .clk(clk),
    .rst_n(logic_rst_n),
    .sample_i(line_i[7]),
    .sample_q(line_q[7]),
    .load_en(tile_load_en[7]),
    .load_taps(load_taps),
    .load_offset(load_offset),
    .load_weight_i(load_weight_i),
    .load_weight_q(load_weight_q),
    .out_i(tile_i[7*BEAM_OUT_W +: BEAM_OUT_W]),
    .out_q(tile_q[7*BEAM_OUT_W +: BEAM_OUT_W]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(tile_scan[6]),
    .scan_out(tile_scan[7])
  );

  assign scan_out = {{(TOP_CHAINS - TILE_CHAINS){1'b0}}, tile_scan[CHANNELS-1]};

  // node sums and chain
  adder_tree u_adder_tree (
    .clk(clk),
    .tile_i(tile_i),
    .tile_q(tile_q),
    .node_sum(node_sum)
  );

  chain_stage u_chain (
    .clk(clk),
    .rst_n(logic_rst_n),
    .up_sum(up_sum),
    .up_valid(up_valid),
    .node_sum(node_sum),
    .dn_sum(dn_sum),
    .dn_valid(dn_valid),
    .corr_u_i(corr_u_i),
    .corr_u_q(corr_u_q),
    .corr_n_i(corr_n_i),
    .corr_n_q(corr_n_q),
    .corr_v(corr_v)
  );

endmodule
