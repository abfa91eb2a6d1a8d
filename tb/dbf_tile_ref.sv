// Cycle reference of dbf_tile and the checks of its outputs

module dbf_tile_ref
  import dbf_pkg::TAPS;
(
  input logic                    clk,
  input logic                    rst_n,
  input logic [7:0]              sample_i,
  input logic [7:0]              sample_q,
  input logic [1:0]              load_en,
  input logic [2*TAPS*10-1:0]    load_taps,
  input logic [9:0]              load_offset,
  input logic [19:0]             load_weight_i,
  input logic [19:0]             load_weight_q,
  input logic [31:0]             out_i,
  input logic [31:0]             out_q
);

  localparam int HISTORY = 64;
  localparam int SETTLE = 6;

  int errors = 0;
  longint edge_count = 0;
  longint checked = 0;
  longint skipped = 0;
  longint loads = 0;
  longint zero_checked = 0;
  longint back_to_back = 0;
  longint single_beam = 0;
  int interp_sat_high = 0;
  int interp_sat_low = 0;
  int interp_ties = 0;
  int weight_ties = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 12) begin
      $display("ERROR %t edge %0d: %s", $time, edge_count, what);
    end
    if (errors == 12) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endtask

  function automatic longint rne(input longint value, input int shift);
    longint quotient;
    longint remainder;
    longint half;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = 64'sd1 <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) begin
      quotient = quotient + 1;
    end
    return quotient;
  endfunction

  function automatic longint sat(input longint value, input int width);
    longint top;
    longint bottom;
    top = (64'sd1 <<< (width - 1)) - 1;
    bottom = -(64'sd1 <<< (width - 1));
    return value > top ? top : value < bottom ? bottom : value;
  endfunction

  // Samples t[n] by edge
  bit signed [7:0] hist_i [HISTORY];
  bit signed [7:0] hist_q [HISTORY];
  bit hist_known [HISTORY];

  // Coefficient set of each beam after each edge
  bit signed [9:0] set_tap [HISTORY][2][TAPS];
  int set_offset [HISTORY][2];
  bit signed [9:0] set_wi [HISTORY][2];
  bit signed [9:0] set_wq [HISTORY][2];
  bit set_known [HISTORY][2];
  bit set_zero [HISTORY][2];

  // Reset as the tile sees it, one register behind the port
  bit reset_reg = 0;
  bit reset_seen = 0;
  longint reset_edge = -100;
  bit [1:0] loaded_before = 0;

  // Expected outputs after the last edge
  bit expect_known [2];
  bit expect_zero [2];
  int expect_i [2];
  int expect_q [2];

  task automatic clk_edge();
    int current;
    int previous;
    int past;
    current = int'((edge_count + 1) % HISTORY);
    previous = int'(edge_count % HISTORY);
    edge_count++;

    // Tile reset register, and the logic behind it
    if (reset_reg && !reset_seen) begin
      reset_edge = edge_count;
    end
    reset_seen = reset_reg;
    reset_reg = !rst_n;

    // Outputs from the set after edge n - 6 and t[n - 6 - o - k]
    past = int'((edge_count - SETTLE) % HISTORY);
    for (int beam = 0; beam < 2; beam++) begin
      longint sum_i;
      longint sum_q;
      longint v_i;
      longint v_q;
      longint raw;
      bit known;
      known = edge_count > SETTLE && set_known[past][beam];
      sum_i = 0;
      sum_q = 0;
      for (int k = 0; k < TAPS; k++) begin
        int slot;
        slot = int'((edge_count - SETTLE - set_offset[past][beam] - k) % HISTORY);
        if (set_tap[past][beam][k] != 0) begin
          known &= hist_known[slot] && edge_count - SETTLE - set_offset[past][beam] - k > 0;
          sum_i += longint'(set_tap[past][beam][k]) * hist_i[slot];
          sum_q += longint'(set_tap[past][beam][k]) * hist_q[slot];
        end
      end
      v_i = sat(rne(sum_i, 6), 10);
      v_q = sat(rne(sum_q, 6), 10);
      if (known) begin
        interp_sat_high += rne(sum_i, 6) > 511 || rne(sum_q, 6) > 511;
        interp_sat_low += rne(sum_i, 6) < -512 || rne(sum_q, 6) < -512;
        interp_ties += (sum_i & 63) == 32 || (sum_q & 63) == 32;
      end
      raw = v_i * set_wi[past][beam] - v_q * set_wq[past][beam];
      weight_ties += known && (raw & 31) == 16;
      expect_i[beam] = int'(sat(rne(raw, 5), 16));
      raw = v_i * set_wq[past][beam] + v_q * set_wi[past][beam];
      weight_ties += known && (raw & 31) == 16;
      expect_q[beam] = int'(sat(rne(raw, 5), 16));

      // In the first six edges of a reset the stages may hold parts of the
      // old set, and after them every output is zero until the next load
      if (edge_count - reset_edge < SETTLE) begin
        known = 0;
      end else if (set_zero[past][beam]) begin
        known = 1;
      end
      expect_known[beam] = known;
      expect_zero[beam] = set_zero[past][beam];
      if (set_zero[past][beam]) begin
        expect_i[beam] = 0;
        expect_q[beam] = 0;
      end
    end

    // Sample register. A reset leaves the register file's history
    // unspecified, so every sample taken before it is dropped.
    if (reset_seen) begin
      for (int slot = 0; slot < HISTORY; slot++) begin
        hist_known[slot] = 0;
      end
    end
    hist_i[current] = sample_i;
    hist_q[current] = sample_q;
    hist_known[current] = !reset_seen && edge_count > 1;

    // Load register
    for (int beam = 0; beam < 2; beam++) begin
      for (int k = 0; k < TAPS; k++) begin
        set_tap[current][beam][k] = set_tap[previous][beam][k];
      end
      set_offset[current][beam] = set_offset[previous][beam];
      set_wi[current][beam] = set_wi[previous][beam];
      set_wq[current][beam] = set_wq[previous][beam];
      set_known[current][beam] = set_known[previous][beam];
      set_zero[current][beam] = set_zero[previous][beam];
      if (reset_seen) begin
        for (int k = 0; k < TAPS; k++) begin
          set_tap[current][beam][k] = 0;
        end
        set_offset[current][beam] = 0;
        set_wi[current][beam] = 0;
        set_wq[current][beam] = 0;
        set_known[current][beam] = 1;
        set_zero[current][beam] = 1;
      end else if (load_en[beam]) begin
        for (int k = 0; k < TAPS; k++) begin
          set_tap[current][beam][k] = load_taps[10 * (TAPS * beam + k) +: 10];
        end
        set_offset[current][beam] = int'(load_offset[5 * beam +: 5]);
        set_wi[current][beam] = load_weight_i[10 * beam +: 10];
        set_wq[current][beam] = load_weight_q[10 * beam +: 10];
        set_known[current][beam] = 1;
        set_zero[current][beam] = 0;
        loads++;
        back_to_back += loaded_before[beam];
        single_beam += !load_en[1 - beam];
      end
      loaded_before[beam] = load_en[beam] && !reset_seen;
    end
  endtask

  always @(posedge clk) begin
    clk_edge();
  end

  always @(negedge clk) begin
    for (int beam = 0; beam < 2; beam++) begin
      if (!expect_known[beam]) begin
        skipped++;
        continue;
      end
      checked++;
      zero_checked += expect_zero[beam];
      if (out_i[16 * beam +: 16] !== 16'(expect_i[beam]) || out_q[16 * beam +: 16] !== 16'(expect_q[beam])) begin
        fail($sformatf("beam %0d out I %04h Q %04h, expected I %04h Q %04h", beam, out_i[16 * beam +: 16],
                       out_q[16 * beam +: 16], 16'(expect_i[beam]), 16'(expect_q[beam])));
      end
    end
  end

  initial begin
    for (int slot = 0; slot < HISTORY; slot++) begin
      hist_known[slot] = 0;
      for (int beam = 0; beam < 2; beam++) begin
        set_known[slot][beam] = 0;
        set_zero[slot][beam] = 0;
        set_offset[slot][beam] = 0;
      end
    end
    expect_known = '{0, 0};
    expect_zero = '{0, 0};
  end

endmodule
