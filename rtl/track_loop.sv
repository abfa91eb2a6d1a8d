// Delay-locked tracking loop of one beam.
// An early-late correlator forms e[j] = ui[j] (ni[j+1] - ni[j-1]) +
// uq[j] (nq[j+1] - nq[j-1]) from the operands of the centre add and sums it
// over a window of 2^(6+ksel) counted samples. Six edges after the window's
// last sample j, base moves by -floor(E / 2^shift), clamped to the bounds
// where every channel of the beam clamps, which come from the steering delays
// standing after edge j+2.
module track_loop
  import dbf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [9:0]                    u_i,
  input  logic [9:0]                    u_q,
  input  logic [9:0]                    n_i,
  input  logic [9:0]                    n_q,
  input  logic                          v,

  input  logic                          enable,
  input  logic [2:0]                    ksel,
  input  logic [5:0]                    shift,
  input  logic                          ctrl_write,
  input  logic                          base_write,
  input  logic [BASE_W-1:0]             base_wdata,
  input  logic [CHANNELS*STEER_W-1:0]   steer,

  output logic [BASE_W-1:0]             base,
  output logic                          update,
  output logic [1:0]                    status,
  output logic [31:0]                   error
);

  localparam int ACC_W = 34;
  localparam int SCALED_W = 16;
  localparam int COUNT_W = 14;

  // correlator input, sample j at edge j
  logic signed [9:0] in_u_i;
  logic signed [9:0] in_u_q;
  logic signed [9:0] in_n_i;
  logic signed [9:0] in_n_q;
  logic              in_v;
  logic              in_enable;

  always_ff @(posedge clk) begin
    in_u_i <= u_i;
    in_u_q <= u_q;
    in_n_i <= n_i;
    in_n_q <= n_q;
    in_v <= v;
  end

  // A LOOP_CTRL write discards every sample up to and including its own edge,
  // so each count bit in flight is cleared by ctrl_write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_enable <= 1'b0;
    end else begin
      in_enable <= enable & !ctrl_write;
    end
  end

  // neighbours, sample j at edge j+1
  logic signed [9:0] mid_u_i;
  logic signed [9:0] mid_u_q;
  logic signed [9:0] mid_n_i;
  logic signed [9:0] mid_n_q;
  logic signed [9:0] old_n_i;
  logic signed [9:0] old_n_q;
  logic              mid_count;

  always_ff @(posedge clk) begin
    mid_u_i <= in_u_i;
    mid_u_q <= in_u_q;
    mid_n_i <= in_n_i;
    mid_n_q <= in_n_q;
    old_n_i <= mid_n_i;
    old_n_q <= mid_n_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_count <= 1'b0;
    end else begin
      mid_count <= in_v & in_enable & !ctrl_write;
    end
  end

  // Products, edge j+2. A full subtract followed by a 10 x 11 product does
  // not fit one cycle, so n[j+1] - n[j-1] is taken in three slices (bits 9:6,
  // 5:3 and 2:0), each slice difference is short, and the three products are
  // summed in carry-save form with the accumulator.
  logic              row_count_next;
  logic              row_count;
  logic signed [4:0] slice_high_i;
  logic signed [3:0] slice_mid_i;
  logic signed [3:0] slice_low_i;
  logic signed [4:0] slice_high_q;
  logic signed [3:0] slice_mid_q;
  logic signed [3:0] slice_low_q;
  logic [13:0]       product_high_i;
  logic [12:0]       product_mid_i;
  logic [12:0]       product_low_i;
  logic [13:0]       product_high_q;
  logic [12:0]       product_mid_q;
  logic [12:0]       product_low_q;

  assign row_count_next = mid_count & !ctrl_write;

  assign slice_high_i = 5'(signed'(in_n_i[9:6])) - 5'(signed'(old_n_i[9:6]));
  assign slice_mid_i = signed'({1'b0, in_n_i[5:3]}) - signed'({1'b0, old_n_i[5:3]});
  assign slice_low_i = signed'({1'b0, in_n_i[2:0]}) - signed'({1'b0, old_n_i[2:0]});
  assign slice_high_q = 5'(signed'(in_n_q[9:6])) - 5'(signed'(old_n_q[9:6]));
  assign slice_mid_q = signed'({1'b0, in_n_q[5:3]}) - signed'({1'b0, old_n_q[5:3]});
  assign slice_low_q = signed'({1'b0, in_n_q[2:0]}) - signed'({1'b0, old_n_q[2:0]});

  always_ff @(posedge clk) begin
    if (row_count_next) begin
      product_high_i <= 14'(mid_u_i * slice_high_i);
      product_mid_i <= 13'(mid_u_i * slice_mid_i);
      product_low_i <= 13'(mid_u_i * slice_low_i);
      product_high_q <= 14'(mid_u_q * slice_high_q);
      product_mid_q <= 13'(mid_u_q * slice_mid_q);
      product_low_q <= 13'(mid_u_q * slice_low_q);
    end else begin
      product_high_i <= '0;
      product_mid_i <= '0;
      product_low_i <= '0;
      product_high_q <= '0;
      product_mid_q <= '0;
      product_low_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_count <= 1'b0;
    end else begin
      row_count <= row_count_next;
    end
  end

  // carry-save window accumulator, edge j+3
  logic [ACC_W-1:0]   acc_sum;
  logic [ACC_W-1:0]   acc_carry;
  logic [COUNT_W-1:0] window_count;
  logic               acc_done;
  logic               acc_clear;
  logic               acc_load;
  logic [COUNT_W-1:0] count_start;
  logic [COUNT_W-1:0] count_next;
  logic [COUNT_W-1:0] window_size;
  logic               done_next;
  logic [ACC_W-1:0]   row [9];
  logic [ACC_W-1:0]   level1 [6];
  logic [ACC_W-1:0]   level2 [4];
  logic [ACC_W-1:0]   level3 [3];
  logic [ACC_W-1:0]   sum_next;
  logic [ACC_W-1:0]   carry_next;

  function automatic logic [ACC_W-1:0] csa_sum(logic [ACC_W-1:0] a, logic [ACC_W-1:0] b, logic [ACC_W-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [ACC_W-1:0] csa_carry(logic [ACC_W-1:0] a, logic [ACC_W-1:0] b, logic [ACC_W-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  assign acc_clear = !rst_n | ctrl_write;
  assign acc_load = acc_clear | acc_done | row_count;

  // Each product goes in with its sign bit inverted, which adds half its
  // range at the row's offset, and one constant row takes those offsets back
  // out. This keeps the rows narrow instead of sign-extending them.
  localparam logic [ACC_W-1:0] ROW_BIAS = ACC_W'(-(2 * ((64'd1 << 19) + (64'd1 << 15) + (64'd1 << 12))));

  assign row[0] = ACC_W'({!product_high_i[13], product_high_i[12:0]}) << 6;
  assign row[1] = ACC_W'({!product_mid_i[12], product_mid_i[11:0]}) << 3;
  assign row[2] = ACC_W'({!product_low_i[12], product_low_i[11:0]});
  assign row[3] = ACC_W'({!product_high_q[13], product_high_q[12:0]}) << 6;
  assign row[4] = ACC_W'({!product_mid_q[12], product_mid_q[11:0]}) << 3;
  assign row[5] = ACC_W'({!product_low_q[12], product_low_q[11:0]});
  assign row[6] = ROW_BIAS;

  // a finished window restarts from zero
  assign row[7] = acc_done ? '0 : acc_carry;
  assign row[8] = acc_done ? '0 : acc_sum;

  // 3:2 compressor tree
  assign level1[0] = csa_sum(row[0], row[1], row[2]);
  assign level1[1] = csa_carry(row[0], row[1], row[2]);
  assign level1[2] = csa_sum(row[3], row[4], row[5]);
  assign level1[3] = csa_carry(row[3], row[4], row[5]);
  assign level1[4] = csa_sum(row[6], row[7], row[8]);
  assign level1[5] = csa_carry(row[6], row[7], row[8]);

  assign level2[0] = csa_sum(level1[0], level1[1], level1[2]);
  assign level2[1] = csa_carry(level1[0], level1[1], level1[2]);
  assign level2[2] = csa_sum(level1[3], level1[4], level1[5]);
  assign level2[3] = csa_carry(level1[3], level1[4], level1[5]);

  assign level3[0] = csa_sum(level2[0], level2[1], level2[2]);
  assign level3[1] = csa_carry(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];

  assign sum_next = csa_sum(level3[0], level3[1], level3[2]);
  assign carry_next = csa_carry(level3[0], level3[1], level3[2]);

  always_ff @(posedge clk) begin
    if (acc_load) begin
      acc_sum <= acc_clear ? '0 : sum_next;
      acc_carry <= acc_clear ? '0 : carry_next;
    end
  end

  // window count
  assign count_start = acc_done ? '0 : window_count;
  assign window_size = COUNT_W'(64) << ksel;
  assign count_next = count_start + COUNT_W'(row_count);
  assign done_next = row_count & (count_next == window_size);

  always_ff @(posedge clk) begin
    if (acc_load) begin
      window_count <= acc_clear ? '0 : count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_clear) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= done_next;
    end
  end

  // window total, edge j+4
  logic signed [ACC_W-1:0] total;
  logic                    total_done;

  always_ff @(posedge clk) begin
    if (acc_done) begin
      total <= signed'(acc_sum + acc_carry);
    end
  end

  always_ff @(posedge clk) begin
    if (acc_clear) begin
      total_done <= 1'b0;
    end else begin
      total_done <= acc_done;
    end
  end

  // scaling, edge j+5
  // Shift and enable are taken one cycle early. They change only with a
  // LOOP_CTRL write, and a write on this edge clears pending anyway.
  logic signed [ACC_W-1:0]    shifted;
  logic                       shifted_fits;
  logic                       error_fits;
  logic signed [SCALED_W-1:0] scaled;
  logic [31:0]                error_next;
  logic                       pending;

  assign shifted = total >>> shift;
  assign shifted_fits = (shifted[ACC_W-1:SCALED_W-1] == '0) | (shifted[ACC_W-1:SCALED_W-1] == '1);
  assign error_fits = (total[ACC_W-1:31] == '0) | (total[ACC_W-1:31] == '1);

  always_ff @(posedge clk) begin
    if (total_done) begin
      if (shifted_fits) begin
        scaled <= shifted[SCALED_W-1:0];
      end else begin
        scaled <= {total[ACC_W-1], {(SCALED_W-1){!total[ACC_W-1]}}};
      end
      if (error_fits) begin
        error_next <= total[31:0];
      end else begin
        error_next <= {total[ACC_W-1], {31{!total[ACC_W-1]}}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (acc_clear) begin
      pending <= 1'b0;
    end else begin
      pending <= total_done & enable;
    end
  end

  // steering bounds, one compare level per edge
  logic [STEER_W-1:0] pair_min [4];
  logic [STEER_W-1:0] pair_max [4];
  logic [STEER_W-1:0] quad_min [2];
  logic [STEER_W-1:0] quad_max [2];

  // edge j+3 takes the steering delays that stand after edge j+2
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (steer[(2*p)*STEER_W +: STEER_W] < steer[(2*p+1)*STEER_W +: STEER_W]) begin
        pair_min[p] <= steer[(2*p)*STEER_W +: STEER_W];
        pair_max[p] <= steer[(2*p+1)*STEER_W +: STEER_W];
      end else begin
        pair_min[p] <= steer[(2*p+1)*STEER_W +: STEER_W];
        pair_max[p] <= steer[(2*p)*STEER_W +: STEER_W];
      end
    end
  end

  // edge j+4
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      quad_min[h] <= (pair_min[2*h] < pair_min[2*h+1]) ? pair_min[2*h] : pair_min[2*h+1];
      quad_max[h] <= (pair_max[2*h] > pair_max[2*h+1]) ? pair_max[2*h] : pair_max[2*h+1];
    end
  end

  // Edge j+5. Both candidates of each bound are formed beside the compare
  // and one is picked, to keep the subtract off the compare path.
  logic signed [BASE_W-1:0] bound_high;
  logic signed [BASE_W-1:0] bound_low;

  always_ff @(posedge clk) begin
    if (quad_min[0] < quad_min[1]) begin
      bound_high <= BASE_W'(FINE_MAX) - BASE_W'(quad_min[0]);
    end else begin
      bound_high <= BASE_W'(FINE_MAX) - BASE_W'(quad_min[1]);
    end
    if (quad_max[0] > quad_max[1]) begin
      bound_low <= -BASE_W'(quad_max[0]);
    end else begin
      bound_low <= -BASE_W'(quad_max[1]);
    end
  end

  // update, edge j+6
  localparam int TEST_W = SCALED_W + 2;

  logic signed [TEST_W-1:0] high_test;
  logic signed [TEST_W-1:0] low_test;
  logic              at_high;
  logic              at_low;
  logic [BASE_W-1:0] stepped;
  logic [BASE_W-1:0] base_next;
  logic              base_load;

  assign high_test = TEST_W'(bound_high) + TEST_W'(scaled) - TEST_W'(signed'(base));
  assign low_test = TEST_W'(signed'(base)) - TEST_W'(scaled) - TEST_W'(bound_low);
  assign at_high = high_test[TEST_W-1];
  assign at_low = low_test[TEST_W-1];
  assign stepped = base - scaled[BASE_W-1:0];

  always_comb begin
    if (!rst_n) begin
      base_next = '0;
    end else if (pending & at_high) begin
      base_next = bound_high;
    end else if (pending & at_low) begin
      base_next = bound_low;
    end else if (pending) begin
      base_next = stepped;
    end else begin
      base_next = base_wdata;
    end
  end

  assign base_load = !rst_n | pending | base_write;

  always_ff @(posedge clk) begin
    if (base_load) begin
      base <= base_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | pending) begin
      status <= {at_low & rst_n, at_high & rst_n};
      error <= error_next & {32{rst_n}};
    end
  end

  assign update = pending;

endmodule
