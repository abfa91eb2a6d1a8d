`timescale 1ps/1ps
// Short rst_n and cfg_rst_n pulses at set phases of both clocks and of the handshake
module test_mode_reset_tb;

  // clocks
  // The clk edges sit at 417 + 834k ps and the cfg_clk edges at 5000 + 10326j ps,
  // so no two edges meet and the phase between the clocks moves by about 0.38
  // of a clk period from one cfg_clk cycle to the next.
  localparam longint CLK_FIRST = 417;
  localparam longint CLK_PERIOD = 834;
  localparam longint CFG_FIRST = 5000;
  localparam longint CFG_HALF = 5163;
  localparam longint CFG_PERIOD = 2 * CFG_HALF;

  // Pulse edges keep this far from every clock edge, well clear of the
  // 10 ps register delay of the cell models.
  localparam longint MARGIN = 30;

  // register port
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] STEER_ADDR = 12'h020;
  localparam logic [31:0] STEER_MARK = 32'h0000_0A5A;
  localparam int ACK_LIMIT = 12;
  localparam int FALL_LIMIT = 6;
  localparam int HANG_LIMIT = 40;

  // The access caught by a reset may wait for the reset to end on the cfg_clk
  // side, which takes up to four cfg_clk edges through the synchronizer.
  localparam int AFTER_RESET_LIMIT = ACK_LIMIT + 4;

  // trial tables
  localparam int RST = 0;
  localparam int CFG_RST = 1;
  localparam int CLK_EDGE = 0;
  localparam int CFG_EDGE = 1;
  localparam int NO_EDGE = 2;
  localparam int BOTH_EDGES = 3;
  localparam int PHASES = 9;
  localparam int WIDTHS = 3;

  longint rst_widths [WIDTHS] = '{150, 400, 700};
  longint cfg_rst_widths [WIDTHS] = '{300, 2000, 8000};
  string class_names [4] = '{"clk edge", "cfg_clk edge", "no edge", "both edges"};
  string phase_names [PHASES] = '{"idle", "before launch", "launch", "busy 1", "busy 2", "busy 3",
                                  "busy 4", "done", "drain"};

  // Long rst_n pulses with a write held across them. Each spans two cfg_clk
  // edges and ends this many ps before the third, every 100 ps over the last
  // 1.8 ns and then every 1 ns to a whole cfg_clk period.
  localparam int RELEASES = 26;
  localparam logic [11:0] HELD_ADDR = 12'h023;
  longint release_before [RELEASES] = '{50, 150, 250, 350, 450, 550, 650, 750, 850, 950, 1050, 1150, 1250,
                                        1350, 1450, 1550, 1650, 1750, 2500, 3500, 4500, 5500, 6500, 7500,
                                        8500, 9500};
  longint held_fall [3] = '{300, 2600, 6100};

  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 0;
  logic cfg_rst_n = 0;
  logic [63:0] sample_i = 0;
  logic [63:0] sample_q = 0;
  logic [79:0] up_sum = 0;
  logic up_valid = 0;
  logic cfg_req = 0;
  logic cfg_write = 0;
  logic [11:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
  logic test_mode = 1;
  logic scan_en = 0;
  logic [6:0] scan_in = 0;
  wire [79:0] dn_sum;
  wire dn_valid;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [6:0] scan_out;

  dbf_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .up_sum(up_sum),
    .up_valid(up_valid),
    .dn_sum(dn_sum),
    .dn_valid(dn_valid),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    forever begin
      #(CLK_FIRST) clk = 1;
      #(CLK_PERIOD - CLK_FIRST) clk = 0;
    end
  end

  initial begin
    #(CFG_FIRST);
    forever begin
      cfg_clk = 1;
      #(CFG_HALF) cfg_clk = 0;
      #(CFG_HALF);
    end
  end

  // options
  bit check_values;
  bit [31:0] id_value = 32'h5DBF_0005;
  int reset_mask = 3;
  int class_mask = 15;
  int width_mask = 7;
  int phase_mask = (1 << PHASES) - 1;
  int release_stride = 0;

  // results
  int trials = 0;
  int failed_trials = 0;
  int failures [2][4][PHASES];
  int runs [2][4][PHASES];
  int held_trials = 0;
  int held_failures = 0;
  string held_failed = "";
  int trial_errors;
  string trial_notes;

  // Upstream sums change in every cycle, so that a dn_sum left uncleared
  // shows. Channel samples cost most of the run time and are random only
  // with +samples.
  bit random_samples;

  always @(negedge clk) begin
    up_sum = {$random, $random, $random};
    up_valid = 1;
    if (random_samples) begin
      sample_i = {$random, $random};
      sample_q = {$random, $random};
    end
  end

  // clock edge counts and what each edge saw of the resets
  longint clk_edges = 0;
  int clk_hits = 0;
  int cfg_hits = 0;
  bit counting = 0;
  int pulse_kind = RST;

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
    if (counting && pulse_kind == RST && rst_n === 1'b0) begin
      clk_hits = clk_hits + 1;
    end
  end

  always @(posedge cfg_clk) begin
    if (counting && (pulse_kind == RST ? rst_n : cfg_rst_n) === 1'b0) begin
      cfg_hits = cfg_hits + 1;
    end
  end

  // dn_valid and dn_sum after every clk edge, sampled mid-cycle
  localparam int HISTORY = 8192;
  logic valid_after [HISTORY];
  logic zero_after [HISTORY];
  int unknown_outputs = 0;

  always @(negedge clk) begin
    valid_after[clk_edges % HISTORY] = dn_valid;
    zero_after[clk_edges % HISTORY] = dn_sum === 80'd0;
    if (counting && (dn_valid !== 1'b0 && dn_valid !== 1'b1)) begin
      unknown_outputs = unknown_outputs + 1;
    end
  end

  always @(negedge cfg_clk) begin
    if (counting && cfg_ack !== 1'b0 && cfg_ack !== 1'b1) begin
      unknown_outputs = unknown_outputs + 1;
    end
  end

  // cfg_ack falling while the host holds cfg_req
  bit ack_fell = 0;
  always @(negedge cfg_ack) begin
    if (cfg_req) begin
      ack_fell = 1;
    end
  end

  // edge times
  function automatic longint next_edge(input longint t, input longint first, input longint period);
    next_edge = t <= first ? first : first + (t - first + period - 1) / period * period;
  endfunction

  function automatic longint next_clk(input longint t);
    next_clk = next_edge(t, CLK_FIRST, CLK_PERIOD);
  endfunction

  function automatic longint previous_clk(input longint t);
    previous_clk = CLK_FIRST + (t - CLK_FIRST) / CLK_PERIOD * CLK_PERIOD;
  endfunction

  function automatic longint next_cfg(input longint t);
    next_cfg = next_edge(t, CFG_FIRST, CFG_PERIOD);
  endfunction

  // Count of the clk edge at time t, as clk_edges reads just after it.
  function automatic longint clk_index(input longint t);
    clk_index = (t - CLK_FIRST) / CLK_PERIOD + 1;
  endfunction

  function automatic bit clear_of_clk(input longint t);
    clear_of_clk = t - previous_clk(t) >= MARGIN && previous_clk(t) + CLK_PERIOD - t >= MARGIN;
  endfunction

  // pulse placement
  // Each returns the start of a pulse of the given width, at or after t, that
  // spans exactly the edges that its class names.
  function automatic longint place_rst(input int pulse_class, input longint width, input longint t);
    longint edge_time;
    longint low;
    longint high;
    longint start;
    longint distance;
    case (pulse_class)
      CLK_EDGE: begin
        edge_time = next_clk(t + width / 2 + MARGIN);
        while (next_cfg(edge_time - width / 2 - MARGIN) <= edge_time + width / 2 + MARGIN) begin
          edge_time = edge_time + CLK_PERIOD;
        end
        start = edge_time - width / 2;
      end
      CFG_EDGE: begin
        edge_time = next_cfg(t + width + MARGIN);
        low = previous_clk(edge_time);
        high = low + CLK_PERIOD;
        while (edge_time - low < 2 * MARGIN || high - edge_time < 2 * MARGIN) begin
          edge_time = edge_time + CFG_PERIOD;
          low = previous_clk(edge_time);
          high = low + CLK_PERIOD;
        end
        start = edge_time - width / 2;
        if (start < low + MARGIN) begin
          start = low + MARGIN;
        end
        if (start + width > high - MARGIN) begin
          start = high - MARGIN - width;
        end
      end
      NO_EDGE: begin
        low = next_clk(t);
        while (next_cfg(low) <= low + CLK_PERIOD) begin
          low = low + CLK_PERIOD;
        end
        start = low + (CLK_PERIOD - width) / 2;
      end
      default: begin
        edge_time = next_cfg(t + width + MARGIN);
        forever begin
          low = previous_clk(edge_time);
          high = edge_time - low <= low + CLK_PERIOD - edge_time ? low : low + CLK_PERIOD;
          distance = high > edge_time ? high - edge_time : edge_time - high;
          if (distance + 2 * MARGIN <= width) begin
            break;
          end
          edge_time = edge_time + CFG_PERIOD;
        end
        start = (edge_time + high) / 2 - width / 2;
      end
    endcase
    place_rst = start;
  endfunction

  function automatic longint place_cfg_rst(input int pulse_class, input longint width, input longint t);
    if (pulse_class == CFG_EDGE) begin
      place_cfg_rst = next_cfg(t + width / 2 + MARGIN) - width / 2;
    end else begin
      place_cfg_rst = next_cfg(t) + (CFG_PERIOD - width) / 2;
    end
  endfunction

  // host side
  task automatic fail(input string why);
    trial_errors = trial_errors + 1;
    trial_notes = {trial_notes, "; ", why};
  endtask

  task automatic raise(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(negedge cfg_clk);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1;
  endtask

  // Waits at most limit cfg_clk cycles for cfg_ack high and returns the wait, or -1.
  task automatic wait_ack(input int limit, output int waited);
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < limit) begin
      @(negedge cfg_clk);
      waited = waited + 1;
    end
    if (cfg_ack !== 1'b1) begin
      waited = -1;
    end
  endtask

  task automatic drop(input string what);
    int waited;
    @(negedge cfg_clk);
    cfg_req = 0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < HANG_LIMIT) begin
      @(negedge cfg_clk);
      waited = waited + 1;
    end
    if (cfg_ack !== 1'b0) begin
      fail($sformatf("%s: cfg_ack still high %0d cfg_clk cycles after cfg_req fell", what, waited));
    end else if (waited > FALL_LIMIT) begin
      fail($sformatf("%s: cfg_ack fell %0d cfg_clk cycles after cfg_req", what, waited));
    end
  endtask

  // one access from an idle port, held to the port's own limits
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input bit check_data, input logic [31:0] expected, input string what);
    int waited;
    raise(write, address, data);
    wait_ack(HANG_LIMIT, waited);
    if (waited < 0) begin
      fail($sformatf("%s: no cfg_ack within %0d cfg_clk cycles", what, HANG_LIMIT));
      return;
    end
    if (waited > ACK_LIMIT) begin
      fail($sformatf("%s: cfg_ack after %0d cfg_clk cycles", what, waited));
    end
    if (check_data && !write && cfg_rdata !== expected) begin
      fail($sformatf("%s: read %h from %h, expected %h", what, cfg_rdata, address, expected));
    end
    drop(what);
  endtask

  task automatic drive_reset(input int kind, input logic level);
    if (kind == RST) begin
      rst_n = level;
    end else begin
      cfg_rst_n = level;
    end
  endtask

  // Both resets held over several edges of both clocks, which every path
  // sees. Used at power-up and after a trial that left the port stuck.
  task automatic full_reset();
    @(negedge cfg_clk);
    rst_n = 0;
    cfg_rst_n = 0;
    repeat (4) @(negedge cfg_clk);
    cfg_req = 0;
    cfg_rst_n = 1;
    rst_n = 1;
    repeat (6) @(negedge cfg_clk);
  endtask

  task automatic show_port_state();
`ifdef RTL_PROBES
    $display("    port state %b req_level %b ack_sync %b | clk side armed %b settle %b req_sync %b ack_level %b",
             dut.u_port_host.state, dut.u_port_host.req_level, dut.u_port_host.ack_sync,
             dut.u_regs.armed, dut.u_regs.settle, dut.u_regs.req_sync, dut.u_regs.ack_level);
