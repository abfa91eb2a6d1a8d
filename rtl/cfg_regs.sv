// Configuration registers, clk side of the register port.
// The request level crosses through a synchronizer and the access is
// performed on the first edge that sees it high while the acknowledge is low.
// At that edge a write changes its register, a read loads rdata_held from the
// values standing before the edge, and ack_level rises. The strobes to the
// engines and loops are high in the cycle that ends at the access edge.
module cfg_regs
  import dbf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          req_level,
  input  logic                          req_write,
  input  logic [CFG_ADDR_W-1:0]         req_addr,
  input  logic [CFG_DATA_W-1:0]         req_wdata,
  output logic                          ack_level,
  output logic [CFG_DATA_W-1:0]         rdata_held,

  input  logic [BEAMS*BASE_W-1:0]       base,
  input  logic [BEAMS*2-1:0]            loop_status,
  input  logic [BEAMS*32-1:0]           loop_error,

  output logic [CHANNELS*COMMON_W-1:0]  common,
  output logic [CHANNELS*BEAMS*STEER_W-1:0]  steer,
  output logic [CHANNELS*BEAMS*WEIGHT_W-1:0] weight_i,
  output logic [CHANNELS*BEAMS*WEIGHT_W-1:0] weight_q,
  output logic [BEAMS-1:0]              loop_enable,
  output logic [BEAMS*3-1:0]            loop_ksel,
  output logic [BEAMS*6-1:0]            loop_shift,
  output logic [TAPS*TAP_W-1:0]         tap_stage,

  output logic [BEAMS-1:0]              change,
  output logic [BEAMS-1:0]              tap_write,
  output logic [PHASE_W-1:0]            tap_phase,
  output logic [BEAMS-1:0]              base_write,
  output logic [BASE_W-1:0]             base_wdata,
  output logic [BEAMS-1:0]              loop_ctrl_write
);

  localparam int SLOTS = CHANNELS * BEAMS;
  localparam logic [31:0] ID_VALUE = 32'h5DBF_0000 + TAPS;

  // register map
  localparam logic [CFG_ADDR_W-1:0] ID_ADDR = 12'h000;
  localparam logic [CFG_ADDR_W-1:0] COMMON_ADDR = 12'h010;
  localparam logic [CFG_ADDR_W-1:0] STEER_ADDR = 12'h020;
  localparam logic [CFG_ADDR_W-1:0] WEIGHT_ADDR = 12'h030;
  localparam logic [CFG_ADDR_W-1:0] BASE_ADDR = 12'h040;
  localparam logic [CFG_ADDR_W-1:0] LOOP_CTRL_ADDR = 12'h042;
  localparam logic [CFG_ADDR_W-1:0] LOOP_STATUS_ADDR = 12'h044;
  localparam logic [CFG_ADDR_W-1:0] LOOP_ERROR_ADDR = 12'h046;
  localparam logic [CFG_ADDR_W-1:0] TAP_STAGE_ADDR = 12'h050;
  localparam logic [CFG_ADDR_W-1:0] TAP_WRITE_ADDR = 12'h058;

  logic       req_sync;
  logic [1:0] settle;
  logic       armed;
  logic       access;
  logic       write_access;
  logic       read_access;
  logic [CFG_DATA_W-1:0] write_value;
  logic [CFG_DATA_W-1:0] read_value;

  logic [CHANNELS-1:0] common_hit;
  logic [SLOTS-1:0]    steer_hit;
  logic [SLOTS-1:0]    weight_hit;
  logic [BEAMS-1:0]    base_hit;
  logic [BEAMS-1:0]    loop_ctrl_hit;
  logic [BEAMS-1:0]    tap_write_hit;
  logic [TAPS-1:0]     tap_stage_hit;
  logic [BEAMS-1:0]    steer_beam_hit;
  logic [BEAMS-1:0]    weight_beam_hit;

  logic [COMMON_W-1:0] common_reg [CHANNELS];
  logic [STEER_W-1:0]  steer_reg [SLOTS];
  logic [WEIGHT_W-1:0] weight_i_reg [SLOTS];
  logic [WEIGHT_W-1:0] weight_q_reg [SLOTS];
  logic [2:0]          ksel_reg [BEAMS];
  logic [5:0]          shift_reg [BEAMS];
  logic [TAP_W-1:0]    tap_stage_reg [TAPS];

  // request crossing
  sync_bit u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (req_sync)
  );

  // The synchronizer reads low for two edges after reset whatever the request
  // is, so settle marks when its output can be trusted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // After a reset a request is taken only once the level has been seen low.
  // A request still high at that point was either finished before the reset
  // (the cfg_clk side holds it in done until the host lets go) or will be
  // dropped and launched again, so it must not be performed now.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= armed | (settle[1] & !req_sync);
    end
  end

  assign access = armed & req_sync & !ack_level;
  assign write_access = access & req_write;
  assign read_access = access & !req_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else begin
      ack_level <= armed & req_sync;
    end
  end

  // address decode
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      common_hit[c] = req_addr == COMMON_ADDR + CFG_ADDR_W'(c);
    end
    for (int s = 0; s < SLOTS; s++) begin
      steer_hit[s] = req_addr == STEER_ADDR + CFG_ADDR_W'(s);
      weight_hit[s] = req_addr == WEIGHT_ADDR + CFG_ADDR_W'(s);
    end
    for (int b = 0; b < BEAMS; b++) begin
      base_hit[b] = req_addr == BASE_ADDR + CFG_ADDR_W'(b);
      loop_ctrl_hit[b] = req_addr == LOOP_CTRL_ADDR + CFG_ADDR_W'(b);
      tap_write_hit[b] = req_addr == TAP_WRITE_ADDR + CFG_ADDR_W'(b);
      steer_beam_hit[b] = (req_addr[CFG_ADDR_W-1:4] == STEER_ADDR[CFG_ADDR_W-1:4]) & (req_addr[0] == (b != 0));
      weight_beam_hit[b] = (req_addr[CFG_ADDR_W-1:4] == WEIGHT_ADDR[CFG_ADDR_W-1:4]) & (req_addr[0] == (b != 0));
    end
    for (int k = 0; k < TAPS; k++) begin
      tap_stage_hit[k] = req_addr == TAP_STAGE_ADDR + CFG_ADDR_W'(k);
    end
  end

  // Registers take write_value on a write hit or during reset, so that a
  // clock gate on the enable stays open while rst_n is low.
  assign write_value = req_wdata & {CFG_DATA_W{rst_n}};

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if ((write_access & common_hit[c]) | !rst_n) begin
        common_reg[c] <= write_value[COMMON_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if ((write_access & steer_hit[s]) | !rst_n) begin
        steer_reg[s] <= write_value[STEER_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if ((write_access & weight_hit[s]) | !rst_n) begin
        weight_i_reg[s] <= write_value[WEIGHT_W-1:0];
        weight_q_reg[s] <= write_value[16+WEIGHT_W-1:16];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BEAMS; b++) begin
      if ((write_access & loop_ctrl_hit[b]) | !rst_n) begin
        loop_enable[b] <= write_value[0];
        ksel_reg[b] <= write_value[10:8];
        shift_reg[b] <= write_value[21:16];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      if ((write_access & tap_stage_hit[k]) | !rst_n) begin
        tap_stage_reg[k] <= write_value[TAP_W-1:0];
      end
    end
  end

  // register outputs
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      common[c*COMMON_W +: COMMON_W] = common_reg[c];
    end
    for (int s = 0; s < SLOTS; s++) begin
      steer[s*STEER_W +: STEER_W] = steer_reg[s];
      weight_i[s*WEIGHT_W +: WEIGHT_W] = weight_i_reg[s];
      weight_q[s*WEIGHT_W +: WEIGHT_W] = weight_q_reg[s];
    end
    for (int b = 0; b < BEAMS; b++) begin
      loop_ksel[b*3 +: 3] = ksel_reg[b];
      loop_shift[b*6 +: 6] = shift_reg[b];
    end
    for (int k = 0; k < TAPS; k++) begin
      tap_stage[k*TAP_W +: TAP_W] = tap_stage_reg[k];
    end
  end

  // access strobes
  always_comb begin
    for (int b = 0; b < BEAMS; b++) begin
      base_write[b] = write_access & base_hit[b] & !loop_enable[b];
      loop_ctrl_write[b] = write_access & loop_ctrl_hit[b];
      tap_write[b] = write_access & tap_write_hit[b];
      change[b] = (write_access & (steer_beam_hit[b] | weight_beam_hit[b])) | base_write[b] | tap_write[b];
    end
  end

  assign base_wdata = req_wdata[BASE_W-1:0];
  assign tap_phase = req_wdata[PHASE_W-1:0];

  // read mux
  always_comb begin
    read_value = '0;
    if (req_addr == ID_ADDR) begin
      read_value = ID_VALUE;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (common_hit[c]) begin
        read_value[COMMON_W-1:0] = common_reg[c];
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (steer_hit[s]) begin
        read_value[STEER_W-1:0] = steer_reg[s];
      end
      if (weight_hit[s]) begin
        read_value[WEIGHT_W-1:0] = weight_i_reg[s];
        read_value[16+WEIGHT_W-1:16] = weight_q_reg[s];
      end
    end
    for (int b = 0; b < BEAMS; b++) begin
      if (base_hit[b]) begin
        read_value = CFG_DATA_W'(signed'(base[b*BASE_W +: BASE_W]));
      end
      if (loop_ctrl_hit[b]) begin
        read_value[0] = loop_enable[b];
        read_value[10:8] = ksel_reg[b];
        read_value[21:16] = shift_reg[b];
      end
      if (req_addr == LOOP_STATUS_ADDR + CFG_ADDR_W'(b)) begin
        read_value[1:0] = loop_status[b*2 +: 2];
      end
      if (req_addr == LOOP_ERROR_ADDR + CFG_ADDR_W'(b)) begin
        read_value = loop_error[b*32 +: 32];
      end
    end
    for (int k = 0; k < TAPS; k++) begin
      if (tap_stage_hit[k]) begin
        read_value[TAP_W-1:0] = tap_stage_reg[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_access | !rst_n) begin
      rdata_held <= read_value & {CFG_DATA_W{rst_n}};
    end
  end

endmodule
