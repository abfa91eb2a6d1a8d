// One beam's fractional-delay interpolator
//
// The TAPS samples read for this beam, already Booth-recoded, are filtered
// with the beam's taps, I and Q alike. Stage 1 forms the rows of all products
// and reduces them to three vectors per part. Stage 2 reduces those to two,
// adds them, rounds the Q4.15 sum to Q0.9 and saturates it to 10 bits.
module tile_interpolator
  import dbf_pkg::*;
(
  input  logic clk,
  input  logic [TAPS-1:0][SAMPLE_W/2-1:0][3:0] digits_i,
  input  logic [TAPS-1:0][SAMPLE_W/2-1:0][3:0] digits_q,
  input  logic [TAPS-1:0][TAP_W:0] taps,
  input  logic [TAPS-1:0][TAP_W:0] taps_negated,
  output logic [INTERP_W-1:0] value_i,
  output logic [INTERP_W-1:0] value_q
);

  // The sum is at most 5 x 2^16 in magnitude, so 20 bits hold it and its
  // rounded value cannot wrap in 14.
  localparam int SUM_W = 20;
  localparam int SHIFT = 6;
  localparam int ROUNDED_W = SUM_W - SHIFT;

  // The last full-adder level of the tree is placed after the register,
  // where the add and round leave room for it, to shorten stage 1.
  localparam int KEEP = 3;

  logic [KEEP-1:0][SUM_W-1:0] vectors_i;
  logic [KEEP-1:0][SUM_W-1:0] vectors_q;
  logic [KEEP-1:0][SUM_W-1:0] vectors_i_reg;
  logic [KEEP-1:0][SUM_W-1:0] vectors_q_reg;
  logic [1:0][SUM_W-1:0] pair_i;
  logic [1:0][SUM_W-1:0] pair_q;
  logic [ROUNDED_W-1:0] rounded_i;
  logic [ROUNDED_W-1:0] rounded_q;
  logic [INTERP_W-1:0] clipped_i;
  logic [INTERP_W-1:0] clipped_q;

  // stage 1
  tile_dot_product #(
    .TERMS(TAPS),
    .DIGITS(SAMPLE_W / 2),
    .MULTIPLICAND_W(TAP_W + 1),
    .SUM_W(SUM_W),
    .KEEP(KEEP)
  ) u_dot_i (
    .digits(digits_i),
    .multiplicand(taps),
    .multiplicand_negated(taps_negated),
    .vectors(vectors_i)
  );

  tile_dot_product #(
    .TERMS(TAPS),
    .DIGITS(SAMPLE_W / 2),
    .MULTIPLICAND_W(TAP_W + 1),
    .SUM_W(SUM_W),
    .KEEP(KEEP)
  ) u_dot_q (
    .digits(digits_q),
    .multiplicand(taps),
    .multiplicand_negated(taps_negated),
    .vectors(vectors_q)
  );

  always_ff @(posedge clk) begin
    vectors_i_reg <= vectors_i;
    vectors_q_reg <= vectors_q;
  end

  // stage 2
  tile_carry_save_tree #(
    .ROWS(KEEP),
    .KEEP(2),
    .WIDTH(SUM_W)
  ) u_last_i (
    .rows(vectors_i_reg),
    .vectors(pair_i)
  );

  tile_carry_save_tree #(
    .ROWS(KEEP),
    .KEEP(2),
    .WIDTH(SUM_W)
  ) u_last_q (
    .rows(vectors_q_reg),
    .vectors(pair_q)
  );

  tile_round #(
    .IN_W(SUM_W),
    .SHIFT(SHIFT)
  ) u_round_i (
    .sum(pair_i[0]),
    .carry(pair_i[1]),
    .result(rounded_i)
  );

  tile_round #(
    .IN_W(SUM_W),
    .SHIFT(SHIFT)
  ) u_round_q (
    .sum(pair_q[0]),
    .carry(pair_q[1]),
    .result(rounded_q)
  );

  tile_saturate #(
    .IN_W(ROUNDED_W),
    .OUT_W(INTERP_W)
  ) u_saturate_i (
    .value(rounded_i),
    .result(clipped_i)
  );

  tile_saturate #(
    .IN_W(ROUNDED_W),
    .OUT_W(INTERP_W)
  ) u_saturate_q (
    .value(rounded_q),
    .result(clipped_q)
  );

  always_ff @(posedge clk) begin
    value_i <= clipped_i;
    value_q <= clipped_q;
  end

endmodule
