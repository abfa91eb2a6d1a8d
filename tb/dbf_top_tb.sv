// Self-checking testbench of dbf_top

module dbf_top_tb;

  real period = 0.8333334;
  string test;
  int tb_errors = 0;

  logic        clk = 0;
  logic        cfg_clk = 0;
  logic        rst_n = 1;
  logic        cfg_rst_n = 1;
  logic [63:0] sample_i = 0;
  logic [63:0] sample_q = 0;
  logic [79:0] up_sum = 0;
  logic        up_valid = 0;
  logic [79:0] dn_sum;
  logic        dn_valid;
  logic        cfg_req = 0;
  logic        cfg_write = 0;
  logic [11:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [6:0]  scan_in = 0;
  logic [6:0]  scan_out;

  dbf_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .sample_i  (sample_i),
    .sample_q  (sample_q),
    .up_sum    (up_sum),
    .up_valid  (up_valid),
    .dn_sum    (dn_sum),
    .dn_valid  (dn_valid),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  dbf_ref model (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .sample_i  (sample_i),
    .sample_q  (sample_q),
    .up_sum    (up_sum),
    .up_valid  (up_valid),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .dn_sum    (dn_sum),
    .dn_valid  (dn_valid),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .test_mode (test_mode)
  );

  // Register map
  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] COMMON = 12'h010;
  localparam bit [11:0] STEER = 12'h020;
  localparam bit [11:0] WEIGHT = 12'h030;
  localparam bit [11:0] BASE = 12'h040;
  localparam bit [11:0] LOOP_CTRL = 12'h042;
  localparam bit [11:0] LOOP_STATUS = 12'h044;
  localparam bit [11:0] LOOP_ERROR = 12'h046;
  localparam bit [11:0] TAP_STAGE = 12'h050;
  localparam bit [11:0] TAP_WRITE = 12'h058;

  // Clocks

  // cfg_clk is locked to twelve clk periods (10.0000008 ns) with its edges
  // 0.37 of a clk period after a clk edge. Free-running clocks of 10 ns and
  // 0.8333334 ns drift and would in time put a cfg_clk edge on a clk edge,
  // where the access edge is not defined.
  localparam int CFG_RATIO = 12;
  localparam real CFG_PHASE = 0.37;
  longint clk_edges = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 0.8333334;
    end
    forever begin
      #(period / 2.0 * 1ns) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    clk_edges++;
    if (clk_edges % CFG_RATIO == 1) begin
      #(CFG_PHASE * period * 1ns) cfg_clk = 1;
    end else if (clk_edges % CFG_RATIO == 1 + CFG_RATIO / 2) begin
      #(CFG_PHASE * period * 1ns) cfg_clk = 0;
    end
  end

  // Helpers

  task automatic tb_fail(input string what);
    tb_errors++;
    if (tb_errors <= 12) begin
      $display("ERROR %t: %s", $time, what);
    end
  endtask

  bit [63:0] prng = 0;

  function automatic bit [31:0] random32();
    prng ^= prng << 13;
    prng ^= prng >> 7;
    prng ^= prng << 17;
    return prng[63:32];
  endfunction

  function automatic int uniform(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // The test thread steps at 0.75 of a period after a clk edge, clear of
  // the traffic drive at the falling edge and of the cfg_clk edges

  task automatic cycles(input int count);
    repeat (count) begin
      @(posedge clk);
      #(0.75 * period * 1ns);
    end
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) begin
      @(negedge cfg_clk);
    end
  endtask

  // Traffic, driven at the falling clk edge

  localparam int SAMPLES_ZERO = 0;
  localparam int SAMPLES_RANDOM = 1;
  localparam int SAMPLES_EXTREME = 2;
  localparam int SAMPLES_SQUARE = 3;

  localparam int UP_ZERO = 0;
  localparam int UP_RANDOM = 1;
  localparam int UP_SERVO = 2;
  localparam int UP_LIMITS = 3;

  localparam int VALID_LOW = 0;
  localparam int VALID_HIGH = 1;
  localparam int VALID_DROPS = 2;
  localparam int VALID_FALLING = 3;

  int sample_mode = SAMPLES_ZERO;
  int up_mode = UP_ZERO;
  int valid_mode = VALID_LOW;
  int hold_invalid = 0;
  int servo_dir [2] = '{0, 0};
  int servo_gain [2] = '{1, 1};
  bit servo_hold [2] = '{0, 0};
  int servo_target [2] = '{0, 0};

  // UP_SERVO picks the sign of each upstream sum from the reference's node
  // sums, so that every loop error has the sign of servo_dir (1 shortens
  // BASE, -1 lengthens it). servo_hold turns servo_dir towards servo_target,
  // which keeps every phase inside the tap words that a run has written.

  function automatic bit signed [7:0] random_sample();
    bit signed [7:0] value;
    value = 8'(random32());
    if (sample_mode == SAMPLES_EXTREME) begin
      case (random32() % 4)
        0: value = 8'sd127;
        1: value = -8'sd128;
        default: begin
        end
      endcase
    end
    return value;
  endfunction

  task automatic drive();
    int pattern;
    for (int c = 0; c < 8; c++) begin
      sample_i[8 * c +: 8] = sample_mode == SAMPLES_ZERO ? 8'd0 : random_sample();
      sample_q[8 * c +: 8] = sample_mode == SAMPLES_ZERO ? 8'd0 : random_sample();
      if (sample_mode == SAMPLES_SQUARE) begin
        sample_i[8 * c +: 8] = clk_edges % 4 < 2 ? 8'sd127 : -8'sd128;
        sample_q[8 * c +: 8] = clk_edges % 4 < 2 ? 8'sd127 : -8'sd128;
      end
    end

    for (int beam = 0; beam < 2; beam++) begin
      int dir;
      dir = servo_dir[beam];
      if (servo_hold[beam]) begin
        if (model.base[beam] > servo_target[beam]) begin
          dir = 1;
        end else if (model.base[beam] < servo_target[beam]) begin
          dir = -1;
        end else begin
          dir = (random32() & 1) ? 1 : -1;
        end
      end
      for (int part = 0; part < 2; part++) begin
        int value;
        int slope;
        case (up_mode)
          UP_RANDOM: begin
            value = int'(random32() % 1048576) - 524288;
          end
          UP_SERVO: begin
            slope = model.slope(beam, part[0]);
            value = (slope > 0 ? dir : slope < 0 ? -dir : 0) * servo_gain[beam] * 1024 + int'(random32() % 1024);
          end
          UP_LIMITS: begin
            case (random32() % 6)
              0: value = 524287;
              1: value = -524288;
              2: value = 524287 - int'(random32() % 4096);
              3: value = -524288 + int'(random32() % 4096);
              default: value = int'(random32() % 1048576) - 524288;
            endcase
          end
          default: begin
            value = 0;
          end
        endcase
        up_sum[40 * beam + 20 * part +: 20] = value[19:0];
      end
    end

    pattern = int'(clk_edges % 37);
    if (hold_invalid > 0) begin
      up_valid = 0;
      hold_invalid--;
    end else if (valid_mode == VALID_FALLING) begin
      up_valid = model.slope(0, 1) < 0;
    end else if (valid_mode == VALID_DROPS) begin
      up_valid = !(pattern >= 5 && pattern <= 7) && (random32() % 16 != 0);
    end else begin
      up_valid = valid_mode == VALID_HIGH;
    end
  endtask

  always @(negedge clk) begin
    drive();
  end

  // Register-port host

  task automatic port_idle();
    int waited;
    waited = 0;
    @(negedge cfg_clk);
    while (cfg_ack !== 1'b0 && waited < 60) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (cfg_ack !== 1'b0) begin
      tb_fail("cfg_ack stays high");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic port_raise(input bit write, input bit [11:0] addr, input bit [31:0] data);
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_req = 1;
  endtask

  task automatic port_wait_ack(output bit [31:0] data);
    int waited;
    waited = 0;
    @(negedge cfg_clk);
    while (cfg_ack !== 1'b1 && waited < 60) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (cfg_ack !== 1'b1) begin
      tb_fail($sformatf("no acknowledge for the access to %03h", cfg_addr));
    end
    data = cfg_rdata;
  endtask

  task automatic port_drop();
    cfg_req = 0;
  endtask

  task automatic access(input bit write, input bit [11:0] addr, input bit [31:0] data,
                        output bit [31:0] rdata);
    port_idle();
    port_raise(write, addr, data);
    port_wait_ack(rdata);
    port_drop();
  endtask

  task automatic write_reg(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    access(1, addr, data, unused);
  endtask

  task automatic read_reg(input bit [11:0] addr, output bit [31:0] data);
    access(0, addr, 0, data);
  endtask

  // The reference checks every read; this adds the value that a test means
  task automatic expect_reg(input bit [11:0] addr, input bit [31:0] value, input string why);
    bit [31:0] data;
    read_reg(addr, data);
    if (model.values_defined && data !== value) begin
      tb_fail($sformatf("%s: register %03h reads %08h, expected %08h", why, addr, data, value));
    end
  endtask

  // Resets and set-up

  int taps = 4;
  int fine_max = 7167;

  // Both resets fall a few cycles in, so that their synchronizers clear
  // from any start state
  task automatic power_on();
    rst_n = 1;
    cfg_rst_n = 1;
    cycles(3);
    rst_n = 0;
    cfg_rst_n = 0;
    cycles(60);
    rst_n = 1;
    cfg_cycles(1);
    cfg_rst_n = 1;
    cfg_cycles(2);
    read_id();
  endtask

  task automatic read_id();
    bit [31:0] data;
    read_reg(ID, data);
    taps = int'(data[15:0]);
    fine_max = (32 - taps) * 256 - 1;
    if (data[31:16] != 16'h5DBF || taps < 3 || taps > 5) begin
      tb_fail($sformatf("ID %08h", data));
      taps = 4;
      fine_max = (32 - taps) * 256 - 1;
    end
  endtask

  task automatic pulse_rst(input real phase, input int length);
    @(posedge clk);
    #(phase * period * 1ns);
    rst_n = 0;
    repeat (length) begin
      @(posedge clk);
    end
    #(0.5 * period * 1ns);
    rst_n = 1;
  endtask

  function automatic bit [31:0] weight_word(input int wi, input int wq);
    bit [31:0] word;
    word = 0;
    word[9:0] = wi[9:0];
    word[25:16] = wq[9:0];
    return word;
  endfunction

  function automatic bit [31:0] ctrl_word(input bit on, input int ksel, input int gain_shift);
    bit [31:0] word;
    word = 0;
    word[0] = on;
    word[10:8] = ksel[2:0];
    word[21:16] = gain_shift[5:0];
    return word;
  endfunction

  // A table word differs from its neighbour in one tap, so that every
  // phase in a band has its own taps at one stage write per word.
  int stage_value [8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  function automatic int tap_value(input int word, input int k);
    int centre;
    centre = k == 1 ? 180 : k == 2 ? 110 : -30;
    return centre + int'((word * 37 + k * 101 + (word * word) % 53) % 97) - 48;
  endfunction

  task automatic load_band(input int first, input int count);
    for (int k = 0; k < taps; k++) begin
      stage_value[k] = tap_value(first, k);
      write_reg(TAP_STAGE + 12'(k), 32'(stage_value[k]) & 32'h3FF);
    end
    for (int word = first; word < first + count; word++) begin
      int k;
      k = word % taps;
      if (word != first) begin
        stage_value[k] = tap_value(word, k);
        write_reg(TAP_STAGE + 12'(k), 32'(stage_value[k]) & 32'h3FF);
      end
      write_reg(TAP_WRITE, 32'(word & 255));
      write_reg(TAP_WRITE + 1, 32'(word & 255));
    end
  endtask

  task automatic load_word(input int beam, input int word, input int t0, input int t1,
                           input int t2, input int t3, input int t4);
    int values [5];
    values = '{t0, t1, t2, t3, t4};
    for (int k = 0; k < taps; k++) begin
      write_reg(TAP_STAGE + 12'(k), 32'(values[k]) & 32'h3FF);
    end
    write_reg(TAP_WRITE + 12'(beam), 32'(word));
  endtask

  // Channel c of a beam reads phase first + c at an offset spread over the
  // register file
  task automatic steer_band(input int first);
    for (int c = 0; c < 8; c++) begin
      for (int beam = 0; beam < 2; beam++) begin
        int offset;
        offset = (c * 5 + beam * 11 + 3) % (30 - taps);
        write_reg(STEER + 12'(2 * c + beam), 32'(offset * 256 + first + c));
      end
    end
  endtask

  task automatic random_weights();
    for (int c = 0; c < 8; c++) begin
      for (int beam = 0; beam < 2; beam++) begin
        write_reg(WEIGHT + 12'(2 * c + beam), weight_word(uniform(-480, 480), uniform(-480, 480)));
      end
    end
  endtask

  // Landing a port access on a chosen edge relative to a loop update. The
  // update of beam lands at edge W and the access at edge A with
  // A - W = offset. up_valid is held low for as many cycles as the window
  // has to be delayed.
  longint planned_update = 0;
  longint planned_access = 0;

  task automatic land(input int beam, input int offset, input bit write, input bit [11:0] addr,
                      input bit [31:0] data, output bit [31:0] rdata);
    longint natural_update;
    longint launch_edge;
    longint gap;
    port_idle();
    cycles(1);
    while (model.update_pending[beam] || model.window_end(beam, up_valid) <= clk_edges + 2) begin
      cycles(1);
    end
    natural_update = model.window_end(beam, up_valid) + 6;
    launch_edge = clk_edges + 2;
    while (launch_edge % CFG_RATIO != 1 || launch_edge + 3 - offset < natural_update) begin
      launch_edge++;
    end
    gap = launch_edge + 3 - offset - natural_update;
    planned_access = launch_edge + 3;
    planned_update = launch_edge + 3 - offset;
    hold_invalid = int'(gap);
    while (clk_edges < launch_edge - 1) begin
      cycles(1);
    end
    port_raise(write, addr, data);
    while (clk_edges < planned_update + 1 || clk_edges < planned_access + 1) begin
      cycles(1);
    end
    if (model.access_edge != planned_access || model.last_update[beam] != planned_update) begin
      tb_fail($sformatf("bench: access at edge %0d and beam %0d update at edge %0d, planned %0d and %0d",
                        model.access_edge, beam, model.last_update[beam], planned_access, planned_update));
    end
    port_wait_ack(rdata);
    port_drop();
  endtask

  // Runs

  // Sustained traffic, both beams, loops on, every delay line past two wraps
  task automatic run_workload();
    int commons [8];
    longint window;
    longint valid_cycles;
    longint skipped;
    int updates_before [2];
    commons = '{0, 511, 3, 100, 257, 37, 490, 1};

    power_on();
    sample_mode = SAMPLES_RANDOM;
    up_mode = UP_RANDOM;
    valid_mode = VALID_HIGH;
    for (int c = 0; c < 8; c++) begin
      write_reg(COMMON + 12'(c), 32'(commons[c]));
    end
    steer_band(100);
    random_weights();
    load_band(88, 32);

    up_mode = UP_SERVO;
    servo_hold = '{1, 1};
    write_reg(LOOP_CTRL, ctrl_word(1, 0, 9));
    write_reg(LOOP_CTRL + 1, ctrl_word(1, 0, 10));
    cycles(100);

    model.require_known = 1;
    skipped = model.skipped_parts;
    updates_before = model.updates;
    valid_cycles = 0;
    window = 1400;
    $display("FIGURE steady_start_ns %0d", longint'($realtime / 1ns));
    repeat (int'(window)) begin
      cycles(1);
      valid_cycles += dn_valid;
    end
    $display("FIGURE steady_end_ns %0d", longint'($realtime / 1ns));
    $display("FIGURE sums_per_cycle %0.3f", real'(valid_cycles) / real'(window));
    $display("FIGURE cycles %0d", clk_edges);
    if (valid_cycles != window) begin
      tb_fail($sformatf("%0d of %0d cycles carried a valid dn_sum", valid_cycles, window));
    end
    if (model.skipped_parts != skipped) begin
      tb_fail($sformatf("%0d beam sums in the steady window were not checked", model.skipped_parts - skipped));
    end
    for (int beam = 0; beam < 2; beam++) begin
      $display("workload: beam %0d had %0d loop updates, BASE now %0d", beam,
               model.updates[beam] - updates_before[beam], model.base[beam]);
      if (model.updates[beam] - updates_before[beam] < 15) begin
        tb_fail($sformatf("beam %0d: only %0d loop updates in the window", beam, model.updates[beam] - updates_before[beam]));
      end
    end
  endtask

  // Replay of the model's vector files
  task automatic run_vectors();
    string names [2];
    names = '{"tests/cases/vec_workload.txt", "tests/cases/vec_saturation.txt"};
    foreach (names[index]) begin
      replay(names[index]);
    end
  endtask

  task automatic replay(input string name);
    int file;
    string line;
    int lines;
    int mismatches;
    bit streaming;
    bit [11:0] addr;
    bit [31:0] data;
    bit [63:0] in_i;
    bit [63:0] in_q;
    bit [79:0] in_up;
    bit in_valid;
    bit [79:0] out_sum;
    bit out_valid;
    int file_taps;

    file = $fopen(name, "r");
    if (file == 0) begin
      tb_fail($sformatf("cannot open %s", name));
      return;
    end
    sample_mode = SAMPLES_ZERO;
    up_mode = UP_ZERO;
    valid_mode = VALID_LOW;
    power_on();

    file_taps = 0;
    streaming = 0;
    lines = 0;
    mismatches = 0;
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0) begin
        break;
      end
      if (line.len() > 0 && line[0] == "#") begin
        for (int position = 0; position + 5 < line.len(); position++) begin
          if (line.substr(position, position + 4) == "TAPS=") begin
            void'($sscanf(line.substr(position + 5, line.len() - 1), "%d", file_taps));
          end
        end
        continue;
      end
      if (line.len() == 0 || line[0] == "\n") begin
        continue;
      end
      if (file_taps != taps) begin
        tb_fail($sformatf("%s is written for TAPS = %0d, the design has TAPS = %0d", name, file_taps, taps));
        $fclose(file);
        return;
      end
      if (line[0] == "W") begin
        if ($sscanf(line, "W %h %h", addr, data) != 2) begin
          tb_fail($sformatf("%s: cannot read '%s'", name, line));
        end
        write_reg(addr, data);
      end else if (line[0] == "S") begin
        port_idle();
        cycles(210);
        streaming = 1;
        model.require_known = 1;
        @(negedge clk);
      end else if (streaming) begin
        if ($sscanf(line, "%h %h %h %h %h %h", in_i, in_q, in_up, in_valid, out_sum, out_valid) != 6) begin
          tb_fail($sformatf("%s: cannot read '%s'", name, line));
          break;
        end
        // Overwrite the traffic drive of this cycle
        #(0.1 * period * 1ns);
        sample_i = in_i;
        sample_q = in_q;
        up_sum = in_up;
        up_valid = in_valid;
        @(negedge clk);
        if (dn_sum !== out_sum || dn_valid !== out_valid) begin
          mismatches++;
          if (mismatches <= 5) begin
            tb_fail($sformatf("%s line %0d: dn_sum %020h dn_valid %b, file has %020h %b", name, lines,
                              dn_sum, dn_valid, out_sum, out_valid));
          end
        end
        lines++;
      end
    end
    $fclose(file);
    model.require_known = 0;
    $display("vectors: %s, %0d cycles compared, %0d mismatches", name, lines, mismatches);
    if (lines == 0) begin
      tb_fail($sformatf("%s holds no cycles", name));
    end
  endtask

  // Traffic set-up shared by the reset runs
  task automatic basic_setup(input bit loops);
    sample_mode = SAMPLES_RANDOM;
    up_mode = UP_RANDOM;
    valid_mode = VALID_HIGH;
    for (int c = 0; c < 8; c++) begin
      write_reg(COMMON + 12'(c), 32'(c * 9));
    end
    steer_band(60);
    random_weights();
    if (loops) begin
      up_mode = UP_SERVO;
      servo_hold = '{1, 1};
      write_reg(LOOP_CTRL, ctrl_word(1, 0, 9));
      write_reg(LOOP_CTRL + 1, ctrl_word(1, 0, 10));
    end
  endtask

  // rst_n alone, mid-traffic and in each handshake phase
  task automatic run_rst();
    bit [31:0] data;
    real phases [4];
    phases = '{0.97, 0.03, 0.5, 0.75};

    power_on();
    model.watch_between = 1;
    load_band(48, 28);
    load_word(0, 0, 70, 200, 20, -30, 0);
    load_word(1, 0, -20, 90, 190, 5, 0);
    basic_setup(1);
    cycles(200);
    model.require_known = 1;

    // mid-traffic, asserted at several points of the cycle, then an access
    // in the first cfg_clk cycle after the reset ends
    foreach (phases[index]) begin
      pulse_rst(phases[index], 10 + 7 * index);
      @(negedge cfg_clk);
      port_raise(0, STEER + 12'(index), 0);
      port_wait_ack(data);
      port_drop();
      write_reg(WEIGHT + 12'(2 * index), weight_word(300, -200));
      expect_reg(WEIGHT + 12'(2 * index), weight_word(300, -200), "write after rst_n");
      steer_band(60);
      random_weights();
      write_reg(LOOP_CTRL, ctrl_word(1, 0, 9));
      cycles(120);
    end

    // port idle
    pulse_rst(0.5, 20);
    cfg_cycles(8);
    read_id();

    // cfg_req high, cfg_ack low: a write caught in flight, long and short pulse
    for (int pulse = 0; pulse < 2; pulse++) begin
      write_reg(STEER + 12'h5, 32'h0ABC);
      port_idle();
      port_raise(1, WEIGHT + 12'h3, weight_word(-100, 77));
      @(posedge cfg_clk);
      cycles(4);
      pulse_rst(0.5, pulse == 0 ? 60 : 3);
      port_wait_ack(data);
      port_drop();
      expect_reg(WEIGHT + 12'h3, weight_word(-100, 77), "write performed again after rst_n");
      expect_reg(STEER + 12'h5, 0, "STEER after rst_n");
    end

    // cfg_ack high with cfg_req held: the finished access is not repeated
    for (int pulse = 0; pulse < 2; pulse++) begin
      for (int kind = 0; kind < 2; kind++) begin
        write_reg(STEER + 12'h9, 32'h1234);
        port_idle();
        if (kind == 0) begin
          port_raise(1, WEIGHT + 12'h6, weight_word(211, -5));
        end else begin
          port_raise(0, STEER + 12'h9, 0);
        end
        port_wait_ack(data);
        if (kind == 1 && data != 32'h1234) begin
          tb_fail($sformatf("read before the reset gave %08h", data));
        end
        cycles(5);
        pulse_rst(0.6, pulse == 0 ? 3 : 40);
        cfg_cycles(10);
        if (cfg_ack !== 1'b1 || (kind == 1 && cfg_rdata != 32'h1234)) begin
          tb_fail("cfg_ack or cfg_rdata did not hold through rst_n while cfg_req was high");
        end
        port_drop();
        write_reg(STEER + 12'hB, 32'h0777);
        expect_reg(STEER + 12'hB, 32'h0777, "access after the held acknowledge");
        expect_reg(WEIGHT + 12'h6, 0, "finished write not repeated after rst_n");
        expect_reg(STEER + 12'h9, 0, "STEER after rst_n");
      end
    end

    // cfg_req low, cfg_ack still high
    write_reg(STEER + 12'h2, 32'h0101);
    port_idle();
    port_raise(1, STEER + 12'h3, 32'h0202);
    port_wait_ack(data);
    port_drop();
    pulse_rst(0.2, 5);
    expect_reg(STEER + 12'h3, 0, "write before rst_n was undone");

    // traffic after all of it
    load_band(48, 4);
    steer_band(60);
    random_weights();
    cycles(200);
  endtask

  // Channel 0 alone on beam 0 and channel 7 alone on beam 1, each through
  // a single unit tap and a unit weight, so that dn_sum is 32 times the
  // delay-line sample. Inside the window after a COMMON write the sample is
  // only known to be one of the channel's own or zero.
  int sample_seen [2][bit [15:0]];

  always @(posedge clk) begin
    sample_seen[0][{sample_q[7:0], sample_i[7:0]}] = int'(clk_edges);
    sample_seen[1][{sample_q[63:56], sample_i[63:56]}] = int'(clk_edges);
  end

  bit window_watch = 0;
  int window_checked = 0;

  always @(negedge clk) begin
    if (window_watch) begin
      for (int beam = 0; beam < 2; beam++) begin
        int value_i;
        int value_q;
        bit [15:0] key;
        value_i = int'($signed(dn_sum[40 * beam +: 20]));
        value_q = int'($signed(dn_sum[40 * beam + 20 +: 20]));
        key = {8'(value_q / 32), 8'(value_i / 32)};
        window_checked++;
        if (value_i % 32 != 0 || value_q % 32 != 0 || value_i / 32 > 127 || value_i / 32 < -128
            || value_q / 32 > 127 || value_q / 32 < -128
            || !((value_i == 0 && value_q == 0) || (sample_seen[beam].exists(key)
                                                     && clk_edges - sample_seen[beam][key] < 1100))) begin
          tb_fail($sformatf("beam %0d dn_sum I %05h Q %05h is no sample of channel %0d", beam,
                            dn_sum[40 * beam +: 20], dn_sum[40 * beam + 20 +: 20], beam * 7));
        end
      end
    end
  end

  task automatic common_window_sweep();
    int values [6];
    values = '{0, 1, 2, 255, 510, 511};
    up_mode = UP_ZERO;
    valid_mode = VALID_HIGH;
    load_word(0, 0, 256, 0, 0, 0, 0);
    load_word(1, 0, 256, 0, 0, 0, 0);
    for (int c = 0; c < 8; c++) begin
      write_reg(STEER + 12'(2 * c), 0);
      write_reg(STEER + 12'(2 * c + 1), 0);
      write_reg(WEIGHT + 12'(2 * c), c == 0 ? weight_word(256, 0) : 0);
      write_reg(WEIGHT + 12'(2 * c + 1), c == 7 ? weight_word(256, 0) : 0);
    end
    cycles(60);
    window_watch = 1;
    foreach (values[first]) begin
      foreach (values[second]) begin
        write_reg(COMMON, 32'(values[first]));
        write_reg(COMMON + 7, 32'(values[second]));
        cycles(first);
        write_reg(COMMON, 32'(values[second]));
        write_reg(COMMON + 7, 32'(values[first]));
        cycles(second);
      end
    end
    window_watch = 0;
    $display("history: %0d beam sums checked in COMMON windows", window_checked);
  endtask

  // Samples taken before reset count as zero, also for long delays
  task automatic run_history();
    power_on();
    sample_mode = SAMPLES_RANDOM;
    up_mode = UP_RANDOM;
    valid_mode = VALID_HIGH;
    load_word(0, 0, 140, 100, 30, -20, 0);
    load_word(1, 0, -60, 200, 90, 10, 0);
    for (int c = 0; c < 8; c++) begin
      write_reg(COMMON + 12'(c), 32'(511 - 40 * c));
    end
    random_weights();
    cycles(600);

    pulse_rst(0.5, 8);
    model.strict_history = 1;
    @(negedge cfg_clk);
    write_reg(COMMON, 511);
    write_reg(COMMON + 1, 300);
    write_reg(WEIGHT, weight_word(400, -300));
    write_reg(WEIGHT + 3, weight_word(-250, 450));
    cycles(700);

    model.strict_history = 0;
    common_window_sweep();
  endtask

  // cfg_rst_n alone, mid-traffic and in each handshake phase
  task automatic pulse_cfg_rst(input int length);
    @(posedge cfg_clk);
    #(2.3ns);
    cfg_rst_n = 0;
    repeat (length) begin
      @(posedge cfg_clk);
    end
    #(2.3ns);
    cfg_rst_n = 1;
  endtask

  task automatic run_cfg_rst();
    bit [31:0] data;

    power_on();
    load_band(48, 28);
    basic_setup(1);
    cycles(100);
    model.require_known = 1;

    // idle, then an access in the first cfg_clk cycle after the reset
    pulse_cfg_rst(4);
    @(negedge cfg_clk);
    port_raise(1, STEER + 12'h4, 32'h0345);
    port_wait_ack(data);
    port_drop();
    expect_reg(STEER + 12'h4, 32'h0345, "write right after cfg_rst_n");

    // cfg_req high, cfg_ack low
    for (int kind = 0; kind < 2; kind++) begin
      port_idle();
      port_raise(kind == 0, kind == 0 ? WEIGHT + 12'h7 : STEER + 12'h4, weight_word(99, -99));
      @(posedge cfg_clk);
      #(1ns);
      pulse_cfg_rst(3 + kind);
      port_wait_ack(data);
      port_drop();
    end
    expect_reg(WEIGHT + 12'h7, weight_word(99, -99), "write repeated after cfg_rst_n");

    // cfg_ack high, cfg_req held: the host repeats the access
    for (int kind = 0; kind < 2; kind++) begin
      port_idle();
      port_raise(kind == 0, kind == 0 ? WEIGHT + 12'h8 : STEER + 12'h4, weight_word(-7, 19));
      port_wait_ack(data);
      pulse_cfg_rst(4);
      port_wait_ack(data);
      port_drop();
    end
    expect_reg(WEIGHT + 12'h8, weight_word(-7, 19), "write after cfg_rst_n in done");

    // cfg_req low, cfg_ack high
    port_idle();
    port_raise(1, STEER + 12'h6, 32'h0140);
    port_wait_ack(data);
    port_drop();
    pulse_cfg_rst(3);
    expect_reg(STEER + 12'h6, 32'h0140, "write before cfg_rst_n in drain");

    // a pulse shorter than a cfg_clk cycle
    @(posedge cfg_clk);
    #(3ns);
    cfg_rst_n = 0;
    #(4ns);
    cfg_rst_n = 1;
    write_reg(STEER + 12'h6, 32'h0241);
    expect_reg(STEER + 12'h6, 32'h0241, "write after a short cfg_rst_n");
    cycles(200);
  endtask

  // rst_n at every clk offset from the access edge until well after the
  // acknowledge has reached the host, for a read of a non-zero register and
  // for a write. The clk-side acknowledge is not visible, so the sweep runs
  // over seven cfg_clk cycles, which holds the three after it in any case.
  task automatic run_dr1();
    bit [31:0] data;
    longint access_edge;
    int launches;
    int performed_again;
    int finished;
    string outcome;

    power_on();
    sample_mode = SAMPLES_RANDOM;
    up_mode = UP_RANDOM;
    valid_mode = VALID_HIGH;
    load_word(0, 0, 90, 160, 40, -10, 0);
    load_word(1, 0, -30, 120, 150, 20, 0);
    model.require_known = 1;
    performed_again = 0;
    finished = 0;
    outcome = "";
    for (int offset = 0; offset < 7 * CFG_RATIO; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        write_reg(STEER + 12'h7, 32'h1ABC);
        port_idle();
        if (kind == 0) begin
          port_raise(0, STEER + 12'h7, 0);
        end else begin
          port_raise(1, WEIGHT + 12'hC, weight_word(-333, 222));
        end
        launches = model.launches;
        @(posedge cfg_clk);
        cycles(1);
        access_edge = model.access_edge;
        while (clk_edges < access_edge + offset) begin
          cycles(1);
        end
        @(negedge clk);
        rst_n = 0;
        case ((offset + kind) % 4)
          0: #(0.4 * period * 1ns);
          1: begin
            @(posedge clk);
            #(0.5 * period * 1ns);
          end
          2: begin
            repeat (3) begin
              @(posedge clk);
            end
            #(0.5 * period * 1ns);
          end
          default: begin
            repeat (48) begin
              @(posedge clk);
            end
            #(0.5 * period * 1ns);
          end
        endcase
        rst_n = 1;
        port_wait_ack(data);
        port_drop();
        if (model.launches - launches > 1) begin
          performed_again++;
          outcome = {outcome, "a"};
        end else begin
          finished++;
          outcome = {outcome, "f"};
        end
        if (kind == 1) begin
          read_reg(WEIGHT + 12'hC, data);
        end
        write_reg(WEIGHT + 12'h1, weight_word(200, 300));
        cycles(10);
      end
    end
    $display("dr1: %0d accesses performed again after rst_n, %0d finished before the port saw it", performed_again,
             finished);
    $display("dr1: outcome by offset (read, write): %s", outcome);
    $display("dr1: %0d acknowledges reached the host after rst_n had fallen with the access in flight",
             model.acks_after_pin_reset);

    // rst_n at every clk offset from a cycle before the drop of cfg_req to
    // five cycles after it, while cfg_ack is high
    for (int offset = -CFG_RATIO; offset < 5 * CFG_RATIO; offset++) begin
      port_idle();
      port_raise(1, STEER + 12'h7, 32'h0123);
      port_wait_ack(data);
      fork
        begin
          repeat (offset + CFG_RATIO) begin
            @(posedge clk);
          end
          #(0.3 * period * 1ns);
          rst_n = 0;
          repeat (1 + (offset & 3)) begin
            @(posedge clk);
          end
          #(0.2 * period * 1ns);
          rst_n = 1;
        end
        begin
          repeat (CFG_RATIO) begin
            @(posedge clk);
          end
          port_drop();
        end
      join
      expect_reg(STEER + 12'h7, 0, "finished write undone by rst_n and not repeated");
    end
    $display("dr1: %0d drains after rst_n", model.drains_after_reset);
  endtask

  // Changes landing inside a refresh, both loops on at K = 6
  task automatic run_refresh();
    bit [31:0] data;
    power_on();
    load_band(48, 28);
    sample_mode = SAMPLES_RANDOM;
    valid_mode = VALID_HIGH;
    up_mode = UP_SERVO;
    servo_hold = '{1, 1};
    for (int c = 0; c < 8; c++) begin
      write_reg(COMMON + 12'(c), 32'(c * 3));
    end
    steer_band(60);
    random_weights();
    write_reg(LOOP_CTRL, ctrl_word(1, 0, 9));
    write_reg(LOOP_CTRL + 1, ctrl_word(1, 0, 10));
    cycles(150);
    model.require_known = 1;

    for (int beam = 0; beam < 2; beam++) begin
      for (int offset = 0; offset <= 8; offset++) begin
        int c;
        int word;
        c = (offset + 5 * beam) % 8;

        // steer, weight and tap-table writes into a loop-triggered refresh
        land(beam, offset, 1, STEER + 12'(2 * c + beam),
             32'(((c * 3 + offset) % (30 - taps)) * 256 + 60 + (offset + c) % 8), data);
        land(beam, offset, 1, WEIGHT + 12'(2 * c + beam), weight_word(uniform(-480, 480), uniform(-480, 480)), data);
        word = (int'(model.steer[(c + 3) % 8][beam]) + model.base[beam]) & 255;
        for (int k = 0; k < taps; k++) begin
          write_reg(TAP_STAGE + 12'(k), 32'(tap_value(word + offset + 40, k)) & 32'h3FF);
        end
        land(beam, offset, 1, TAP_WRITE + 12'(beam), 32'(word), data);

        // a loop update into a port-triggered refresh
        land(beam, -offset, 1, STEER + 12'(2 * ((c + 4) % 8) + beam),
             32'(((c + offset) % (30 - taps)) * 256 + 60 + (c + 4) % 8), data);
      end
    end
    cycles(100);
    $display("FIGURE loop_latency_max %0d", model.latency_max);
    $display("refresh: %0d base updates traced to the correlator, longest %0d cycles, longest port reload %0d",
             model.latency_count, model.latency_max, model.reload_max);
    if (model.latency_count < 36) begin
      tb_fail($sformatf("only %0d loop updates traced", model.latency_count));
    end
  endtask

  // Weights written last with the loop stopped, then one weight changed
  task automatic run_weights();
    longint active;
    power_on();
    sample_mode = SAMPLES_RANDOM;
    up_mode = UP_RANDOM;
    valid_mode = VALID_HIGH;
    load_band(30, 8);
    for (int c = 0; c < 8; c++) begin
      write_reg(COMMON + 12'(c), 32'(7 * c + 1));
    end
    steer_band(30);
    cycles(100);
    if (model.node_i[0] != 0 || model.node_q[1] != 0) begin
      tb_fail("the node adds to the partial sums before any weight is written");
    end
    random_weights();
    model.require_known = 1;

    active = 0;
    repeat (300) begin
      cycles(1);
      active += (model.node_i[0] != 0 || model.node_q[0] != 0) && (model.node_i[1] != 0 || model.node_q[1] != 0);
    end
    if (active < 270) begin
      tb_fail($sformatf("node contributed in only %0d of 300 cycles after the weights", active));
    end

    write_reg(WEIGHT + 12'h9, weight_word(-480, 15));
    cycles(80);
    write_reg(WEIGHT + 12'h2, 0);
    cycles(80);
  endtask

  // Upstream offset beyond the fine range: BASE holds at its bound
  task automatic run_loop_limit();
    bit [31:0] data;
    int low_steer [2];
    int high_steer [2];
    int updates_before;
    power_on();
    load_band(48, 28);
    load_word(0, 255, 20, 60, 240, 10, 0);
    load_word(1, 255, -40, 250, 100, 0, 0);
    load_word(0, 0, 0, 256, 0, 0, 0);
    load_word(1, 0, 10, 200, 60, -20, 0);
    basic_setup(0);
    up_mode = UP_SERVO;
    servo_gain = '{511, 511};
    servo_dir = '{-1, 1};
    write_reg(LOOP_CTRL, ctrl_word(1, 0, 0));
    write_reg(LOOP_CTRL + 1, ctrl_word(1, 0, 0));
    model.require_known = 1;
    cycles(64 * 12);

    for (int beam = 0; beam < 2; beam++) begin
      low_steer[beam] = 8191;
      high_steer[beam] = 0;
      for (int c = 0; c < 8; c++) begin
        low_steer[beam] = model.steer[c][beam] < low_steer[beam] ? model.steer[c][beam] : low_steer[beam];
        high_steer[beam] = model.steer[c][beam] > high_steer[beam] ? model.steer[c][beam] : high_steer[beam];
      end
    end
    expect_reg(BASE, 32'(fine_max - low_steer[0]), "BASE[0] at its upper bound");
    expect_reg(LOOP_STATUS, 1, "LOOP_STATUS[0] flags the upper bound");
    expect_reg(BASE + 1, 32'(-high_steer[1]), "BASE[1] at its lower bound");
    expect_reg(LOOP_STATUS + 1, 2, "LOOP_STATUS[1] flags the lower bound");
    if (model.updates_limited[0] < 8 || model.updates_limited[1] < 8) begin
      tb_fail($sformatf("only %0d and %0d limited updates", model.updates_limited[0], model.updates_limited[1]));
    end
    read_reg(LOOP_ERROR, data);
    read_reg(LOOP_ERROR + 1, data);
    $display("loop_limit: %0d and %0d updates held at the bound", model.updates_limited[0], model.updates_limited[1]);

    // LOOP_ERROR saturates only when every counted sample adds the largest
    // error, 512 x 512, over the longest window. A square wave of period 4
    // drives the node sum of beam 0 Q between +131072 and -130816, and
    // up_valid lets only the samples of falling slope count, so that
    // E = 2^13 x 2^18 = 2^31.
    model.require_known = 0;
    write_reg(LOOP_CTRL, 0);
    write_reg(LOOP_CTRL + 1, 0);
    write_reg(BASE, 0);
    for (int c = 0; c < 8; c++) begin
      write_reg(COMMON + 12'(c), 0);
      write_reg(STEER + 12'(2 * c), 0);
      write_reg(WEIGHT + 12'(2 * c), weight_word(-512, -512));
      write_reg(WEIGHT + 12'(2 * c + 1), 0);
    end
    load_word(0, 0, 511, 0, 0, 0, 0);
    sample_mode = SAMPLES_SQUARE;
    servo_dir = '{1, 1};
    servo_gain = '{512, 1};
    valid_mode = VALID_FALLING;
    cycles(100);
    model.require_known = 1;
    updates_before = model.updates[0];
    write_reg(LOOP_CTRL, ctrl_word(1, 7, 63));
    while (model.updates[0] == updates_before) begin
      cycles(256);
    end
    expect_reg(LOOP_ERROR, 32'h7FFF_FFFF, "LOOP_ERROR[0] saturated");
    expect_reg(BASE, 0, "BASE[0] after an update of less than one step");
  endtask

  // Rounding and saturation, delays at their limits, up_valid gaps, a tap
  // word rewritten with fewer bits set, and the up_sum to dn_sum latency
  task automatic run_limits();
    bit [31:0] data;
    int latency;
    bit [19:0] marker;
    power_on();
    valid_mode = VALID_HIGH;
    cycles(80);

    // up_sum to dn_sum, with the node adding nothing
    marker = 20'h5A3C1;
    latency = -1;
    @(negedge clk);
    #(0.1 * period * 1ns);
    up_sum = {60'd0, marker};
    up_valid = 1;
    for (int wait_cycles = 1; wait_cycles <= 6 && latency < 0; wait_cycles++) begin
      @(negedge clk);
      if (dn_sum[19:0] == marker) begin
        latency = wait_cycles;
      end
    end
    $display("FIGURE up_to_dn_cycles %0d", latency);
    if (latency < 0 || latency > 4) begin
      tb_fail($sformatf("up_sum reached dn_sum after %0d cycles", latency));
    end

    // interpolator saturation: gain near 8 on full-scale samples
    sample_mode = SAMPLES_EXTREME;
    up_mode = UP_LIMITS;
    valid_mode = VALID_DROPS;
    load_word(0, 0, 511, 511, 511, 511, 511);
    load_word(1, 0, -512, -512, -512, -512, -512);
    load_word(0, 255, 511, -512, 511, -512, 511);
    load_word(1, 255, 256, 0, 0, 0, 0);
    load_word(0, 17, 256, 256, 0, 0, 0);
    load_word(1, 17, 0, 128, 128, 0, 0);
    write_reg(COMMON, 0);
    write_reg(COMMON + 1, 511);
    write_reg(COMMON + 7, 511);
    write_reg(STEER, 0);
    write_reg(STEER + 1, 0);
    write_reg(STEER + 2, 32'(fine_max));
    write_reg(STEER + 3, 32'(fine_max));
    write_reg(STEER + 4, 17);
    write_reg(STEER + 5, 17);
    write_reg(WEIGHT, weight_word(-512, -512));
    write_reg(WEIGHT + 1, weight_word(511, -512));
    write_reg(WEIGHT + 2, weight_word(-512, 511));
    write_reg(WEIGHT + 3, weight_word(256, 0));
    write_reg(WEIGHT + 4, weight_word(511, 511));
    write_reg(WEIGHT + 5, weight_word(-512, -512));
    cycles(300);

    // clamping at both ends through BASE, loop stopped
    write_reg(STEER + 6, 100);
    write_reg(STEER + 7, 7000);
    write_reg(WEIGHT + 6, weight_word(300, 100));
    write_reg(WEIGHT + 7, weight_word(-100, 300));
    write_reg(BASE, 32'(-1000) & 32'h3FFF);
    write_reg(BASE + 1, 32'h1FFF);
    cycles(100);
    write_reg(BASE, 32'h2000);
    write_reg(BASE + 1, 32'(-7000) & 32'h3FFF);
    cycles(100);
    expect_reg(BASE, 32'hFFFF_E000, "BASE reads sign-extended");

    // ties: a single tap of 1/8 puts every odd sample on a tie
    sample_mode = SAMPLES_RANDOM;
    write_reg(BASE, 0);
    write_reg(BASE + 1, 0);
    load_word(0, 0, 32, 0, 0, 0, 0);
    cycles(150);

    // a table word rewritten with fewer bits set
    load_word(0, 17, 511, 511, 511, 511, 511);
    cycles(60);
    load_word(0, 17, 1, 0, 0, 0, 0);
    cycles(60);
    load_word(0, 17, 0, 0, 2, 0, 0);
    cycles(60);

    // COMMON changed in traffic, and both of its limits
    write_reg(COMMON + 2, 511);
    write_reg(COMMON + 1, 0);
    write_reg(COMMON + 7, 256);
    cycles(1100);

    $display("limits: interpolator ties %0d, weight ties %0d, interpolator saturation %0d high %0d low, partial sum saturation %0d high %0d low",
             model.interp_ties, model.weight_ties, model.interp_sat_high, model.interp_sat_low,
             model.sum_sat_high, model.sum_sat_low);
    if (model.interp_ties == 0 || model.weight_ties == 0 || model.interp_sat_high == 0 || model.interp_sat_low == 0
        || model.sum_sat_high == 0 || model.sum_sat_low == 0) begin
      tb_fail("a rounding tie or a saturation limit was never reached");
    end
  endtask

  // Register map, unused bits, unmapped addresses and the loop registers
  task automatic run_registers();
    bit [31:0] data;
    bit [11:0] unmapped [14];
    power_on();
    sample_mode = SAMPLES_RANDOM;
    up_mode = UP_RANDOM;
    valid_mode = VALID_HIGH;

    // every writable register, all ones and a pattern
    for (int addr = 12'h010; addr <= 12'h057; addr++) begin
      if (addr == 12'h018 || (addr > 12'h017 && addr < 12'h020) || (addr > 12'h047 && addr < 12'h050)) begin
        continue;
      end
      write_reg(12'(addr), 32'hFFFF_FFFF);
      read_reg(12'(addr), data);
      write_reg(12'(addr), 32'h5A5A_A5A5 ^ 32'(addr * 32'h0101_0101));
      read_reg(12'(addr), data);
    end
    write_reg(ID, 32'h1234_5678);
    expect_reg(ID, 32'h5DBF_0000 + 32'(taps), "ID");
    write_reg(LOOP_CTRL, 0);
    write_reg(LOOP_CTRL + 1, 0);
    read_reg(TAP_WRITE, data);
    read_reg(TAP_WRITE + 1, data);

    // unmapped addresses read zero and change nothing
    unmapped = '{12'h001, 12'h00F, 12'h018, 12'h01F, 12'h048, 12'h04F, 12'h05A, 12'h05F,
                 12'h060, 12'h0FF, 12'h110, 12'h820, 12'hC42, 12'hFFF};
    foreach (unmapped[index]) begin
      write_reg(unmapped[index], 32'hFFFF_FFFF);
      read_reg(unmapped[index], data);
    end
    for (int k = taps; k < 8; k++) begin
      write_reg(TAP_STAGE + 12'(k), 32'h3FF);
      read_reg(TAP_STAGE + 12'(k), data);
    end
    for (int addr = 12'h010; addr <= 12'h047; addr++) begin
      if ((addr > 12'h017 && addr < 12'h020)) begin
        continue;
      end
      read_reg(12'(addr), data);
    end

    // loop registers on the edge of a loop update
    load_band(48, 28);
    for (int c = 0; c < 8; c++) begin
      write_reg(COMMON + 12'(c), 0);
    end
    steer_band(60);
    random_weights();
    write_reg(BASE, 0);
    write_reg(BASE + 1, 0);
    up_mode = UP_SERVO;
    servo_hold = '{1, 1};
    write_reg(LOOP_CTRL, ctrl_word(1, 0, 9));
    write_reg(LOOP_CTRL + 1, ctrl_word(1, 1, 10));
    cycles(300);
    model.require_known = 1;
    write_reg(BASE, 32'h0333);  // ignored while the loop runs
    land(0, 0, 0, LOOP_ERROR, 0, data);
    land(0, 0, 0, BASE, 0, data);
    land(1, 0, 0, LOOP_STATUS + 1, 0, data);
    land(1, 0, 0, BASE + 1, 0, data);
    land(0, 0, 1, LOOP_CTRL, ctrl_word(1, 0, 10), data);
    land(1, 0, 1, LOOP_CTRL + 1, ctrl_word(1, 0, 9), data);
    land(0, 3, 1, LOOP_CTRL, ctrl_word(1, 0, 9), data);
    cycles(200);
    write_reg(LOOP_CTRL, ctrl_word(0, 2, 9));
    write_reg(BASE, 32'h0004);
    cycles(100);
  endtask

  // test_mode high from power-up. The reset synchronizers pass rst_n and
  // cfg_rst_n straight through, which the reference follows. Every clock gate
  // is open, so registers with an enable load in every cycle and only the
  // resets, dn_valid and the handshake keep their function.
  task automatic zero_within_two(input string why);
    repeat (2) begin
      @(posedge clk);
    end
    #(0.1 * period * 1ns);
    if (dn_valid !== 1'b0 || dn_sum !== 80'd0) begin
      tb_fail($sformatf("%s: dn_valid %b dn_sum %020h two clk edges after rst_n fell", why, dn_valid, dn_sum));
    end
  endtask

  task automatic run_test_mode();
    bit [31:0] data;
    real phases [3];
    phases = '{0.97, 0.03, 0.5};

    power_on();
    model.values_defined = 0;
    load_band(48, 28);
    load_word(0, 0, 70, 200, 20, -30, 0);
    load_word(1, 0, -20, 90, 190, 5, 0);
    basic_setup(1);
    cycles(200);

    // rst_n mid-traffic, then an access in the first cfg_clk cycle after it
    foreach (phases[index]) begin
      @(posedge clk);
      #(phases[index] * period * 1ns);
      rst_n = 0;
      zero_within_two("mid-traffic");
      repeat (6 + 5 * index) begin
        @(posedge clk);
      end
      #(0.5 * period * 1ns);
      rst_n = 1;
      @(negedge cfg_clk);
      port_raise(1, WEIGHT + 12'(2 * index), weight_word(300, -200));
      port_wait_ack(data);
      port_drop();
      expect_reg(WEIGHT + 12'(2 * index), weight_word(300, -200), "write right after rst_n");
      steer_band(60);
      random_weights();
      write_reg(LOOP_CTRL, ctrl_word(1, 0, 9));
      write_reg(LOOP_CTRL + 1, ctrl_word(1, 0, 10));
      cycles(150);
    end

    // a write caught in flight is performed again
    write_reg(STEER + 12'h5, 32'h0A3C);
    port_idle();
    port_raise(1, WEIGHT + 12'h3, weight_word(-100, 77));
    @(posedge cfg_clk);
    cycles(4);
    @(posedge clk);
    #(0.5 * period * 1ns);
    rst_n = 0;
    zero_within_two("write in flight");
    cfg_cycles(3);
    rst_n = 1;
    port_wait_ack(data);
    port_drop();
    expect_reg(WEIGHT + 12'h3, weight_word(-100, 77), "write performed again after rst_n");
    expect_reg(STEER + 12'h5, 0, "STEER after rst_n");

    // cfg_ack high with cfg_req held: not repeated
    write_reg(STEER + 12'h9, 32'h1234);
    port_idle();
    port_raise(0, STEER + 12'h9, 0);
    port_wait_ack(data);
    pulse_rst(0.6, 30);
    cfg_cycles(6);
    if (cfg_ack !== 1'b1) begin
      tb_fail("cfg_ack did not hold through rst_n while cfg_req was high");
    end
    port_drop();
    expect_reg(STEER + 12'h9, 0, "STEER after rst_n");

    // cfg_rst_n in flight and in done
    basic_setup(1);
    port_idle();
    port_raise(1, WEIGHT + 12'h7, weight_word(99, -99));
    @(posedge cfg_clk);
    #(1ns);
    pulse_cfg_rst(3);
    port_wait_ack(data);
    port_drop();
    expect_reg(WEIGHT + 12'h7, weight_word(99, -99), "write repeated after cfg_rst_n");
    port_idle();
    port_raise(1, WEIGHT + 12'h8, weight_word(-7, 19));
    port_wait_ack(data);
    pulse_cfg_rst(2);
    port_wait_ack(data);
    port_drop();
    expect_reg(WEIGHT + 12'h8, weight_word(-7, 19), "write after cfg_rst_n in done");

    load_band(48, 4);
    random_weights();
    cycles(300);
  endtask

  // Main

  initial begin
    $timeformat(-9, 3, " ns", 0);
    prng = 64'h2545_F491_4F6C_DD1D;
    model.trace_updates = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    test_mode = test == "test_mode";
    case (test)
      "workload": run_workload();
      "vectors": run_vectors();
      "rst": run_rst();
      "history": run_history();
      "cfg_rst": run_cfg_rst();
      "dr1": run_dr1();
      "refresh": run_refresh();
      "weights": run_weights();
      "loop_limit": run_loop_limit();
      "limits": run_limits();
      "registers": run_registers();
      "test_mode": run_test_mode();
      default: tb_fail($sformatf("unknown test %s", test));
    endcase
    port_idle();
    cycles(20);
    $display("%s: TAPS %0d, %0d clk cycles, %0d beam sums checked, %0d accesses (slowest acknowledge %0d cfg_clk cycles), reference errors %0d, bench errors %0d",
             test, taps, clk_edges, model.checked_parts, model.acks, model.ack_delay_max, model.errors, tb_errors);
    if (model.errors == 0 && tb_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog at about twice the length of the longest run
  initial begin
    #(400us);
    $display("BENCH FAIL watchdog at %t in test %s", $time, test);
    $finish;
  end

endmodule
