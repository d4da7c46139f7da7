// Round-robin choice of the first request after the last one taken, wrapping at the top.
// The last index taken is the only state, and it resets to the top entry so that entry 0 is
// first after reset. Both searches use a logarithmic prefix OR, so the grant closes in the
// same cycle as the counters that raise and clear the requests.
module crux_pick #(
  parameter  int WIDTH       = 16,
  localparam int INDEX_WIDTH = $clog2(WIDTH)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [WIDTH-1:0]       request,
  input  logic                   advance,
  output logic [WIDTH-1:0]       grant,
  output logic [INDEX_WIDTH-1:0] grant_index,
  output logic                   granted,
  output logic [INDEX_WIDTH-1:0] last
);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] upper_seen;
  logic [WIDTH-1:0] request_seen;

  // Requests after the last one taken
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      after_last[i] = INDEX_WIDTH'(i) > last;
    end
  end

  assign upper = request & after_last;

  // First request at or above each position
  crux_prefix_or #(
    .WIDTH(WIDTH)
  ) u_upper_seen (
    .bits  (upper),
    .prefix(upper_seen)
  );

  crux_prefix_or #(
    .WIDTH(WIDTH)
  ) u_request_seen (
    .bits  (request),
    .prefix(request_seen)
  );

  assign grant = upper_seen[WIDTH-1] ? upper & ~(upper_seen << 1) : request & ~(request_seen << 1);
  assign granted = request_seen[WIDTH-1];

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      grant_index = grant_index | ({INDEX_WIDTH{grant[i]}} & INDEX_WIDTH'(i));
    end
  end

  // Last index taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= INDEX_WIDTH'(WIDTH - 1);
    end else if (advance && granted) begin
      last <= grant_index;
    end
  end

endmodule
