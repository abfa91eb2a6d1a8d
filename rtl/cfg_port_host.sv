// Register port, cfg_clk side.
// A four-state machine (idle, busy, done, drain) runs the host's 4-phase
// handshake. It launches a request by raising req_level with the address and
// data registered and held, and raises cfg_ack once the acknowledge level from
// the clk side has crossed back. The state is encoded as {cfg_ack, req_level}.
module cfg_port_host
  import dbf_pkg::*;
(
  input  logic                  cfg_clk,
  input  logic                  cfg_rst_n,
  input  logic                  clk_rst_n,

  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [CFG_DATA_W-1:0] cfg_wdata,
  output logic                  cfg_ack,
  output logic [CFG_DATA_W-1:0] cfg_rdata,

  input  logic                  ack_level,
  input  logic [CFG_DATA_W-1:0] rdata_held,
  output logic                  req_level,
  output logic                  req_write,
  output logic [CFG_ADDR_W-1:0] req_addr,
  output logic [CFG_DATA_W-1:0] req_wdata
);

  localparam logic [1:0] IDLE  = 2'b00;
  localparam logic [1:0] BUSY  = 2'b01;
  localparam logic [1:0] DONE  = 2'b11;
  localparam logic [1:0] DRAIN = 2'b10;

  logic [1:0] state;
  logic [1:0] state_next;
  logic       ack_rst_n;
  logic       ack_sync;
  logic [2:0] ack_history;
  logic       ack_confirmed;
  logic       launch;
  logic       capture;
  logic       request_load;
  logic       rdata_load;
  logic [CFG_DATA_W-1:0] rdata_captured;

  // acknowledge crossing
  assign ack_rst_n = cfg_rst_n & clk_rst_n;

  sync_bit u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (ack_rst_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  // The acknowledge must stay high for three more edges before busy takes it.
  // A clk-side reset reaches this side two edges late through its
  // synchronizer, and the delay lets that reset cancel an acknowledge that was
  // already crossing for up to three cfg_clk cycles. The falling side is not
  // delayed.
  always_ff @(posedge cfg_clk) begin
    if (!ack_rst_n) begin
      ack_history <= 3'b000;
    end else begin
      ack_history <= {ack_history[1:0], ack_sync};
    end
  end

  assign ack_confirmed = ack_sync & (&ack_history);

  // handshake state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (launch) begin
          state_next = BUSY;
        end
      end
      BUSY: begin
        if (!clk_rst_n) begin
          state_next = IDLE;
        end else if (ack_confirmed) begin
          state_next = DONE;
        end
      end
      DONE: begin
        if (!cfg_req) begin
          state_next = DRAIN;
        end
      end
      default: begin
        if (!ack_sync) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  assign cfg_ack = state[1];
  assign req_level = state[0];

  // held request
  assign launch = (state == IDLE) & cfg_req & !ack_sync & clk_rst_n;
  assign request_load = launch | !cfg_rst_n;

  always_ff @(posedge cfg_clk) begin
    if (request_load) begin
      req_write <= cfg_write & cfg_rst_n;
      req_addr <= cfg_addr & {CFG_ADDR_W{cfg_rst_n}};
      req_wdata <= cfg_wdata & {CFG_DATA_W{cfg_rst_n}};
    end
  end

  // Read data is taken on the first edge that sees the acknowledge, before a
  // clk-side reset can clear rdata_held, and is shown only while cfg_ack is
  // high.
  assign capture = (state == BUSY) & ack_sync & !ack_history[0];
  assign rdata_load = capture | !cfg_rst_n;

  always_ff @(posedge cfg_clk) begin
    if (rdata_load) begin
      rdata_captured <= rdata_held & {CFG_DATA_W{cfg_rst_n & !req_write}};
    end
  end

  assign cfg_rdata = rdata_captured & {CFG_DATA_W{cfg_ack}};

endmodule
