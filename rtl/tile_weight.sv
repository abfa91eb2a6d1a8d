// One beam's complex weight
//
// The interpolated sample v is multiplied by the beam's weight w, with
// yi = vi wi - vq wq and yq = vi wq + vq wi. Stage 1 recodes vi and vq and
// reduces each output's two products to two vectors. Stage 2 adds them and
// rounds the Q3.17 sum to Q3.12 into the tile's output register.
module tile_weight
  import dbf_pkg::*;
(
  input  logic clk,
  input  logic [INTERP_W-1:0] value_i,
  input  logic [INTERP_W-1:0] value_q,
  input  logic [WEIGHT_W:0] weight_i,
  input  logic [WEIGHT_W:0] weight_i_negated,
  input  logic [WEIGHT_W:0] weight_q,
  input  logic [WEIGHT_W:0] weight_q_negated,
  output logic [TILE_OUT_W-1:0] out_i,
  output logic [TILE_OUT_W-1:0] out_q
);

  localparam int DIGITS = INTERP_W / 2;
  localparam int SUM_W = 21;
  localparam int SHIFT = 5;

  logic [DIGITS-1:0][3:0] digits_i;
  logic [DIGITS-1:0][3:0] digits_q;
  logic [1:0][SUM_W-1:0] vectors_i;
  logic [1:0][SUM_W-1:0] vectors_q;
  logic [1:0][SUM_W-1:0] vectors_i_reg;
  logic [1:0][SUM_W-1:0] vectors_q_reg;
  logic [TILE_OUT_W-1:0] rounded_i;
  logic [TILE_OUT_W-1:0] rounded_q;

  // stage 1
  tile_booth_recode #(
    .WIDTH(INTERP_W)
  ) u_recode_i (
    .value(value_i),
    .digits(digits_i)
  );

  tile_booth_recode #(
    .WIDTH(INTERP_W)
  ) u_recode_q (
    .value(value_q),
    .digits(digits_q)
  );

  // vq wq enters yi as vq (-wq)
  tile_dot_product #(
    .TERMS(2),
    .DIGITS(DIGITS),
    .MULTIPLICAND_W(WEIGHT_W + 1),
    .SUM_W(SUM_W)
  ) u_dot_i (
    .digits({digits_q, digits_i}),
    .multiplicand({weight_q_negated, weight_i}),
    .multiplicand_negated({weight_q, weight_i_negated}),
    .vectors(vectors_i)
  );

  tile_dot_product #(
    .TERMS(2),
    .DIGITS(DIGITS),
    .MULTIPLICAND_W(WEIGHT_W + 1),
    .SUM_W(SUM_W)
  ) u_dot_q (
    .digits({digits_q, digits_i}),
    .multiplicand({weight_i, weight_q}),
    .multiplicand_negated({weight_i_negated, weight_q_negated}),
    .vectors(vectors_q)
  );

  always_ff @(posedge clk) begin
    vectors_i_reg <= vectors_i;
    vectors_q_reg <= vectors_q;
  end

  // stage 2
  // The sum is at most 2^19 in magnitude, so the rounded value lies within
  // +-16384 and always fits 16 bits. We leave out the clip to 16 bits, which
  // could never act.
  tile_round #(
    .IN_W(SUM_W),
    .SHIFT(SHIFT)
  ) u_round_i (
    .sum(vectors_i_reg[0]),
    .carry(vectors_i_reg[1]),
    .result(rounded_i)
  );

  tile_round #(
    .IN_W(SUM_W),
    .SHIFT(SHIFT)
  ) u_round_q (
    .sum(vectors_q_reg[0]),
    .carry(vectors_q_reg[1]),
    .result(rounded_q)
  );

  always_ff @(posedge clk) begin
    out_i <= rounded_i;
    out_q <= rounded_q;
  end

endmodule
