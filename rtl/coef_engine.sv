// Coefficient engine of one beam
//
// A change of the beam sets the refresh count to eight, and each later edge
// with a count left reads the tap table for the channel under the pointer and
// moves the pointer on. The address is that channel's phase, worked out from
// the register values standing just before the read edge, and the offset and
// weight are registered at the same edge so that the whole set reaches the
// tile one edge later with the SRAM data. A tap table write takes the SRAM,
// and the read waits.
module coef_engine
  import dbf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [CHANNELS*STEER_W-1:0]  steer,
  input  logic [CHANNELS*WEIGHT_W-1:0] weight_i,
  input  logic [CHANNELS*WEIGHT_W-1:0] weight_q,
  input  logic [BASE_W-1:0]            base,
  input  logic                         change,
  input  logic                         tap_write,
  input  logic [PHASE_W-1:0]           tap_phase,
  input  logic [TAPS*TAP_W-1:0]        tap_stage,
  output logic [CHANNELS-1:0]          load_en,
  output logic [TAPS*TAP_W-1:0]        load_taps,
  output logic [OFFSET_W-1:0]          load_offset,
  output logic [WEIGHT_W-1:0]          load_weight_i,
  output logic [WEIGHT_W-1:0]          load_weight_q
);

  localparam int OFFSET_LIMIT = (FINE_MAX + 1) >> PHASE_W;
  localparam int WHOLE_W = OFFSET_W + 2;

  logic [CHANNELS-1:0] pointer;
  logic [3:0] remaining;
  logic [3:0] remaining_next;
  logic read;

  logic [STEER_W-1:0] channel_steer;
  logic [WEIGHT_W-1:0] channel_weight_i;
  logic [WEIGHT_W-1:0] channel_weight_q;
  logic [PHASE_W:0] phase_sum;
  logic carry;
  logic [WHOLE_W-1:0] whole_steer;
  logic [WHOLE_W-1:0] whole_base;
  logic [WHOLE_W-1:0] whole_sum [2];
  logic [1:0] below_if;
  logic [1:0] above_if;
  logic below;
  logic above;
  logic [OFFSET_W-1:0] whole;
  logic [PHASE_W-1:0] phase;
  logic [OFFSET_W-1:0] offset;

  logic ram_ce;
  logic [PHASE_W-1:0] ram_addr;

  // refresh sequence
  assign read = (remaining != '0) && !tap_write;

  // The channel pointer is one-hot so that it selects the steer value
  // without a decoder on the path to the SRAM address.
  always_ff @(posedge clk) begin
    if (!rst_n || read) begin
      pointer <= rst_n ? {pointer[CHANNELS-2:0], pointer[CHANNELS-1]} : CHANNELS'(1);
    end
  end

  always_comb begin
    remaining_next = remaining;
    if (read) begin
      remaining_next = remaining - 1'b1;
    end
    if (change) begin
      remaining_next = 4'(CHANNELS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || read || change) begin
      remaining <= rst_n ? remaining_next : '0;
    end
  end

  // values of the current channel
  always_comb begin
    channel_steer = '0;
    channel_weight_i = '0;
    channel_weight_q = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      channel_steer = channel_steer | (steer[c*STEER_W +: STEER_W] & {STEER_W{pointer[c]}});
      channel_weight_i = channel_weight_i | (weight_i[c*WEIGHT_W +: WEIGHT_W] & {WEIGHT_W{pointer[c]}});
      channel_weight_q = channel_weight_q | (weight_q[c*WEIGHT_W +: WEIGHT_W] & {WEIGHT_W{pointer[c]}});
    end
  end

  // fine delay
  // FINE_MAX + 1 is a whole number of samples, so the clamp depends only on
  // the whole-sample part of steer + base. That part is worked out for both
  // carries out of the phase byte, which keeps the long carry off the path to
  // the SRAM address.
  assign phase_sum = {1'b0, channel_steer[PHASE_W-1:0]} + {1'b0, base[PHASE_W-1:0]};
  assign carry = phase_sum[PHASE_W];
  assign whole_steer = {2'b00, channel_steer[STEER_W-1:PHASE_W]};
  assign whole_base = {base[BASE_W-1], base[BASE_W-1:PHASE_W]};

  for (genvar carry_in = 0; carry_in < 2; carry_in++) begin : g_carry
    assign whole_sum[carry_in] = whole_steer + whole_base + WHOLE_W'(carry_in);
    assign below_if[carry_in] = whole_sum[carry_in][WHOLE_W-1];
    assign above_if[carry_in] = !whole_sum[carry_in][WHOLE_W-1] && whole_sum[carry_in] >= WHOLE_W'(OFFSET_LIMIT);
  end

  assign below = below_if[carry];
  assign above = above_if[carry];
  assign whole = whole_sum[carry][OFFSET_W-1:0];
  assign phase = below ? '0 : (above ? '1 : phase_sum[PHASE_W-1:0]);
  assign offset = below ? '0 : (above ? OFFSET_W'(OFFSET_LIMIT - 1) : whole);

  // tap table
  // The address comes straight from the fine-delay logic because the read
  // must see a change made at the edge before it.
  assign ram_ce = read | tap_write;
  assign ram_addr = tap_write ? tap_phase : phase;

  tap_ram u_table (
    .clk(clk),
    .ce(ram_ce),
    .we(tap_write),
    .addr(ram_addr),
    .wdata(tap_stage),
    .rdata(load_taps)
  );

  // load port registers
  always_ff @(posedge clk) begin
    if (read) begin
      load_offset <= offset;
      load_weight_i <= channel_weight_i;
      load_weight_q <= channel_weight_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !read) begin
      load_en <= '0;
    end else begin
      load_en <= pointer;
    end
  end

endmodule
