// Clip a signed value to OUT_W bits
module tile_saturate #(
  parameter int IN_W = 14,
  parameter int OUT_W = 10
) (
  input  logic [IN_W-1:0] value,
  output logic [OUT_W-1:0] result
);

  logic in_range;
  logic [OUT_W-1:0] limit;

  assign in_range = (value[IN_W-1:OUT_W-1] == '0) | (value[IN_W-1:OUT_W-1] == '1);
  assign limit = value[IN_W-1] ? {1'b1, {(OUT_W-1){1'b0}}} : {1'b0, {(OUT_W-1){1'b1}}};
  assign result = in_range ? value[OUT_W-1:0] : limit;

endmodule
