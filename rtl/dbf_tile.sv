// Sivakasi-DBF channel tile
//
// The tile writes its channel's delayed sample into a 32-entry register file
// every cycle. Each of the two beams reads TAPS consecutive samples at its own
// offset, interpolates them with its taps and applies its complex weight. A
// sample taken by the sample register at edge m meets tap k of a beam with
// offset o in that beam's output at edge m + 6 + o + k, and a coefficient set
// taken by the load registers at edge L is used whole from edge L + 6.
module dbf_tile
  import dbf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [SAMPLE_W-1:0] sample_i,
  input  logic [SAMPLE_W-1:0] sample_q,
  input  logic [BEAMS-1:0] load_en,
  input  logic [BEAMS*TAPS*TAP_W-1:0] load_taps,
  input  logic [BEAMS*OFFSET_W-1:0] load_offset,
  input  logic [BEAMS*WEIGHT_W-1:0] load_weight_i,
  input  logic [BEAMS*WEIGHT_W-1:0] load_weight_q,
  output logic [BEAMS*TILE_OUT_W-1:0] out_i,
  output logic [BEAMS*TILE_OUT_W-1:0] out_q,
  // scan is stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic test_mode,
  input  logic scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TILE_CHAINS-1:0] scan_out
);

  localparam int BEAM_TAPS_W = TAPS * TAP_W;

  logic rst_n_reg;
  logic reset;
  logic [2*SAMPLE_W-1:0] sample_reg;
  logic [RF_DEPTH-1:0][2*SAMPLE_W-1:0] entries;
  logic [OFFSET_W-1:0] write_pointer;

  // reset and sample registers
  always_ff @(posedge clk) begin
    rst_n_reg <= rst_n;
    sample_reg <= {sample_i, sample_q};
  end

  assign reset = ~rst_n_reg;

  tile_register_file u_register_file (
    .clk(clk),
    .reset(reset),
    .write_data(sample_reg),
    .entries(entries),
    .write_pointer(write_pointer)
  );

  // beams
  tile_beam u_beam0 (
    .clk(clk),
    .reset(reset),
    .entries(entries),
    .write_pointer(write_pointer),
    .load_en(load_en[0]),
    .load_taps(load_taps[0 +: BEAM_TAPS_W]),
    .load_offset(load_offset[0 +: OFFSET_W]),
    .load_weight_i(load_weight_i[0 +: WEIGHT_W]),
    .load_weight_q(load_weight_q[0 +: WEIGHT_W]),
    .out_i(out_i[0 +: TILE_OUT_W]),
    .out_q(out_q[0 +: TILE_OUT_W])
  );

  tile_beam u_beam1 (
    .clk(clk),
    .reset(reset),
    .entries(entries),
    .write_pointer(write_pointer),
    .load_en(load_en[1]),
    .load_taps(load_taps[BEAM_TAPS_W +: BEAM_TAPS_W]),
    .load_offset(load_offset[OFFSET_W +: OFFSET_W]),
    .load_weight_i(load_weight_i[WEIGHT_W +: WEIGHT_W]),
    .load_weight_q(load_weight_q[WEIGHT_W +: WEIGHT_W]),
    .out_i(out_i[TILE_OUT_W +: TILE_OUT_W]),
    .out_q(out_q[TILE_OUT_W +: TILE_OUT_W])
  );

  assign scan_out = '0;

endmodule
