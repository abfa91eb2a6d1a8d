// Cycle-accurate reference of dbf_top and the checks of its outputs

module dbf_ref (
  input logic        clk,
  input logic        cfg_clk,
  input logic        rst_n,
  input logic        cfg_rst_n,
  input logic [63:0] sample_i,
  input logic [63:0] sample_q,
  input logic [79:0] up_sum,
  input logic        up_valid,
  input logic        cfg_req,
  input logic        cfg_write,
  input logic [11:0] cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic [79:0] dn_sum,
  input logic        dn_valid,
  input logic        cfg_ack,
  input logic [31:0] cfg_rdata,
  input logic        test_mode
);

  localparam int CHANNELS = 8;
  localparam int NODE_FLUSH = 48;

  localparam int OUT_NONE = 0;
  localparam int OUT_ZERO = 1;
  localparam int OUT_FILL = 2;
  localparam int OUT_VALUE = 3;

  localparam int IDLE = 0;
  localparam int BUSY = 1;
  localparam int DONE = 2;
  localparam int DRAIN = 3;

  // Error log
  int errors = 0;
  int max_errors = 12;

  task automatic fail(input string what);
    errors++;
    if (errors <= max_errors) begin
      $display("ERROR %t edge %0d: %s", $time, edge_count, what);
    end
    if (errors == max_errors) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endtask

  // Number formats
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
    if (value > top) begin
      return top;
    end
    if (value < bottom) begin
      return bottom;
    end
    return value;
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  // TAPS as the ID register gives it
  int taps = 0;
  int fine_max = 0;

  task automatic set_taps(input int value);
    taps = value;
    fine_max = (32 - value) * 256 - 1;
  endtask

  // Ties and saturation reached
  int interp_ties = 0;
  int weight_ties = 0;
  int interp_sat_high = 0;
  int interp_sat_low = 0;
  int sum_sat_high = 0;
  int sum_sat_low = 0;

  // Sample domain

  longint edge_count = 0;
  bit rst_stage1 = 1;
  bit rst_stage2 = 1;
  bit rst_stage3 = 1;
  bit rst_stage4 = 1;
  bit rst_top = 1;
  bit rst_tile = 1;
  bit rst_clear = 0;
  bit top_in_reset = 0;
  bit tile_in_reset = 0;
  bit [2:0] reset_history = 0;
  bit armed = 0;
  longint epoch = 0;
  bit strict_history = 0;
  int valid_run = 0;

  // rst_n and cfg_rst_n synchronizers on cfg_clk
  bit port_stage1 = 1;
  bit port_stage2 = 1;
  bit port_stage3 = 1;
  bit port_stage4 = 1;
  bit cfg_rst_clear = 0;
  bit own_stage1 = 1;
  bit own_stage2 = 1;
  bit own_stage3 = 1;
  bit own_stage4 = 1;
  bit own_clear = 0;

  // First two stages clear at once
  always @(negedge rst_n) begin
    rst_clear = 1;
    cfg_rst_clear = 1;
  end

  always @(negedge cfg_rst_n) begin
    own_clear = 1;
  end

  // Configuration registers
  bit [8:0] common [CHANNELS];
  longint common_change [CHANNELS];
  bit [12:0] steer [CHANNELS][2];
  bit signed [9:0] weight_i [CHANNELS][2];
  bit signed [9:0] weight_q [CHANNELS][2];
  bit signed [13:0] base [2];
  bit base_known [2];
  bit enable [2];
  bit [2:0] ksel [2];
  bit [5:0] shift [2];
  bit [1:0] loop_status [2];
  bit [31:0] loop_error [2];
  bit signed [9:0] tap_stage [8];

  // Tap tables, unknown until written
  bit signed [9:0] table_tap [2][256][5];
  bit table_known [2][256];

  // Engines
  int engine_channel [2];
  int engine_count [2];
  bit load_valid [2];
  int load_channel [2];
  bit signed [9:0] load_tap [2][5];
  bit load_known [2];
  int load_offset [2];
  bit signed [9:0] load_wi [2];
  bit signed [9:0] load_wq [2];
  longint engine_reads [2];

  // Tile coefficient sets, with a copy after each of the last eight edges
  bit signed [9:0] set_tap [CHANNELS][2][5];
  bit set_known [CHANNELS][2];
  int set_offset [CHANNELS][2];
  bit signed [9:0] set_wi [CHANNELS][2];
  bit signed [9:0] set_wq [CHANNELS][2];
  bit signed [9:0] past_tap [8][CHANNELS][2][5];
  bit past_known [8][CHANNELS][2];
  int past_offset [8][CHANNELS][2];
  bit signed [9:0] past_wi [8][CHANNELS][2];
  bit signed [9:0] past_wq [8][CHANNELS][2];

  // Data path
  bit signed [7:0] sample_hist_i [CHANNELS][1024];
  bit signed [7:0] sample_hist_q [CHANNELS][1024];
  bit signed [7:0] line_i [CHANNELS][64];
  bit signed [7:0] line_q [CHANNELS][64];
  bit line_known [CHANNELS][64];
  int tile_i [CHANNELS][2][4];
  int tile_q [CHANNELS][2][4];
  bit tile_known [CHANNELS][2][4];
  int node_i [2];
  int node_q [2];
  bit node_known [2];
  int west_i [2];
  int west_q [2];
  bit west_valid = 0;
  int centre_i [2];
  int centre_q [2];
  bit centre_known [2];

  // Expected outputs after the last edge
  int expect_kind = 0;
  bit [79:0] expect_sum = 0;
  bit expect_known [2];
  longint checked_parts = 0;
  longint skipped_parts = 0;
  bit require_known = 0;

  // Tracking loops: operands of samples n, n-1 and n-2
  int loop_ui [2][2];
  int loop_uq [2][2];
  int loop_ni [2][3];
  int loop_nq [2][3];
  bit loop_known [2][3];
  bit loop_valid [2][2];
  bit loop_enabled [2][2];
  longint loop_discard [2];
  int loop_count [2];
  longint loop_sum [2];
  bit loop_lost [2];
  bit update_pending [2];
  longint update_edge [2];
  longint update_bounds_edge [2];
  longint update_error [2];
  bit update_lost [2];
  int update_high [2];
  int update_low [2];
  longint last_update [2];
  int updates [2];
  int updates_limited [2];
  bit trace_updates = 0;

  // Base-update to correlator latency, from the engine schedule
  bit latency_open [2];
  longint latency_start [2];
  bit [7:0] latency_seen [2];
  int latency_max = 0;
  int latency_count = 0;
  bit reload_open [2];
  longint reload_start [2];
  bit [7:0] reload_seen [2];
  int reload_max = 0;

  // Register-port access in flight
  bit access_open = 0;
  longint access_edge = 0;
  bit access_write = 0;
  bit [11:0] access_addr = 0;
  bit [31:0] access_wdata = 0;
  bit access_done = 0;
  bit access_performed = 0;
  bit [31:0] access_value = 0;
  bit access_value_known = 0;
  bit access_id_read = 0;
  int access_cfg_edge = 0;
  longint accesses_performed = 0;

  function automatic bit signed [7:0] pick8(input logic [63:0] bus, input int channel);
    return bus[8 * channel +: 8];
  endfunction

  function automatic int pick20(input logic [79:0] bus, input int part);
    return int'($signed(bus[20 * part +: 20]));
  endfunction

  // Sample s[c][m] as the delay line sees it
  task automatic history(input int channel, input longint when, output bit signed [7:0] value_i,
                         output bit signed [7:0] value_q, output bit known);
    value_i = 0;
    value_q = 0;
    known = 0;
    if (when < 0 || edge_count - when > 1000) begin
      return;
    end
    if (when < epoch) begin
      known = strict_history;
      return;
    end
    value_i = sample_hist_i[channel][when & 1023];
    value_q = sample_hist_q[channel][when & 1023];
    known = 1;
  endtask

  function automatic bit [31:0] read_register(input bit [11:0] addr, output bit known);
    int channel;
    int beam;
    known = 1;
    channel = (addr >> 1) & 7;
    beam = addr & 1;
    if (addr == 12'h000) begin
      return 32'h5DBF_0000 + taps;
    end
    if (addr >= 12'h010 && addr <= 12'h017) begin
      return {23'd0, common[addr & 7]};
    end
    if (addr >= 12'h020 && addr <= 12'h02F) begin
      return {19'd0, steer[channel][beam]};
    end
    if (addr >= 12'h030 && addr <= 12'h03F) begin
      return {6'd0, weight_q[channel][beam], 6'd0, weight_i[channel][beam]};
    end
    if (addr == 12'h040 || addr == 12'h041) begin
      known = base_known[beam];
      return 32'(signed'(base[beam]));
    end
    if (addr == 12'h042 || addr == 12'h043) begin
      return {10'd0, shift[beam], 5'd0, ksel[beam], 7'd0, enable[beam]};
    end
    if (addr == 12'h044 || addr == 12'h045) begin
      known = base_known[beam];
      return {30'd0, loop_status[beam]};
    end
    if (addr == 12'h046 || addr == 12'h047) begin
      known = base_known[beam];
      return loop_error[beam];
    end
    if (addr >= 12'h050 && addr <= 12'h057 && int'(addr & 7) < taps) begin
      return {22'd0, tap_stage[addr & 7]};
    end
    return 32'd0;
  endfunction

  task automatic reset_registers();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      common[channel] = 0;
      common_change[channel] = edge_count;
      for (int beam = 0; beam < 2; beam++) begin
        steer[channel][beam] = 0;
        weight_i[channel][beam] = 0;
        weight_q[channel][beam] = 0;
      end
    end
    for (int beam = 0; beam < 2; beam++) begin
      base[beam] = 0;
      base_known[beam] = 1;
      enable[beam] = 0;
      ksel[beam] = 0;
      shift[beam] = 0;
      loop_status[beam] = 0;
      loop_error[beam] = 0;
      engine_channel[beam] = 0;
      engine_count[beam] = 0;
      loop_discard[beam] = edge_count;
      loop_count[beam] = 0;
      loop_sum[beam] = 0;
      loop_lost[beam] = 0;
      update_pending[beam] = 0;
      latency_open[beam] = 0;
      reload_open[beam] = 0;
    end
    for (int k = 0; k < 8; k++) begin
      tap_stage[k] = 0;
    end
  endtask

  // Slope n[j+1] - n[j-1] of the loop sample that an up_sum driven now will meet
  function automatic int slope(input int beam, input bit quadrature);
    int next;
    next = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      next += quadrature ? tile_q[c][beam][edge_count & 3] : tile_i[c][beam][edge_count & 3];
    end
    return (next >>> 9) - ((quadrature ? node_q[beam] : node_i[beam]) >>> 9);
  endfunction

  // Last sample of the open window if every sample from n + 3 on counts.
  // Samples n + 1 and n + 2 are already decided by the registered and the
  // driven up_valid.
  function automatic longint window_end(input int beam, input bit driven_valid);
    int count;
    int size;
    size = 1 << (6 + ksel[beam]);
    count = loop_count[beam];
    if (loop_valid[beam][0] && loop_enabled[beam][0] && edge_count > loop_discard[beam]) begin
      count++;
    end
    if (count >= size) begin
      return edge_count;
    end
    if (west_valid && enable[beam]) begin
      count++;
    end
    if (count >= size) begin
      return edge_count + 1;
    end
    if (driven_valid && enable[beam]) begin
      count++;
    end
    if (count >= size) begin
      return edge_count + 2;
    end
    return edge_count + 2 + (size - count);
  endfunction

  // One clk edge of the whole block
  task automatic clk_edge();
    bit clear_1;
    bit clear_2;
    bit signed [7:0] value_i;
    bit signed [7:0] value_q;
    bit known;
    int new_centre_i [2];
    int new_centre_q [2];
    bit new_centre_known [2];
    int new_node_i [2];
    int new_node_q [2];
    bit new_node_known [2];
    int upstream_i;
    int upstream_q;
    int slot;
    bit access_now;
    bit tap_write_now [2];
    bit ctrl_write_now [2];
    bit port_change [2];
    bit loop_change [2];
    bit enable_before [2];
    bit [5:0] shift_before [2];
    bit signed [13:0] base_before [2];
    bit read_now [2];
    int fine;
    int phase;
    int channel;

    edge_count++;

    // rst_n synchronizer, distribution register and tile register
    top_in_reset = !rst_top;
    tile_in_reset = !rst_tile;
    clear_1 = rst_clear ? 1'b0 : rst_stage1;
    clear_2 = rst_clear ? 1'b0 : rst_stage2;
    rst_tile = rst_top;
    rst_top = test_mode ? rst_n : rst_stage4;
    rst_stage4 = rst_stage3;
    rst_stage3 = clear_2;
    rst_stage2 = clear_1;
    rst_stage1 = rst_n;
    rst_clear = 0;

    if (top_in_reset) begin
      armed = 1;
    end
    reset_history = {reset_history[1:0], top_in_reset};
    if (!top_in_reset && reset_history[1]) begin
      epoch = edge_count;
    end

    // Outputs expected after this edge
    if (!armed) begin
      expect_kind = OUT_NONE;
    end else if (top_in_reset) begin
      expect_kind = OUT_ZERO;
      valid_run = 0;
    end else if (reset_history != 0) begin
      expect_kind = OUT_FILL;
      valid_run = 0;
    end else begin
      expect_kind = OUT_VALUE;
      valid_run++;
      for (int beam = 0; beam < 2; beam++) begin
        expect_sum[40 * beam +: 20] = centre_i[beam][19:0];
        expect_sum[40 * beam + 20 +: 20] = centre_q[beam][19:0];
        expect_known[beam] = centre_known[beam] && valid_run > NODE_FLUSH;
      end
    end

    // Centre add and the loop operands of sample n
    for (int beam = 0; beam < 2; beam++) begin
      upstream_i = west_valid ? west_i[beam] : 0;
      upstream_q = west_valid ? west_q[beam] : 0;
      new_centre_i[beam] = int'(sat(longint'(upstream_i) + node_i[beam], 20));
      new_centre_q[beam] = int'(sat(longint'(upstream_q) + node_q[beam], 20));
      new_centre_known[beam] = node_known[beam];
      if (node_known[beam]) begin
        if (longint'(upstream_i) + node_i[beam] > 524287 || longint'(upstream_q) + node_q[beam] > 524287) begin
          sum_sat_high++;
        end
        if (longint'(upstream_i) + node_i[beam] < -524288 || longint'(upstream_q) + node_q[beam] < -524288) begin
          sum_sat_low++;
        end
      end
      loop_ui[beam][1] = loop_ui[beam][0];
      loop_uq[beam][1] = loop_uq[beam][0];
      loop_valid[beam][1] = loop_valid[beam][0];
      loop_enabled[beam][1] = loop_enabled[beam][0];
      loop_ni[beam][2] = loop_ni[beam][1];
      loop_nq[beam][2] = loop_nq[beam][1];
      loop_known[beam][2] = loop_known[beam][1];
      loop_ni[beam][1] = loop_ni[beam][0];
      loop_nq[beam][1] = loop_nq[beam][0];
      loop_known[beam][1] = loop_known[beam][0];
      loop_ui[beam][0] = upstream_i >>> 10;
      loop_uq[beam][0] = upstream_q >>> 10;
      loop_ni[beam][0] = node_i[beam] >>> 9;
      loop_nq[beam][0] = node_q[beam] >>> 9;
      loop_known[beam][0] = node_known[beam] && valid_run > NODE_FLUSH;
      loop_valid[beam][0] = west_valid;
      loop_enabled[beam][0] = enable[beam] && !top_in_reset;
    end

    // Adder tree: node sum of the tile outputs two edges back
    slot = int'((edge_count - 2) & 3);
    for (int beam = 0; beam < 2; beam++) begin
      new_node_i[beam] = 0;
      new_node_q[beam] = 0;
      new_node_known[beam] = 1;
      for (int c = 0; c < CHANNELS; c++) begin
        new_node_i[beam] += tile_i[c][beam][slot];
        new_node_q[beam] += tile_q[c][beam][slot];
        new_node_known[beam] &= tile_known[c][beam][slot];
      end
    end

    // Tile outputs with the set loaded six edges back
    for (int c = 0; c < CHANNELS; c++) begin
      for (int beam = 0; beam < 2; beam++) begin
        int past;
        int out;
        longint sum_i;
        longint sum_q;
        longint v_i;
        longint v_q;
        longint w_i;
        longint w_q;
        longint raw;
        bit v_known;
        past = int'((edge_count - 6) & 7);
        out = int'(edge_count & 3);
        v_known = past_known[past][c][beam];
        sum_i = 0;
        sum_q = 0;
        for (int k = 0; k < taps; k++) begin
          int age;
          longint h;
          age = 7 + past_offset[past][c][beam] + k;
          h = past_tap[past][c][beam][k];
          if (h != 0) begin
            v_known &= line_known[c][(edge_count - age) & 63];
            sum_i += h * line_i[c][(edge_count - age) & 63];
            sum_q += h * line_q[c][(edge_count - age) & 63];
          end
        end
        v_i = sat(rne(sum_i, 6), 10);
        v_q = sat(rne(sum_q, 6), 10);
        w_i = past_wi[past][c][beam];
        w_q = past_wq[past][c][beam];
        if (v_known && (w_i != 0 || w_q != 0)) begin
          if ((sum_i & 63) == 32 || (sum_q & 63) == 32) begin
            interp_ties++;
          end
          if (rne(sum_i, 6) > 511 || rne(sum_q, 6) > 511) begin
            interp_sat_high++;
          end
          if (rne(sum_i, 6) < -512 || rne(sum_q, 6) < -512) begin
            interp_sat_low++;
          end
        end
        raw = v_i * w_i - v_q * w_q;
        if (v_known && (raw & 31) == 16) begin
          weight_ties++;
        end
        tile_i[c][beam][out] = int'(sat(rne(raw, 5), 16));
        raw = v_i * w_q + v_q * w_i;
        if (v_known && (raw & 31) == 16) begin
          weight_ties++;
        end
        tile_q[c][beam][out] = int'(sat(rne(raw, 5), 16));
        tile_known[c][beam][out] = v_known || (w_i == 0 && w_q == 0);
      end
    end

    // Delay line output
    for (int c = 0; c < CHANNELS; c++) begin
      slot = int'(edge_count & 63);
      if (edge_count - common_change[c] >= 1 && edge_count - common_change[c] <= 7) begin
        line_i[c][slot] = 0;
        line_q[c][slot] = 0;
        line_known[c][slot] = 0;
      end else begin
        history(c, edge_count - 4 - common[c], value_i, value_q, known);
        line_i[c][slot] = value_i;
        line_q[c][slot] = value_q;
        line_known[c][slot] = known;
      end
    end

    // Port registers
    for (int c = 0; c < CHANNELS; c++) begin
      sample_hist_i[c][edge_count & 1023] = pick8(sample_i, c);
      sample_hist_q[c][edge_count & 1023] = pick8(sample_q, c);
    end
    for (int beam = 0; beam < 2; beam++) begin
      centre_i[beam] = new_centre_i[beam];
      centre_q[beam] = new_centre_q[beam];
      centre_known[beam] = new_centre_known[beam];
      node_i[beam] = new_node_i[beam];
      node_q[beam] = new_node_q[beam];
      node_known[beam] = new_node_known[beam];
      west_i[beam] = pick20(up_sum, 2 * beam);
      west_q[beam] = pick20(up_sum, 2 * beam + 1);
    end
    west_valid = up_valid;

    // Register-port access at its access edge
    access_now = access_open && !access_done && access_edge == edge_count;
    if (access_now) begin
      access_done = 1;
      access_performed = !top_in_reset;
      access_cfg_edge = cfg_edges;
      access_value = 0;
      access_value_known = 1;
      access_id_read = 0;
      if (access_performed) begin
        accesses_performed++;
        if (!access_write) begin
          access_value = read_register(access_addr, access_value_known);
          access_id_read = access_addr == 0 && taps == 0;
        end
      end
    end
    for (int beam = 0; beam < 2; beam++) begin
      tap_write_now[beam] = access_now && access_performed && access_write && access_addr == 12'h058 + beam;
      ctrl_write_now[beam] = access_now && access_performed && access_write && access_addr == 12'h042 + beam;
      port_change[beam] = 0;
      loop_change[beam] = 0;
      enable_before[beam] = enable[beam];
      shift_before[beam] = shift[beam];
      base_before[beam] = base[beam];
    end

    // Tiles take the sets read at the last edge
    for (int beam = 0; beam < 2; beam++) begin
      if (load_valid[beam]) begin
        channel = load_channel[beam];
        for (int k = 0; k < 5; k++) begin
          set_tap[channel][beam][k] = load_tap[beam][k];
        end
        set_known[channel][beam] = load_known[beam];
        set_offset[channel][beam] = load_offset[beam];
        set_wi[channel][beam] = load_wi[beam];
        set_wq[channel][beam] = load_wq[beam];
      end
    end

    // Engines read with the values before the edge
    for (int beam = 0; beam < 2; beam++) begin
      read_now[beam] = !top_in_reset && engine_count[beam] > 0 && !tap_write_now[beam];
      load_valid[beam] = read_now[beam];
      if (read_now[beam]) begin
        channel = engine_channel[beam];
        fine = clamp(int'(steer[channel][beam]) + int'(base[beam]), 0, fine_max);
        phase = fine & 255;
        load_channel[beam] = channel;
        for (int k = 0; k < 5; k++) begin
          load_tap[beam][k] = table_tap[beam][phase][k];
        end
        load_known[beam] = table_known[beam][phase] && base_known[beam];
        load_offset[beam] = fine >> 8;
        load_wi[beam] = weight_i[channel][beam];
        load_wq[beam] = weight_q[channel][beam];
        engine_channel[beam] = (channel + 1) & 7;
        engine_reads[beam]++;
        if (latency_open[beam] && edge_count > latency_start[beam]) begin
          latency_seen[beam][channel] = 1;
          if (latency_seen[beam] == 8'hFF) begin
            int latency;
            latency = int'(edge_count + 10 - latency_start[beam]);
            latency_open[beam] = 0;
            latency_count++;
            if (latency > latency_max) begin
              latency_max = latency;
            end
            if (latency > 20) begin
              fail($sformatf("beam %0d: base update at edge %0d reaches the correlator with every channel at edge %0d, over 20 cycles",
                             beam, latency_start[beam], edge_count + 10));
            end
          end
        end
        if (reload_open[beam] && edge_count > reload_start[beam]) begin
          reload_seen[beam][channel] = 1;
          if (reload_seen[beam] == 8'hFF) begin
            reload_open[beam] = 0;
            if (int'(edge_count + 1 - reload_start[beam]) > reload_max) begin
              reload_max = int'(edge_count + 1 - reload_start[beam]);
            end
          end
        end
      end
    end

    // Loop samples: sample n-1 is complete now that n[n] is known
    for (int beam = 0; beam < 2; beam++) begin
      if (top_in_reset || ctrl_write_now[beam]) begin
        loop_discard[beam] = edge_count;
        loop_count[beam] = 0;
        loop_sum[beam] = 0;
        loop_lost[beam] = 0;
      end else if (loop_valid[beam][1] && loop_enabled[beam][1] && edge_count - 1 > loop_discard[beam]) begin
        loop_sum[beam] += longint'(loop_ui[beam][1]) * (loop_ni[beam][0] - loop_ni[beam][2])
                        + longint'(loop_uq[beam][1]) * (loop_nq[beam][0] - loop_nq[beam][2]);
        loop_lost[beam] |= !(loop_known[beam][0] && loop_known[beam][2]);
        loop_count[beam]++;
        if (loop_count[beam] == (1 << (6 + ksel[beam]))) begin
          if (update_pending[beam]) begin
            fail($sformatf("bench: beam %0d has two loop updates in flight", beam));
          end
          update_pending[beam] = 1;
          update_edge[beam] = edge_count + 5;
          update_bounds_edge[beam] = edge_count + 1;
          update_error[beam] = loop_sum[beam];
          update_lost[beam] = loop_lost[beam];
          loop_count[beam] = 0;
          loop_sum[beam] = 0;
          loop_lost[beam] = 0;
        end
      end
    end

    // Port write
    if (access_now && access_performed && access_write) begin
      bit [11:0] a;
      a = access_addr;
      channel = (a >> 1) & 7;
      if (a >= 12'h010 && a <= 12'h017) begin
        common[a & 7] = access_wdata[8:0];
        common_change[a & 7] = edge_count;
      end else if (a >= 12'h020 && a <= 12'h02F) begin
        steer[channel][a & 1] = access_wdata[12:0];
        port_change[a & 1] = 1;
      end else if (a >= 12'h030 && a <= 12'h03F) begin
        weight_i[channel][a & 1] = access_wdata[9:0];
        weight_q[channel][a & 1] = access_wdata[25:16];
        port_change[a & 1] = 1;
      end else if (a == 12'h040 || a == 12'h041) begin
        if (!enable_before[a & 1]) begin
          base[a & 1] = access_wdata[13:0];
          base_known[a & 1] = 1;
          port_change[a & 1] = 1;
        end
      end else if (a == 12'h042 || a == 12'h043) begin
        enable[a & 1] = access_wdata[0];
        ksel[a & 1] = access_wdata[10:8];
        shift[a & 1] = access_wdata[21:16];
      end else if (a >= 12'h050 && a <= 12'h057) begin
        if (int'(a & 7) < taps) begin
          tap_stage[a & 7] = access_wdata[9:0];
        end
      end else if (a == 12'h058 || a == 12'h059) begin
        for (int k = 0; k < 5; k++) begin
          table_tap[a & 1][access_wdata[7:0]][k] = k < taps ? tap_stage[k] : 10'sd0;
        end
        table_known[a & 1][access_wdata[7:0]] = 1;
        port_change[a & 1] = 1;
      end
    end

    // Loop bounds from STEER after edge j + 2, update at edge j + 6
    for (int beam = 0; beam < 2; beam++) begin
      if (update_pending[beam] && update_bounds_edge[beam] == edge_count) begin
        int low_steer;
        int high_steer;
        low_steer = 8191;
        high_steer = 0;
        for (int c = 0; c < CHANNELS; c++) begin
          if (steer[c][beam] < low_steer) begin
            low_steer = steer[c][beam];
          end
          if (steer[c][beam] > high_steer) begin
            high_steer = steer[c][beam];
          end
        end
        update_high[beam] = fine_max - low_steer;
        update_low[beam] = -high_steer;
      end
      if (update_pending[beam] && update_edge[beam] == edge_count && !top_in_reset) begin
        update_pending[beam] = 0;
        if (enable_before[beam]) begin
          longint target;
          target = longint'(base_before[beam]) - (update_error[beam] >>> shift_before[beam]);
          loop_status[beam] = {target < update_low[beam], target > update_high[beam]};
          base[beam] = 14'(clamp(int'(sat(target, 32)), update_low[beam], update_high[beam]));
          loop_error[beam] = 32'(sat(update_error[beam], 32));
          if (update_lost[beam]) begin
            base_known[beam] = 0;
          end
          loop_change[beam] = 1;
          if (trace_updates) begin
            $display("update beam %0d edge %0d E %0d base %0d -> %0d", beam, edge_count, update_error[beam],
                     base_before[beam], base[beam]);
          end
          last_update[beam] = edge_count;
          updates[beam]++;
          if (loop_status[beam] != 0) begin
            updates_limited[beam]++;
          end
          latency_open[beam] = 1;
          latency_start[beam] = edge_count;
          latency_seen[beam] = 0;
        end
      end
    end

    // Refresh counts
    for (int beam = 0; beam < 2; beam++) begin
      if (port_change[beam] || loop_change[beam]) begin
        engine_count[beam] = 8;
        if (port_change[beam]) begin
          reload_open[beam] = 1;
          reload_start[beam] = edge_count;
          reload_seen[beam] = 0;
        end
      end else if (read_now[beam]) begin
        engine_count[beam]--;
      end
    end

    if (top_in_reset) begin
      reset_registers();
      load_valid[0] = 0;
      load_valid[1] = 0;
    end

    if (tile_in_reset) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int beam = 0; beam < 2; beam++) begin
          for (int k = 0; k < 5; k++) begin
            set_tap[c][beam][k] = 0;
          end
          set_known[c][beam] = 1;
          set_offset[c][beam] = 0;
          set_wi[c][beam] = 0;
          set_wq[c][beam] = 0;
        end
      end
    end

    slot = int'(edge_count & 7);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int beam = 0; beam < 2; beam++) begin
        for (int k = 0; k < 5; k++) begin
          past_tap[slot][c][beam][k] = set_tap[c][beam][k];
        end
        past_known[slot][c][beam] = set_known[c][beam];
        past_offset[slot][c][beam] = set_offset[c][beam];
        past_wi[slot][c][beam] = set_wi[c][beam];
        past_wq[slot][c][beam] = set_wq[c][beam];
      end
    end
  endtask

  always @(posedge clk) begin
    clk_edge();
  end

  // dn_valid and dn_sum checks
  bit watch_between = 0;

  // With test_mode high every clock gate is open, so only resets, dn_valid and
  // the handshake are defined; sums and register values are not checked.
  bit values_defined = 1;

  always @(negedge clk) begin
    if (expect_kind == OUT_ZERO) begin
      if (dn_valid !== 1'b0 || dn_sum !== 80'd0) begin
        fail($sformatf("in reset: dn_valid %b dn_sum %020h, expected 0 and zero", dn_valid, dn_sum));
      end
    end else if (expect_kind == OUT_FILL) begin
      if (dn_valid !== 1'b0) begin
        fail($sformatf("dn_valid %b during the fill after reset", dn_valid));
      end
    end else if (expect_kind == OUT_VALUE) begin
      if (dn_valid !== 1'b1) begin
        fail($sformatf("dn_valid %b, expected 1", dn_valid));
      end
      for (int beam = 0; beam < 2; beam++) begin
        if (!values_defined) begin
          skipped_parts++;
        end else if (expect_known[beam]) begin
          checked_parts++;
          if (dn_sum[40 * beam +: 40] !== expect_sum[40 * beam +: 40]) begin
            fail($sformatf("beam %0d dn_sum I %05h Q %05h, expected I %05h Q %05h", beam,
                           dn_sum[40 * beam +: 20], dn_sum[40 * beam + 20 +: 20],
                           expect_sum[40 * beam +: 20], expect_sum[40 * beam + 20 +: 20]));
          end
        end else begin
          skipped_parts++;
          if (require_known && valid_run > NODE_FLUSH) begin
            fail($sformatf("beam %0d: the reference cannot predict dn_sum (unwritten tap word or unknown sample)", beam));
          end
        end
      end
    end
  end

  // Outputs must only move at a clk edge
  time last_clk_edge = 0;

  always @(posedge clk) begin
    last_clk_edge = $time;
  end

  always @(dn_valid or dn_sum) begin
    if (watch_between && armed && $time != last_clk_edge) begin
      fail("dn_valid or dn_sum changed between clk edges");
    end
  end

  // Register-port side

  int cfg_edges = 0;
  bit sample_reset_seen = 0;
  bit port_reset_seen = 0;
  bit sample_reset_ever = 0;
  bit cfg_armed = 0;
  int state = 0;
  bit req_before = 0;
  int req_rise_edge = 0;
  int quiet_from = 0;
  int launch_edge = 0;
  int drain_edge = 0;
  bit ack_new = 0;
  bit reset_in_done = 0;
  bit [31:0] expect_rdata = 0;
  bit expect_rdata_known = 0;
  int launches = 0;
  int acks = 0;
  int ack_delay_max = 0;
  int acks_after_pin_reset = 0;
  int drains_after_reset = 0;
  bit pin_reset_in_flight = 0;

  always @(negedge rst_n) begin
    if (state == BUSY) begin
      pin_reset_in_flight = 1;
    end
  end

  function automatic bit port_reset_pending();
    return !cfg_rst_n || own_clear || !own_stage1 || !own_stage2 || !own_stage3 || !own_stage4;
  endfunction

  function automatic string state_name(input int value);
    case (value)
      IDLE: return "idle";
      BUSY: return "busy";
      DONE: return "done";
      default: return "drain";
    endcase
  endfunction

  // The port state follows the interface's edges exactly: launch at C,
  // cfg_ack up at C + 6 unless the cfg_clk copy of rst_n is seen at or
  // before that edge, and down at D + 3 once cfg_req is seen low at D.
  task automatic cfg_edge();
    bit clear_1;
    bit clear_2;
    bit req;

    cfg_edges++;

    // rst_n and cfg_rst_n synchronizers on cfg_clk, bypassed in test_mode
    sample_reset_seen = test_mode ? !rst_n : !port_stage4;
    clear_1 = cfg_rst_clear ? 1'b0 : port_stage1;
    clear_2 = cfg_rst_clear ? 1'b0 : port_stage2;
    port_stage4 = port_stage3;
    port_stage3 = clear_2;
    port_stage2 = clear_1;
    port_stage1 = rst_n;
    cfg_rst_clear = 0;

    port_reset_seen = test_mode ? !cfg_rst_n : !own_stage4;
    clear_1 = own_clear ? 1'b0 : own_stage1;
    clear_2 = own_clear ? 1'b0 : own_stage2;
    own_stage4 = own_stage3;
    own_stage3 = clear_2;
    own_stage2 = clear_1;
    own_stage1 = cfg_rst_n;
    own_clear = 0;

    sample_reset_ever |= sample_reset_seen;
    if (port_reset_seen && sample_reset_ever) begin
      cfg_armed = 1;
    end

    req = cfg_req;
    if (req && !req_before) begin
      req_rise_edge = cfg_edges;
    end
    req_before = req;
    if (sample_reset_seen || port_reset_seen) begin
      quiet_from = cfg_edges + 1;
    end

    ack_new = 0;
    if (port_reset_seen) begin
      state = IDLE;
    end else begin
      case (state)
        // The synchronized acknowledge is low whenever the port is idle: it
        // leaves drain only with it low, and a reset clears it.
        IDLE: begin
          if (req && !sample_reset_seen) begin
            state = BUSY;
            launches++;
            pin_reset_in_flight = 0;
            launch_edge = cfg_edges;
            access_open = 1;
            access_done = 0;
            access_performed = 0;
            access_edge = edge_count + 3;
            access_write = cfg_write;
            access_addr = cfg_addr;
            access_wdata = cfg_wdata;
          end
        end
        BUSY: begin
          if (sample_reset_seen) begin
            state = IDLE;
          end else if (cfg_edges == launch_edge + 6) begin
            state = DONE;
            ack_new = 1;
            reset_in_done = 0;
          end
        end
        DONE: begin
          if (sample_reset_seen) begin
            reset_in_done = 1;
          end
          if (!req) begin
            state = DRAIN;
            drain_edge = cfg_edges;
          end
        end
        default: begin
          if (sample_reset_seen) begin
            reset_in_done = 1;
          end
          if (cfg_edges == drain_edge + 3) begin
            state = IDLE;
            if (reset_in_done) begin
              drains_after_reset++;
            end
          end
        end
      endcase
    end
  endtask

  always @(posedge cfg_clk) begin
    cfg_edge();
  end

  task automatic cfg_observe();
    bit expect_ack;
    bit rose;
    rose = cfg_ack === 1'b1 && ack_new;
    if (!cfg_armed) begin
      return;
    end
    if (cfg_ack === 1'bx || cfg_ack === 1'bz) begin
      fail("cfg_ack unknown");
      return;
    end

    // cfg_rst_n may clear cfg_ack at any of the three edges before the port
    // sees it
    expect_ack = state == DONE || state == DRAIN;
    if (expect_ack && !cfg_ack && port_reset_pending()) begin
      state = IDLE;
      expect_ack = 0;
    end

    // rst_n clears the acknowledge synchronizer, and the interface fixes
    // D + 3 only for the plain drain, so after rst_n in done or drain cfg_ack
    // may fall from D + 1 on
    if (state == DRAIN && !cfg_ack && reset_in_done) begin
      state = IDLE;
      expect_ack = 0;
      drains_after_reset++;
    end

    if (cfg_ack !== expect_ack) begin
      if (expect_ack && ack_new) begin
        fail($sformatf("cfg_ack low at cfg edge %0d, expected up at launch edge %0d + 6 (access %03h)", cfg_edges,
                       launch_edge, access_addr));
      end else if (expect_ack && state == DRAIN) begin
        fail($sformatf("cfg_ack low at cfg edge %0d, cfg_req seen low at %0d, expected down at %0d", cfg_edges,
                       drain_edge, drain_edge + 3));
      end else if (state == DRAIN || (state == IDLE && cfg_edges == drain_edge + 3)) begin
        fail($sformatf("cfg_ack high at cfg edge %0d, cfg_req seen low at %0d, expected down at %0d", cfg_edges,
                       drain_edge, drain_edge + 3));
      end else if (state == BUSY) begin
        fail($sformatf("cfg_ack high at cfg edge %0d in busy, launched at %0d, due at %0d", cfg_edges, launch_edge,
                       launch_edge + 6));
      end else begin
        fail($sformatf("cfg_ack %b at cfg edge %0d in port state %s (launch %0d, rst_n seen %b)", cfg_ack, cfg_edges,
                       state_name(state), launch_edge, sample_reset_seen));
      end
      // follow the design so that one fault is reported once
      if (cfg_ack && (state == BUSY || state == IDLE)) begin
        state = DONE;
        ack_new = 1;
        reset_in_done = 0;
      end else if (!cfg_ack) begin
        state = IDLE;
      end
    end

    if (rose) begin
      if (!access_done || !access_performed) begin
        fail($sformatf("bench: cfg_ack due at cfg edge %0d but the access of launch %0d was not performed", cfg_edges,
                       launch_edge));
      end
      if (pin_reset_in_flight) begin
        acks_after_pin_reset++;
      end
      acks++;
      if (trace_updates) begin
        $display("ack of %03h: launch cfg edge %0d, access clk edge %0d, ack cfg edge %0d at clk edge %0d",
                 access_addr, launch_edge, access_edge, cfg_edges, edge_count);
      end
      expect_rdata = access_write ? 32'd0 : access_value;
      expect_rdata_known = access_value_known;
      if (access_id_read) begin
        if (cfg_rdata[31:16] == 16'h5DBF && cfg_rdata[15:0] >= 3 && cfg_rdata[15:0] <= 5) begin
          set_taps(int'(cfg_rdata[15:0]));
          expect_rdata = cfg_rdata;
        end else begin
          fail($sformatf("ID reads %08h", cfg_rdata));
        end
      end
      if (cfg_edges - (req_rise_edge > quiet_from ? req_rise_edge : quiet_from) > ack_delay_max) begin
        ack_delay_max = cfg_edges - (req_rise_edge > quiet_from ? req_rise_edge : quiet_from);
      end
      ack_new = 0;
    end

    if (!cfg_ack && cfg_rdata !== 32'd0) begin
      fail($sformatf("cfg_rdata %08h while cfg_ack is low", cfg_rdata));
    end
    if (values_defined && cfg_ack && expect_rdata_known && cfg_rdata !== expect_rdata) begin
      fail($sformatf("cfg_rdata %08h for %s of %03h, expected %08h", cfg_rdata,
                     access_write ? "a write" : "a read", access_addr, expect_rdata));
    end
  endtask

  always @(negedge cfg_clk) begin
    cfg_observe();
  end

  // Every variable starts defined, since gate-level runs fill the
  // uninitialised ones at random
  initial begin
    reset_registers();
    for (int beam = 0; beam < 2; beam++) begin
      load_valid[beam] = 0;
      last_update[beam] = 0;
      updates[beam] = 0;
      updates_limited[beam] = 0;
      expect_known[beam] = 0;
      node_known[beam] = 0;
      centre_known[beam] = 0;
      for (int phase = 0; phase < 256; phase++) begin
        table_known[beam][phase] = 0;
      end
    end
    for (int slot = 0; slot < 8; slot++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int beam = 0; beam < 2; beam++) begin
          past_known[slot][c][beam] = 0;
        end
      end
    end
  end

endmodule
