// Chain stage with its west, centre and east registers
module chain_stage
  import dbf_pkg::*;
#(
  localparam int CORR_W = 10
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [2*BEAMS*PSUM_W-1:0]   up_sum,
  input  logic                        up_valid,
  input  logic [2*BEAMS*NODE_W-1:0]   node_sum,
  output logic [2*BEAMS*PSUM_W-1:0]   dn_sum,
  output logic                        dn_valid,
  output logic [BEAMS*CORR_W-1:0]     corr_u_i,
  output logic [BEAMS*CORR_W-1:0]     corr_u_q,
  output logic [BEAMS*CORR_W-1:0]     corr_n_i,
  output logic [BEAMS*CORR_W-1:0]     corr_n_q,
  output logic [BEAMS-1:0]            corr_v
);

  localparam int PARTS = 2 * BEAMS;
  localparam int SUM_W = PSUM_W + 1;
  localparam logic [PSUM_W-1:0] PSUM_MAX = {1'b0, {(PSUM_W-1){1'b1}}};
  localparam logic [PSUM_W-1:0] PSUM_MIN = {1'b1, {(PSUM_W-1){1'b0}}};

  logic [2*BEAMS*PSUM_W-1:0] upstream;
  logic west_valid;
  logic [2*BEAMS*PSUM_W-1:0] centre_sum;
  logic west_running;
  logic centre_running;
  logic east_clear;

  // west register
  // An invalid upstream sum is replaced by zero before the register, which
  // keeps the gate off the centre add.
  always_ff @(posedge clk) begin
    upstream <= up_valid ? up_sum : '0;
    west_valid <= up_valid;
  end

  // centre add, saturated to the partial-sum width
  for (genvar part = 0; part < PARTS; part++) begin : g_part
    logic [PSUM_W-1:0] u;
    logic [NODE_W-1:0] n;
    logic [SUM_W-1:0] sum;

    assign u = upstream[part*PSUM_W +: PSUM_W];
    assign n = node_sum[part*NODE_W +: NODE_W];
    assign sum = {u[PSUM_W-1], u} + {{(SUM_W - NODE_W){n[NODE_W-1]}}, n};

    always_ff @(posedge clk) begin
      if (sum[SUM_W-1] == sum[SUM_W-2]) begin
        centre_sum[part*PSUM_W +: PSUM_W] <= sum[PSUM_W-1:0];
      end else if (sum[SUM_W-1]) begin
        centre_sum[part*PSUM_W +: PSUM_W] <= PSUM_MIN;
      end else begin
        centre_sum[part*PSUM_W +: PSUM_W] <= PSUM_MAX;
      end
    end
  end

  // correlator taps, top bits of each centre operand
  for (genvar b = 0; b < BEAMS; b++) begin : g_tap
    assign corr_u_i[b*CORR_W +: CORR_W] = upstream[(2*b+1)*PSUM_W-1 -: CORR_W];
    assign corr_u_q[b*CORR_W +: CORR_W] = upstream[(2*b+2)*PSUM_W-1 -: CORR_W];
    assign corr_n_i[b*CORR_W +: CORR_W] = node_sum[(2*b+1)*NODE_W-1 -: CORR_W];
    assign corr_n_q[b*CORR_W +: CORR_W] = node_sum[(2*b+2)*NODE_W-1 -: CORR_W];
    assign corr_v[b] = west_valid;
  end

  // run flags
  // dn_sum is held at zero until dn_valid rises, so that no sum left over
  // from before the reset leaves the block.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_running <= 1'b0;
      centre_running <= 1'b0;
    end else begin
      west_running <= 1'b1;
      centre_running <= west_running;
    end
  end

  assign east_clear = !rst_n || !centre_running;

  // east register
  always_ff @(posedge clk) begin
    if (east_clear) begin
      dn_sum <= '0;
      dn_valid <= 1'b0;
    end else begin
      dn_sum <= centre_sum;
      dn_valid <= 1'b1;
    end
  end

endmodule