`endif
  endtask

  // The sample domain after the pulse. A reset seen by clk clears dn_valid
  // and dn_sum from edge low_from to edge high_after - 1, and dn_valid is high
  // after edge high_after.
  task automatic check_sample_domain(input bit seen, input longint first_edge, input longint release_edge);
    longint low_from;
    longint high_after;
    longint k;
    low_from = first_edge + (test_mode ? 1 : 3);
    high_after = release_edge + (test_mode ? 3 : 7);
    while (clk_edges < high_after + 8) begin
      @(negedge clk);
    end
    @(posedge clk);
    if (valid_after[(first_edge - 1) % HISTORY] !== 1'b1) begin
      fail("dn_valid was not high before the pulse");
    end
    if (!seen) begin
      for (k = first_edge - 1; k <= high_after + 6; k++) begin
        if (valid_after[k % HISTORY] !== 1'b1) begin
          fail($sformatf("dn_valid %b after clk edge F + %0d, although no clk edge saw the reset",
                         valid_after[k % HISTORY], k - first_edge));
          break;
        end
      end
      return;
    end
    for (k = low_from; k < high_after; k++) begin
      if (valid_after[k % HISTORY] !== 1'b0 || !zero_after[k % HISTORY]) begin
        fail($sformatf("dn_valid %b, dn_sum zero %b after clk edge F + %0d (F is the first edge after the fall)",
                       valid_after[k % HISTORY], zero_after[k % HISTORY], k - first_edge));
        break;
      end
    end
    for (k = high_after; k <= high_after + 6; k++) begin
      if (valid_after[k % HISTORY] !== 1'b1) begin
        fail($sformatf("dn_valid %b after clk edge R + %0d (R is the first edge after the rise)",
                       valid_after[k % HISTORY], k - release_edge));
        break;
      end
    end
  endtask

  // one trial
  // sample domain after a pulse, then a read from idle
  task automatic after_pulse(input bit clk_seen, input longint start, input longint stop, input logic [11:0] addr,
                             input logic [31:0] value, input string name);
    check_sample_domain(clk_seen, clk_index(next_clk(start)), clk_index(next_clk(stop)));
    if (trial_errors == 0) begin
      if (check_values) begin
        access(0, addr, 0, 1, value, {name, " read after the pulse"});
      end else begin
        access(0, ID_ADDR, 0, 1, id_value, "ID read after the pulse");
      end
    end
    if (unknown_outputs != 0) begin
      fail($sformatf("%0d unknown samples of dn_valid or cfg_ack", unknown_outputs));
      unknown_outputs = 0;
    end
    counting = 0;
  endtask

  task automatic trial(input int kind, input int pulse_class, input int phase, input int width_index);
    longint width;
    longint launch_edge;
    longint anchor;
    longint start;
    longint stop;
    bit in_flight;
    bit clk_seen;
    bit cfg_seen;
    int waited;
    int expected_clk_hits;
    int expected_cfg_hits;
    logic [31:0] in_flight_data;

    trials = trials + 1;
    trial_errors = 0;
    trial_notes = "";
    width = kind == RST ? rst_widths[width_index] : cfg_rst_widths[width_index];

    // a known register value to find after the pulse
    if (check_values) begin
      access(1, STEER_ADDR, STEER_MARK, 0, 0, "setup write");
    end
    repeat (2) @(negedge cfg_clk);

    // handshake phase
    in_flight = phase != 0;
    launch_edge = next_cfg($time + CFG_HALF);
    ack_fell = 0;
    case (phase)
      0: anchor = $time + 1000;
      1: begin
        raise(0, ID_ADDR, 0);
        launch_edge = next_cfg($time);
        anchor = launch_edge - 3 * CLK_PERIOD;
      end
      2, 3, 4, 5, 6: begin
        raise(0, ID_ADDR, 0);
        launch_edge = next_cfg($time);
        anchor = phase == 2 ? launch_edge + 100 : launch_edge + (phase - 2) * CFG_PERIOD + CFG_HALF;
      end
      7: begin
        raise(0, ID_ADDR, 0);
        launch_edge = next_cfg($time);
        wait_ack(HANG_LIMIT, waited);
        anchor = $time + 100;
      end
      default: begin
        raise(0, ID_ADDR, 0);
        launch_edge = next_cfg($time);
        wait_ack(HANG_LIMIT, waited);
        @(negedge cfg_clk);
        cfg_req = 0;
        @(posedge cfg_clk);
        anchor = $time + 100;
        in_flight = 0;
      end
    endcase

    // the pulse
    start = kind == RST ? place_rst(pulse_class, width, anchor) : place_cfg_rst(pulse_class, width, anchor);
    stop = start + width;
    pulse_kind = kind;
    clk_hits = 0;
    cfg_hits = 0;
    #(start - $time);
    counting = 1;
    drive_reset(kind, 0);
    #(width);
    drive_reset(kind, 1);

    // placement as counted by the clocks themselves
    expected_clk_hits = kind == RST && (pulse_class == CLK_EDGE || pulse_class == BOTH_EDGES);
    expected_cfg_hits = pulse_class == CFG_EDGE || pulse_class == BOTH_EDGES;
    if (clk_hits != expected_clk_hits || cfg_hits != expected_cfg_hits) begin
      fail($sformatf("pulse spans %0d clk and %0d cfg_clk edges", clk_hits, cfg_hits));
    end

    // Without test_mode the synchronizers stretch every pulse over both clocks.
    clk_seen = kind == RST && (!test_mode || clk_hits > 0);
    cfg_seen = !test_mode || cfg_hits > 0;

    // the access caught by the pulse
    if (in_flight && kind == CFG_RST && phase == 7 && cfg_seen) begin
      while (cfg_ack === 1'b1 && $time < next_cfg(start) + 2 * CFG_PERIOD) begin
        @(posedge cfg_clk);
        #1;
      end
      if (cfg_ack !== 1'b0) begin
        fail("cfg_ack held for three cfg_clk edges after cfg_rst_n fell");
      end
    end
    if (in_flight) begin
      wait_ack(HANG_LIMIT, waited);
      if (waited < 0) begin
        fail($sformatf("no cfg_ack within %0d cfg_clk cycles after the pulse", HANG_LIMIT));
      end else if (waited > AFTER_RESET_LIMIT) begin
        fail($sformatf("cfg_ack %0d cfg_clk cycles after the pulse", waited));
      end
      if (kind == RST && phase == 7 && ack_fell) begin
        fail("cfg_ack fell through rst_n with cfg_req held");
      end
      in_flight_data = cfg_rdata;
      if (waited >= 0 && check_values && in_flight_data !== id_value) begin
        fail($sformatf("read %h from ID, expected %h", in_flight_data, id_value));
      end
      if (waited < 0) begin
        show_port_state();
      end else begin
        drop("caught access");
      end
    end else if (phase == 8) begin
      waited = 0;
      while (cfg_ack !== 1'b0 && waited < HANG_LIMIT) begin
        @(negedge cfg_clk);
        waited = waited + 1;
      end
      if (cfg_ack !== 1'b0) begin
        fail("cfg_ack still high after the drain");
      end
    end

    // sample domain, then an access from idle
    after_pulse(clk_seen, start, stop, STEER_ADDR, clk_seen ? 32'd0 : STEER_MARK, "STEER[0]");

    $display("trial %0d %0s %0d ps, %0s, %0s: starts %.2f cfg_clk cycles after launch, spans %0d clk and %0d cfg_clk edges: %0s%0s",
             trials, kind == RST ? "rst_n" : "cfg_rst_n", width, class_names[pulse_class], phase_names[phase],
             real'(start - launch_edge) / CFG_PERIOD, clk_hits, cfg_hits,
             trial_errors == 0 ? "pass" : "FAIL", trial_notes);
    runs[kind][pulse_class][phase] += 1;
    if (trial_errors != 0) begin
      failed_trials = failed_trials + 1;
      failures[kind][pulse_class][phase] += 1;
      full_reset();
    end
  endtask

  // one long rst_n pulse with a write held across it
  task automatic held_trial(input int index);
    longint launch_edge;
    longint start;
    longint stop;
    int waited;
    logic [31:0] value;

    trials = trials + 1;
    held_trials = held_trials + 1;
    trial_errors = 0;
    trial_notes = "";
    value = 32'h1000 + 32'(131 * index);
    repeat (2) @(negedge cfg_clk);

    // The write launches at launch_edge and rst_n falls after it. The launch
    // moves on by whole cfg_clk cycles until both pulse edges are clear of
    // clk, so that every release point is kept exactly.
    launch_edge = next_cfg($time + CFG_HALF + MARGIN);
    while (!clear_of_clk(launch_edge + held_fall[index % 3])
           || !clear_of_clk(launch_edge + 3 * CFG_PERIOD - release_before[index])) begin
      launch_edge = launch_edge + CFG_PERIOD;
    end
    start = launch_edge + held_fall[index % 3];
    stop = launch_edge + 3 * CFG_PERIOD - release_before[index];
    #(launch_edge - CFG_HALF - MARGIN - $time);
    raise(1, HELD_ADDR, value);
    pulse_kind = RST;
    clk_hits = 0;
    cfg_hits = 0;
    #(start - $time);
    counting = 1;
    rst_n = 0;
    #(stop - start);
    rst_n = 1;
    if (clk_hits == 0 || cfg_hits != 2) begin
      fail($sformatf("pulse spans %0d clk and %0d cfg_clk edges", clk_hits, cfg_hits));
    end

    // the held write, performed once after the reset
    wait_ack(HANG_LIMIT, waited);
    if (waited < 0) begin
      fail($sformatf("no cfg_ack within %0d cfg_clk cycles after the pulse", HANG_LIMIT));
      show_port_state();
    end else begin
      if (waited > AFTER_RESET_LIMIT) begin
        fail($sformatf("cfg_ack %0d cfg_clk cycles after the pulse", waited));
      end
      drop("held write");
    end

    after_pulse(1, start, stop, HELD_ADDR, value, "STEER[1][1]");

    $display("trial %0d rst_n %0d ps, write held: falls %.2f cfg_clk cycles after launch, released %0d ps before a cfg_clk edge, spans %0d clk and %0d cfg_clk edges: %0s%0s",
             trials, stop - start, real'(start - launch_edge) / CFG_PERIOD, release_before[index], clk_hits, cfg_hits,
             trial_errors == 0 ? "pass" : "FAIL", trial_notes);
    if (trial_errors != 0) begin
      failed_trials = failed_trials + 1;
      held_failures = held_failures + 1;
      held_failed = $sformatf("%0s %0d", held_failed, release_before[index]);
      full_reset();
    end
  endtask

  // summary by reset, pulse class and phase
  task automatic summary();
    string line;
    $display("failed trials by pulse class (columns) and handshake phase (rows):");
    for (int kind = 0; kind < 2; kind++) begin
      if (!reset_mask[kind]) continue;
      $display("  %s", kind == RST ? "rst_n" : "cfg_rst_n");
      for (int phase = 0; phase < PHASES; phase++) begin
        line = $sformatf("    %-14s", phase_names[phase]);
        for (int pulse_class = 0; pulse_class < 4; pulse_class++) begin
          if (runs[kind][pulse_class][phase] != 0) begin
            line = {line, $sformatf("  %s %0d/%0d", class_names[pulse_class], failures[kind][pulse_class][phase],
                                    runs[kind][pulse_class][phase])};
          end
        end
        $display("%s", line);
      end
    end
    if (held_trials != 0) begin
      line = $sformatf("  rst_n, write held: %0d/%0d failed", held_failures, held_trials);
      if (held_failures != 0) begin
        line = {line, ", released (ps before a cfg_clk edge)", held_failed};
      end
      $display("%s", line);
    end
  endtask

  initial begin
    int value;
    check_values = $test$plusargs("values");
    random_samples = $test$plusargs("samples");
    if ($value$plusargs("test_mode=%d", value)) test_mode = value;
    if ($value$plusargs("resets=%d", value)) reset_mask = value;
    if ($value$plusargs("classes=%d", value)) class_mask = value;
    if ($value$plusargs("widths=%d", value)) width_mask = value;
    if ($value$plusargs("phases=%d", value)) phase_mask = value;
    if ($value$plusargs("releases=%d", value)) release_stride = value;
    if ($value$plusargs("expect_id=%h", value)) id_value = value;
    $display("test_mode %0d, values %0s, resets %0d, classes %0d, widths %0d, phases %0d, releases %0d",
             test_mode, check_values ? "checked" : "not checked", reset_mask, class_mask, width_mask, phase_mask,
             release_stride);

    // power-up with both resets held, then the block running
    repeat (4) @(negedge cfg_clk);
    full_reset();

    for (int kind = 0; kind < 2; kind++) begin
      if (!reset_mask[kind]) continue;
      for (int phase = 0; phase < PHASES; phase++) begin
        if (!phase_mask[phase]) continue;
        for (int pulse_class = 0; pulse_class < 4; pulse_class++) begin
          if (!class_mask[pulse_class]) continue;
          if (kind == CFG_RST && (pulse_class == CLK_EDGE || pulse_class == BOTH_EDGES)) continue;
          for (int width_index = 0; width_index < WIDTHS; width_index++) begin
            if (width_mask[width_index]) trial(kind, pulse_class, phase, width_index);
          end
        end
      end
    end

    // +releases=N runs every Nth release point
    if (release_stride > 0) begin
      for (int index = 0; index < RELEASES; index += release_stride) begin
        held_trial(index);
      end
    end

    summary();
    $display("%0d of %0d trials failed", failed_trials, trials);
    if (trials != 0 && failed_trials == 0) $display("TEST MODE RESET PASS");
    else $display("TEST MODE RESET FAIL");
    $finish;
  end

endmodule
