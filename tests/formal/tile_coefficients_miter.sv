// One beam's coefficient registers against a mutant of them, from equal inputs
//
// In tile_beam the taps reach the output through four registers and the
// weights through two, so the output at edge n is a function of the read
// digits and taps after n - 4 and the weights after n - 2. The assertions say
// that a mutant taps register never meets a nonzero weight there, and that a
// mutant weight register never meets a nonzero tap. tile_datapath.sv proves
// that a zero operand gives a zero output.
module tile_coefficients_miter
  import dbf_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic load_en,
  input logic [TAPS-1:0][TAP_W-1:0] load_taps,
  input logic [OFFSET_W-1:0] load_offset,
  input logic [WEIGHT_W-1:0] load_weight_i,
  input logic [WEIGHT_W-1:0] load_weight_q
);

  logic [OFFSET_W-1:0] gold_offset;
  logic [TAPS-1:0][TAP_W:0] gold_taps;
  logic [TAPS-1:0][TAP_W:0] gold_taps_negated;
  logic [3:0][WEIGHT_W:0] gold_weights;

  logic [OFFSET_W-1:0] mutant_offset;
  logic [TAPS-1:0][TAP_W:0] mutant_taps;
  logic [TAPS-1:0][TAP_W:0] mutant_taps_negated;
  logic [3:0][WEIGHT_W:0] mutant_weights;

  tile_coefficients u_gold (
    .clk(clk),
    .reset(reset),
    .load_en(load_en),
    .load_taps(load_taps),
    .load_offset(load_offset),
    .load_weight_i(load_weight_i),
    .load_weight_q(load_weight_q),
    .offset(gold_offset),
    .taps(gold_taps),
    .taps_negated(gold_taps_negated),
    .weight_i(gold_weights[0]),
    .weight_i_negated(gold_weights[1]),
    .weight_q(gold_weights[2]),
    .weight_q_negated(gold_weights[3])
  );

  tile_coefficients_mutant u_mutant (
    .clk(clk),
    .reset(reset),
    .load_en(load_en),
    .load_taps(load_taps),
    .load_offset(load_offset),
    .load_weight_i(load_weight_i),
    .load_weight_q(load_weight_q),
    .offset(mutant_offset),
    .taps(mutant_taps),
    .taps_negated(mutant_taps_negated),
    .weight_i(mutant_weights[0]),
    .weight_i_negated(mutant_weights[1]),
    .weight_q(mutant_weights[2]),
    .weight_q_negated(mutant_weights[3])
  );

  logic taps_differ;
  logic taps_zero;
  logic weights_differ;
  logic weights_zero;

  assign taps_differ = gold_taps != mutant_taps || gold_taps_negated != mutant_taps_negated;
  assign taps_zero = gold_taps == '0 && gold_taps_negated == '0 && mutant_taps == '0 && mutant_taps_negated == '0;
  assign weights_differ = gold_weights != mutant_weights;
  assign weights_zero = gold_weights == '0 && mutant_weights == '0;

  // taps two edges back
  logic [1:0] taps_differed = '0;
  logic [1:0] taps_were_zero = '1;

  always_ff @(posedge clk) begin
    taps_differed <= {taps_differed[0], taps_differ};
    taps_were_zero <= {taps_were_zero[0], taps_zero};
  end

`ifdef LONG_RESET
  // The top's synchronizer and distribution register never give the tile a
  // reset of a single cycle.
  logic [1:0] reset_history = '0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[0], reset};
  end

  always_comb begin
    if (reset_history == 2'b01) assume (reset);
  end
`endif

  always_comb begin
    assert (gold_offset == mutant_offset);
    assert (!taps_differed[1] || weights_zero);
    assert (!weights_differ || taps_were_zero[1]);
  end

endmodule
