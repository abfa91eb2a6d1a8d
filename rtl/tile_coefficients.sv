// One beam's coefficient registers
//
// The load port registers take the offset, taps and weight on every edge,
// and a delayed copy of load_en walks beside them. Each part of a set moves
// on only when its own load flag is high and reaches its active register on
// the edge before the stage that uses it, so a set taken at edge L is used
// whole by the output at L + 6, however soon the next load follows. Active
// registers clear to zero on reset.
module tile_coefficients
  import dbf_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic load_en,
  input  logic [TAPS-1:0][TAP_W-1:0] load_taps,
  input  logic [OFFSET_W-1:0] load_offset,
  input  logic [WEIGHT_W-1:0] load_weight_i,
  input  logic [WEIGHT_W-1:0] load_weight_q,
  output logic [OFFSET_W-1:0] offset,
  output logic [TAPS-1:0][TAP_W:0] taps,
  output logic [TAPS-1:0][TAP_W:0] taps_negated,
  output logic [WEIGHT_W:0] weight_i,
  output logic [WEIGHT_W:0] weight_i_negated,
  output logic [WEIGHT_W:0] weight_q,
  output logic [WEIGHT_W:0] weight_q_negated
);

  // load_delay[d] is high after edge L + d
  logic [3:0] load_delay;

  logic [TAPS-1:0][TAP_W-1:0] port_taps;
  logic [OFFSET_W-1:0] port_offset;
  logic [WEIGHT_W-1:0] port_weight_i;
  logic [WEIGHT_W-1:0] port_weight_q;

  logic [OFFSET_W-1:0] held_offset;
  logic [TAPS-1:0][TAP_W-1:0] staged_taps;
  logic [2:0][WEIGHT_W-1:0] staged_weight_i;
  logic [2:0][WEIGHT_W-1:0] staged_weight_q;
  logic [WEIGHT_W:0] next_weight_i;
  logic [WEIGHT_W:0] next_weight_q;

  // load port registers
  always_ff @(posedge clk) begin
    if (reset)
      load_delay <= '0;
    else
      load_delay <= {load_delay[2:0], load_en};
  end

  always_ff @(posedge clk) begin
    port_taps <= load_taps;
    port_offset <= load_offset;
    port_weight_i <= load_weight_i;
    port_weight_q <= load_weight_q;
  end

  // offset, used by the read address at L + 1
  always_ff @(posedge clk) begin
    if (reset | load_delay[0])
      held_offset <= reset ? '0 : port_offset;
  end

  // The read address register loads on the same edge as held_offset, so the
  // new offset is taken from the port register for that one cycle.
  assign offset = load_delay[0] ? port_offset : held_offset;

  // taps, active from L + 2
  always_ff @(posedge clk) begin
    if (load_delay[0])
      staged_taps <= port_taps;
  end

  always_ff @(posedge clk) begin
    if (reset | load_delay[1]) begin
      for (int k = 0; k < TAPS; k++) begin
        taps[k] <= reset ? '0 : (TAP_W + 1)'(signed'(staged_taps[k]));
        taps_negated[k] <= reset ? '0 : -(TAP_W + 1)'(signed'(staged_taps[k]));
      end
    end
  end

  // weight, active from L + 4
  always_ff @(posedge clk) begin
    if (load_delay[0]) begin
      staged_weight_i[0] <= port_weight_i;
      staged_weight_q[0] <= port_weight_q;
    end
    if (load_delay[1]) begin
      staged_weight_i[1] <= staged_weight_i[0];
      staged_weight_q[1] <= staged_weight_q[0];
    end
    if (load_delay[2]) begin
      staged_weight_i[2] <= staged_weight_i[1];
      staged_weight_q[2] <= staged_weight_q[1];
    end
  end

  assign next_weight_i = (WEIGHT_W + 1)'(signed'(staged_weight_i[2]));
  assign next_weight_q = (WEIGHT_W + 1)'(signed'(staged_weight_q[2]));

  always_ff @(posedge clk) begin
    if (reset | load_delay[3]) begin
      weight_i <= reset ? '0 : next_weight_i;
      weight_i_negated <= reset ? '0 : -next_weight_i;
      weight_q <= reset ? '0 : next_weight_q;
      weight_q_negated <= reset ? '0 : -next_weight_q;
    end
  end

endmodule
