// Reset synchronizer, asynchronous assert and synchronous release
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] capture;
  logic [1:0] release_delay;

  // asynchronous clear stages
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      capture <= 2'b00;
    end else begin
      capture <= {capture[0], 1'b1};
    end
  end

  // Plain stages, so the reset also begins at a clock edge.
  always_ff @(posedge clk) begin
    release_delay <= {release_delay[0], capture[1]};
  end

  assign rst_out_n = test_mode ? rst_in_n : release_delay[1];

endmodule
