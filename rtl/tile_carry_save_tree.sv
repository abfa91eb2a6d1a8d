// Carry-save reduction of ROWS vectors to KEEP
//
// This is a Wallace tree. Each level replaces every group of three rows by a
// sum row and a carry row, passes the one or two rows left over straight
// through, and hands the result to the next level until no more than KEEP
// rows remain. Carries out of the top bit are dropped, so the outputs add up
// to the total of the rows modulo 2^WIDTH.
module tile_carry_save_tree #(
  parameter int ROWS = 3,
  parameter int KEEP = 2,
  parameter int WIDTH = 20
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [KEEP-1:0][WIDTH-1:0] vectors
);

  localparam int GROUPS = ROWS / 3;
  localparam int LEFT_OVER = ROWS % 3;
  localparam int NEXT_ROWS = 2 * GROUPS + LEFT_OVER;

  if (ROWS <= KEEP) begin : g_done
    for (genvar row = 0; row < KEEP; row++) begin : g_row
      if (row < ROWS) begin : g_pass
        assign vectors[row] = rows[row];
      end else begin : g_empty
        assign vectors[row] = '0;
      end
    end
  end else begin : g_level
    logic [NEXT_ROWS-1:0][WIDTH-1:0] reduced;

    // full adders, one group of three rows each
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      assign a = rows[3*group];
      assign b = rows[3*group+1];
      assign c = rows[3*group+2];
      assign reduced[2*group] = a ^ b ^ c;
      assign reduced[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    // rows left over
    for (genvar row = 0; row < LEFT_OVER; row++) begin : g_pass
      assign reduced[2*GROUPS+row] = rows[3*GROUPS+row];
    end

    tile_carry_save_tree #(
      .ROWS(NEXT_ROWS),
      .KEEP(KEEP),
      .WIDTH(WIDTH)
    ) u_next (
      .rows(reduced),
      .vectors(vectors)
    );
  end

endmodule
