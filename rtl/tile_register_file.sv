// Sample register file storage and write pointer
module tile_register_file
  import dbf_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [2*SAMPLE_W-1:0] write_data,
  output logic [RF_DEPTH-1:0][2*SAMPLE_W-1:0] entries,
  output logic [OFFSET_W-1:0] write_pointer
);

  logic [RF_DEPTH-1:0] write_enable;

  always_ff @(posedge clk) begin
    if (reset)
      write_pointer <= '0;
    else
      write_pointer <= write_pointer + 1'b1;
  end

  always_comb begin
    for (int entry = 0; entry < RF_DEPTH; entry++)
      write_enable[entry] = (write_pointer == OFFSET_W'(entry));
  end

  // one clock gate per entry
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < RF_DEPTH; entry++)
      if (write_enable[entry])
        entries[entry] <= write_data;
  end

endmodule
