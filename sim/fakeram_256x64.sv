// Simulation model of the fakeram_256x64 macro
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];

  // A write replaces the word. The kit's model ORs the new data into the old
  // word, which is not how the macro behaves. Read data is valid only in the
  // cycle after a read and is unknown after a write or an idle cycle.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && (^{we_in, addr_in} === 1'bx)) begin
      for (int word = 0; word < 256; word++) begin
        mem[word] <= 'x;
      end
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      mem[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
