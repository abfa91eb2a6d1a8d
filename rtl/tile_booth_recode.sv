// Radix-4 Booth recoding of a signed value
module tile_booth_recode #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH/2-1:0][3:0] digits
);

  logic [WIDTH:0] padded;

  assign padded = {value, 1'b0};

  // Digit i comes from value bits 2i+1, 2i and 2i-1, one-hot as
  // {-2, -1, +2, +1}, all low for zero.
  for (genvar i = 0; i < WIDTH / 2; i++) begin : g_digit
    logic [2:0] bits;
    assign bits = padded[2*i +: 3];
    assign digits[i][0] = ~bits[2] & (bits[1] ^ bits[0]);
    assign digits[i][1] = ~bits[2] & bits[1] & bits[0];
    assign digits[i][2] = bits[2] & (bits[1] ^ bits[0]);
    assign digits[i][3] = bits[2] & ~bits[1] & ~bits[0];
  end

endmodule
