// One beam's TAPS register-file read ports
module tile_read_port
  import dbf_pkg::*;
(
  input  logic clk,
  input  logic [RF_DEPTH-1:0][2*SAMPLE_W-1:0] entries,
  input  logic [OFFSET_W-1:0] write_pointer,
  input  logic [OFFSET_W-1:0] offset,
  output logic [TAPS-1:0][SAMPLE_W/2-1:0][3:0] digits_i,
  output logic [TAPS-1:0][SAMPLE_W/2-1:0][3:0] digits_q
);

  logic [OFFSET_W-1:0] base_address;
  logic [RF_DEPTH-1:0] base_select;
  logic [TAPS-1:0][RF_DEPTH-1:0] read_select;
  logic [TAPS-1:0][SAMPLE_W/2-1:0][3:0] read_digits_i;
  logic [TAPS-1:0][SAMPLE_W/2-1:0][3:0] read_digits_q;

  // Tap 0 addresses the entry at write_pointer - offset. At offset 0 that is
  // the entry written on the same edge as the address register, so the data
  // register one edge later takes the base_address sample. The oldest tap stays one
  // entry short of a wrap.
  assign base_address = write_pointer - offset;
  assign base_select = RF_DEPTH'(1) << base_address;

  // The address register holds the address decoded, one select per entry,
  // because a binary address bit would drive 256 mux inputs. Tap k reads k
  // entries further back, which is the decoded tap 0 address rotated by k.
  always_ff @(posedge clk) begin
    for (int k = 0; k < TAPS; k++)
      read_select[k] <= RF_DEPTH'({base_select, base_select} >> k);
  end

  for (genvar k = 0; k < TAPS; k++) begin : g_port
    logic [RF_DEPTH-1:0] select;
    logic [2*SAMPLE_W-1:0] word;

    assign select = read_select[k];

    // AND-OR read
    always_comb begin
      word = '0;
      for (int entry = 0; entry < RF_DEPTH; entry++)
        word = word | (entries[entry] & {(2*SAMPLE_W){select[entry]}});
    end

    // The read has time to spare, so the samples are Booth-recoded here and
    // the data register holds the digits that the interpolator multiplies by.
    tile_booth_recode #(
      .WIDTH(SAMPLE_W)
    ) u_recode_i (
      .value(word[2*SAMPLE_W-1:SAMPLE_W]),
      .digits(read_digits_i[k])
    );

    tile_booth_recode #(
      .WIDTH(SAMPLE_W)
    ) u_recode_q (
      .value(word[SAMPLE_W-1:0]),
      .digits(read_digits_q[k])
    );
  end

  always_ff @(posedge clk) begin
    digits_i <= read_digits_i;
    digits_q <= read_digits_q;
  end

endmodule
