// Zero operands of one beam's interpolator and weight give a zero output
module tile_datapath
  import dbf_pkg::*;
(
  input logic clk,
  input logic [TAPS-1:0][SAMPLE_W/2-1:0][3:0] digits_i,
  input logic [TAPS-1:0][SAMPLE_W/2-1:0][3:0] digits_q,
  input logic [TAPS-1:0][TAP_W:0] taps,
  input logic [TAPS-1:0][TAP_W:0] taps_negated,
  input logic [INTERP_W-1:0] value_i,
  input logic [INTERP_W-1:0] value_q,
  input logic [3:0][WEIGHT_W:0] weights
);

  logic [INTERP_W-1:0] interpolated_i;
  logic [INTERP_W-1:0] interpolated_q;
  logic [TILE_OUT_W-1:0] out_i;
  logic [TILE_OUT_W-1:0] out_q;

  // The two modules are checked apart, each from free operands.
  tile_interpolator u_interpolator (
    .clk(clk),
    .digits_i(digits_i),
    .digits_q(digits_q),
    .taps(taps),
    .taps_negated(taps_negated),
    .value_i(interpolated_i),
    .value_q(interpolated_q)
  );

  tile_weight u_weight (
    .clk(clk),
    .value_i(value_i),
    .value_q(value_q),
    .weight_i(weights[0]),
    .weight_i_negated(weights[1]),
    .weight_q(weights[2]),
    .weight_q_negated(weights[3]),
    .out_i(out_i),
    .out_q(out_q)
  );

  // operands two edges back, zero before the start like every register
  logic [1:0] taps_were_zero = '1;
  logic [1:0] value_was_zero = '1;
  logic [1:0] weights_were_zero = '1;

  // The control run leaves tap 0 free and must fail.
`ifdef CONTROL
  localparam int FIRST_TAP = 1;
`else
  localparam int FIRST_TAP = 0;
`endif

  logic taps_zero;

  always_comb begin
    taps_zero = 1'b1;
    for (int k = FIRST_TAP; k < TAPS; k++) begin
      taps_zero &= taps[k] == '0 && taps_negated[k] == '0;
    end
  end

  always_ff @(posedge clk) begin
    taps_were_zero <= {taps_were_zero[0], taps_zero};
    value_was_zero <= {value_was_zero[0], value_i == '0 && value_q == '0};
    weights_were_zero <= {weights_were_zero[0], weights == '0};
  end

  always_comb begin
    assert (!taps_were_zero[1] || (interpolated_i == '0 && interpolated_q == '0));
    assert (!value_was_zero[1] || (out_i == '0 && out_q == '0));
    assert (!weights_were_zero[1] || (out_i == '0 && out_q == '0));
  end

endmodule
