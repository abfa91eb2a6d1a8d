// Node beam sums over the eight tiles, two register stages
module adder_tree
  import dbf_pkg::*;
(
  input  logic                                 clk,
  input  logic [CHANNELS*BEAMS*TILE_OUT_W-1:0] tile_i,
  input  logic [CHANNELS*BEAMS*TILE_OUT_W-1:0] tile_q,
  output logic [2*BEAMS*NODE_W-1:0]            node_sum
);

  localparam int PARTS = 2 * BEAMS;
  localparam int HALF_W = TILE_OUT_W + 2;
  localparam int HALVES = 2;

  // Parts are packed {beam 1 Q, beam 1 I, beam 0 Q, beam 0 I} as on up_sum.
  // Each tile output enters with its sign bit inverted, which makes it an
  // unsigned value offset by 2^15. The eight offsets add up to 2^18, and
  // inverting the top bit of the total takes them out again, so the
  // carry-save adders carry no sign extension.
  for (genvar part = 0; part < PARTS; part++) begin : g_part
    localparam int BEAM = part / 2;

    logic [HALF_W-1:0] term [CHANNELS];
    logic [HALF_W-1:0] half_sum [HALVES];
    logic [HALF_W-1:0] half_carry [HALVES];
    logic [NODE_W-1:0] total;

    for (genvar c = 0; c < CHANNELS; c++) begin : g_term
      localparam int LSB = (BEAMS*c + BEAM) * TILE_OUT_W;

      if (part % 2 == 0) begin : g_i
        assign term[c] = {2'b00, ~tile_i[LSB + TILE_OUT_W-1], tile_i[LSB +: TILE_OUT_W-1]};
      end else begin : g_q
        assign term[c] = {2'b00, ~tile_q[LSB + TILE_OUT_W-1], tile_q[LSB +: TILE_OUT_W-1]};
      end
    end

    // first stage, carry-save sum of each side of the centre column
    // The west side holds tiles 0, 1, 4 and 5 and the east side 2, 3, 6 and 7.
    for (genvar side = 0; side < HALVES; side++) begin : g_side
      localparam int FIRST = 2 * side;

      logic [HALF_W-1:0] a;
      logic [HALF_W-1:0] b;
      logic [HALF_W-1:0] c;
      logic [HALF_W-1:0] d;
      logic [HALF_W-1:0] sum_abc;
      logic [HALF_W-1:0] carry_abc;

      assign a = term[FIRST];
      assign b = term[FIRST + 1];
      assign c = term[FIRST + 4];
      assign d = term[FIRST + 5];
      assign sum_abc = a ^ b ^ c;
      assign carry_abc = ((a & b) | (a & c) | (b & c)) << 1;

      always_ff @(posedge clk) begin
        half_sum[side] <= sum_abc ^ carry_abc ^ d;
        half_carry[side] <= ((sum_abc & carry_abc) | (sum_abc & d) | (carry_abc & d)) << 1;
      end
    end

    // second stage, total
    assign total = NODE_W'(half_sum[0]) + NODE_W'(half_carry[0]) + NODE_W'(half_sum[1]) + NODE_W'(half_carry[1]);

    always_ff @(posedge clk) begin
      node_sum[part*NODE_W +: NODE_W] <= {~total[NODE_W-1], total[NODE_W-2:0]};
    end
  end

endmodule
