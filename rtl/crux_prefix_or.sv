// Prefix OR in logarithmic depth, where bit i of prefix is the OR of bits i down to 0
module crux_prefix_or #(
  parameter  int WIDTH  = 16,
  localparam int LEVELS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] prefix
);

  logic [LEVELS:0][WIDTH-1:0] level;

  assign level[0] = bits;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    assign level[l+1] = level[l] | (level[l] << (1 << l));
  end

  assign prefix = level[LEVELS];

endmodule
