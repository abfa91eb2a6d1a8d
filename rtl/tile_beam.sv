// One beam of the tile: read ports, interpolator and weight
module tile_beam
  import dbf_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [RF_DEPTH-1:0][2*SAMPLE_W-1:0] entries,
  input  logic [OFFSET_W-1:0] write_pointer,
  input  logic load_en,
  input  logic [TAPS-1:0][TAP_W-1:0] load_taps,
  input  logic [OFFSET_W-1:0] load_offset,
  input  logic [WEIGHT_W-1:0] load_weight_i,
  input  logic [WEIGHT_W-1:0] load_weight_q,
  output logic [TILE_OUT_W-1:0] out_i,
  output logic [TILE_OUT_W-1:0] out_q
);

  logic [OFFSET_W-1:0] offset;
  logic [TAPS-1:0][TAP_W:0] taps;
  logic [TAPS-1:0][TAP_W:0] taps_negated;
  logic [WEIGHT_W:0] weight_i;
  logic [WEIGHT_W:0] weight_i_negated;
  logic [WEIGHT_W:0] weight_q;
  logic [WEIGHT_W:0] weight_q_negated;
  logic [TAPS-1:0][SAMPLE_W/2-1:0][3:0] digits_i;
  logic [TAPS-1:0][SAMPLE_W/2-1:0][3:0] digits_q;
  logic [INTERP_W-1:0] value_i;
  logic [INTERP_W-1:0] value_q;

  tile_coefficients u_coefficients (
    .clk(clk),
    .reset(reset),
    .load_en(load_en),
    .load_taps(load_taps),
    .load_offset(load_offset),
    .load_weight_i(load_weight_i),
    .load_weight_q(load_weight_q),
    .offset(offset),
    .taps(taps),
    .taps_negated(taps_negated),
    .weight_i(weight_i),
    .weight_i_negated(weight_i_negated),
    .weight_q(weight_q),
    .weight_q_negated(weight_q_negated)
  );

  tile_read_port u_read_port (
    .clk(clk),
    .entries(entries),
    .write_pointer(write_pointer),
    .offset(offset),
    .digits_i(digits_i),
    .digits_q(digits_q)
  );

  tile_interpolator u_interpolator (
    .clk(clk),
    .digits_i(digits_i),
    .digits_q(digits_q),
    .taps(taps),
    .taps_negated(taps_negated),
    .value_i(value_i),
    .value_q(value_q)
  );

  tile_weight u_weight (
    .clk(clk),
    .value_i(value_i),
    .value_q(value_q),
    .weight_i(weight_i),
    .weight_i_negated(weight_i_negated),
    .weight_q(weight_q),
    .weight_q_negated(weight_q_negated),
    .out_i(out_i),
    .out_q(out_q)
  );

endmodule
