// Self-checking testbench of dbf_tile

module dbf_tile_tb;
  import dbf_pkg::TAPS;

  real period = 0.8333334;
  string test;
  int tb_errors = 0;

  logic                 clk = 0;
  logic                 rst_n = 1;
  logic [7:0]           sample_i = 0;
  logic [7:0]           sample_q = 0;
  logic [1:0]           load_en = 0;
  logic [2*TAPS*10-1:0] load_taps = 0;
  logic [9:0]           load_offset = 0;
  logic [19:0]          load_weight_i = 0;
  logic [19:0]          load_weight_q = 0;
  logic [31:0]          out_i;
  logic [31:0]          out_q;
  logic                 test_mode = 0;
  logic                 scan_en = 0;
  logic [3:0]           scan_in = 0;
  logic [3:0]           scan_out;

  dbf_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .load_en       (load_en),
    .load_taps     (load_taps),
    .load_offset   (load_offset),
    .load_weight_i (load_weight_i),
    .load_weight_q (load_weight_q),
    .out_i         (out_i),
    .out_q         (out_q),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  dbf_tile_ref model (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .load_en       (load_en),
    .load_taps     (load_taps),
    .load_offset   (load_offset),
    .load_weight_i (load_weight_i),
    .load_weight_q (load_weight_q),
    .out_i         (out_i),
    .out_q         (out_q)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 0.8333334;
    end
    forever begin
      #(period / 2.0 * 1ns) clk = ~clk;
    end
  end

  task automatic tb_fail(input string what);
    tb_errors++;
    if (tb_errors <= 12) begin
      $display("ERROR %t: %s", $time, what);
    end
  endtask

  bit [63:0] prng = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [31:0] random32();
    prng ^= prng << 13;
    prng ^= prng >> 7;
    prng ^= prng << 17;
    return prng[63:32];
  endfunction

  function automatic int uniform(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // Stimulus settings, read by the drive at every falling edge
  bit extreme = 0;
  bit extreme_sets = 0;
  bit tie_sets = 0;
  int load_chance = 0;
  int burst_left [2] = '{0, 0};
  int burst_max = 1;
  bit beams_apart = 0;
  bit quiet = 0;

  function automatic bit signed [7:0] random_sample();
    if (extreme) begin
      case (random32() % 4)
        0: return 8'sd127;
        1: return -8'sd128;
        default: begin
        end
      endcase
    end
    return 8'(random32());
  endfunction

  function automatic bit [9:0] random_coefficient();
    if (extreme_sets) begin
      case (random32() % 4)
        0: return 10'h1FF;
        1: return 10'h200;
        default: begin
        end
      endcase
    end
    if (tie_sets) begin
      return 10'(uniform(-4, 4) * 32);
    end
    if (random32() % 2 == 0) begin
      return 10'(uniform(-60, 100));
    end
    return 10'(random32());
  endfunction

  // Load buses carry junk whenever their beam does not load
  task automatic drive();
    sample_i = random_sample();
    sample_q = random_sample();
    for (int beam = 0; beam < 2; beam++) begin
      bit start;
      start = !quiet && int'(random32() % 100) < load_chance;
      if (beams_apart && burst_left[1 - beam] > 0) begin
        start = 0;
      end
      if (burst_left[beam] == 0 && start) begin
        burst_left[beam] = uniform(1, burst_max);
      end
      load_en[beam] = burst_left[beam] > 0;
      if (burst_left[beam] > 0) begin
        burst_left[beam]--;
      end
      for (int k = 0; k < TAPS; k++) begin
        load_taps[10 * (TAPS * beam + k) +: 10] = random_coefficient();
      end
      load_offset[5 * beam +: 5] = load_en[beam] ? 5'(uniform(0, 31 - TAPS)) : 5'(random32());
      load_weight_i[10 * beam +: 10] = random_coefficient();
      load_weight_q[10 * beam +: 10] = random_coefficient();
    end
    if (quiet) begin
      load_en = 0;
      burst_left = '{0, 0};
    end
  endtask

  always @(negedge clk) begin
    drive();
  end

  task automatic cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  // Synchronous reset, changed at a falling edge like the top drives it
  task automatic reset_tile(input int length);
    quiet = 1;
    cycles(2);
    @(negedge clk);
    rst_n = 0;
    cycles(length);
    @(negedge clk);
    rst_n = 1;
    quiet = 0;
  endtask

  // Runs

  // Bursts of loads on consecutive edges, both beams at once
  task automatic run_consecutive();
    load_chance = 8;
    burst_max = 12;
    cycles(150000);
  endtask

  // One beam loads while the other holds, and single loads between
  task automatic run_one_beam();
    beams_apart = 1;
    load_chance = 6;
    burst_max = 4;
    cycles(80000);
    burst_max = 1;
    load_chance = 20;
    cycles(80000);
  endtask

  // Full-scale samples and coefficients, then sets that land on ties
  task automatic run_saturation();
    extreme = 1;
    extreme_sets = 1;
    load_chance = 3;
    burst_max = 3;
    cycles(60000);
    extreme_sets = 0;
    tie_sets = 1;
    cycles(30000);
    extreme = 0;
    cycles(30000);
  endtask

  // Resets in mid-traffic, with loads on the first edges after them
  task automatic run_reset();
    load_chance = 10;
    burst_max = 6;
    for (int index = 0; index < 200; index++) begin
      cycles(uniform(20, 400));
      reset_tile(uniform(1, 12));
      if (index % 2 == 0) begin
        load_chance = 100;
        cycles(uniform(1, 3));
        load_chance = 10;
      end
    end
    cycles(200);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test)) begin
      test = "consecutive";
    end
    quiet = 1;
    rst_n = 0;
    cycles(8);
    @(negedge clk);
    rst_n = 1;
    quiet = 0;

    case (test)
      "consecutive": run_consecutive();
      "one_beam": run_one_beam();
      "saturation": run_saturation();
      "reset": run_reset();
      default: tb_fail($sformatf("unknown test %s", test));
    endcase
    quiet = 1;
    cycles(20);

    $display("%s: TAPS %0d, %0d edges, %0d outputs checked, %0d skipped, %0d loads (%0d back to back, %0d with the other beam idle)",
             test, TAPS, model.edge_count, model.checked, model.skipped, model.loads, model.back_to_back,
             model.single_beam);
    $display("%s: %0d zero outputs checked after a reset", test, model.zero_checked);
    $display("%s: interpolator saturation %0d high %0d low, ties %0d interpolator %0d weight", test,
             model.interp_sat_high, model.interp_sat_low, model.interp_ties, model.weight_ties);
    if (model.checked < model.edge_count) begin
      tb_fail("fewer than half of the outputs were checked");
    end
    if (model.loads < 100 || (test == "consecutive" && model.back_to_back < 100)
        || (test == "one_beam" && model.single_beam < 100) || (test == "reset" && model.zero_checked < 1000)) begin
      tb_fail("too few loads of the kind this run is for");
    end
    if (test == "saturation" && (model.interp_sat_high == 0 || model.interp_sat_low == 0
                                 || model.interp_ties == 0 || model.weight_ties == 0)) begin
      tb_fail("a saturation limit or a tie was never reached");
    end
    if (model.errors == 0 && tb_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(200us);
    $display("BENCH FAIL watchdog at %t in test %s", $time, test);
    $finish;
  end

endmodule
