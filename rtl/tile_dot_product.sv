// Sum of signed products in carry-save form
//
// Each multiplier arrives as radix-4 Booth digits, every digit selects one row
// from the multiplicand or its negation, and the rows of all terms go into a
// single carry-save tree. The KEEP vectors that come out add up, modulo
// 2^SUM_W, to the sum of the products. The caller registers them and finishes
// the sum in its next stage.
module tile_dot_product #(
  parameter int TERMS = 4,
  parameter int DIGITS = 4,
  parameter int MULTIPLICAND_W = 11,
  parameter int SUM_W = 20,
  parameter int KEEP = 2
) (
  input  logic [TERMS-1:0][DIGITS-1:0][3:0] digits,
  input  logic [TERMS-1:0][MULTIPLICAND_W-1:0] multiplicand,
  input  logic [TERMS-1:0][MULTIPLICAND_W-1:0] multiplicand_negated,
  output logic [KEEP-1:0][SUM_W-1:0] vectors
);

  localparam int ROWS = TERMS * DIGITS;

  logic [ROWS-1:0][SUM_W-1:0] rows;

  // Booth rows
  for (genvar term = 0; term < TERMS; term++) begin : g_term
    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic [MULTIPLICAND_W:0] row;

      tile_booth_row #(
        .WIDTH(MULTIPLICAND_W)
      ) u_row (
        .digit(digits[term][digit]),
        .multiplicand(multiplicand[term]),
        .multiplicand_negated(multiplicand_negated[term]),
        .row(row)
      );

      assign rows[term*DIGITS+digit] = SUM_W'(signed'(row)) << (2 * digit);
    end
  end

  // carry-save tree
  tile_carry_save_tree #(
    .ROWS(ROWS),
    .KEEP(KEEP),
    .WIDTH(SUM_W)
  ) u_tree (
    .rows(rows),
    .vectors(vectors)
  );

endmodule
