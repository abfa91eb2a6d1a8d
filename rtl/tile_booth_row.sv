// Radix-4 Booth partial product from a one-hot digit
module tile_booth_row #(
  parameter int WIDTH = 11
) (
  input  logic [3:0] digit,
  input  logic [WIDTH-1:0] multiplicand,
  input  logic [WIDTH-1:0] multiplicand_negated,
  output logic [WIDTH:0] row
);

  logic [WIDTH:0] plus_single;
  logic [WIDTH:0] plus_double;
  logic [WIDTH:0] minus_single;
  logic [WIDTH:0] minus_double;

  // The negated multiplicand comes from a coefficient register, so a
  // negative digit selects it directly and no row needs a +1 correction.
  assign plus_single = {multiplicand[WIDTH-1], multiplicand};
  assign plus_double = {multiplicand, 1'b0};
  assign minus_single = {multiplicand_negated[WIDTH-1], multiplicand_negated};
  assign minus_double = {multiplicand_negated, 1'b0};

  assign row = ({(WIDTH + 1){digit[0]}} & plus_single)
             | ({(WIDTH + 1){digit[1]}} & plus_double)
             | ({(WIDTH + 1){digit[2]}} & minus_single)
             | ({(WIDTH + 1){digit[3]}} & minus_double);

endmodule
