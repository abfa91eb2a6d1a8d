// Round a carry-save value to nearest even
//
// The value is sum + carry, and the result is that value divided by 2^SHIFT
// and rounded to nearest with ties to even. We add the low SHIFT bits on their
// own first, which gives the carry into the kept part and the rounding
// decision early. Both are folded into the kept part by one full-adder level,
// so that a single two-input add remains. The caller must keep the value
// small enough that the result cannot wrap.
module tile_round #(
  parameter int IN_W = 20,
  parameter int SHIFT = 6
) (
  input  logic [IN_W-1:0] sum,
  input  logic [IN_W-1:0] carry,
  output logic [IN_W-SHIFT-1:0] result
);

  localparam int OUT_W = IN_W - SHIFT;

  logic [SHIFT:0] low;
  logic low_carry;
  logic kept_odd;
  logic round_up;
  logic [2:0][OUT_W-1:0] kept_rows;
  logic [1:0][OUT_W-1:0] kept_pair;

  // low part
  assign low = {1'b0, sum[SHIFT-1:0]} + {1'b0, carry[SHIFT-1:0]};
  assign low_carry = low[SHIFT];

  // Round up above one half, and on exactly one half only when the kept part
  // is odd.
  assign kept_odd = sum[SHIFT] ^ carry[SHIFT] ^ low_carry;
  assign round_up = low[SHIFT-1] & ((|low[SHIFT-2:0]) | kept_odd);

  // kept part
  assign kept_rows[0] = sum[IN_W-1:SHIFT];
  assign kept_rows[1] = carry[IN_W-1:SHIFT];
  assign kept_rows[2] = OUT_W'({low_carry & round_up, low_carry ^ round_up});

  tile_carry_save_tree #(
    .ROWS(3),
    .KEEP(2),
    .WIDTH(OUT_W)
  ) u_fold (
    .rows(kept_rows),
    .vectors(kept_pair)
  );

  assign result = kept_pair[0] + kept_pair[1];

endmodule
