// One event counter with its reload interval, event select, pending sample and lost flag.
// While counting, the count adds its increment, and a carry out of the top bit loads the
// interval instead, drops the excess and leaves a sample pending until the pick takes it.
// An overflow while the last sample still waits is lost, and so is a sample that the parent
// drops in the cycle after its pick. Either sets the lost flag for the next pick, except that
// a drop reported in the cycle of that pick is cleared with the flag, so the parent adds it to
// that record itself.
module crux_counter #(
  parameter int WIDTH           = crux_pkg::COUNT_WIDTH,
  parameter int INCREMENT_WIDTH = 5,
  parameter int SELECT_WIDTH    = crux_pkg::EVENT_WIDTH
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       count_enable,
  input  logic [INCREMENT_WIDTH-1:0] increment,
  input  logic                       write_count,
  input  logic                       write_interval,
  input  logic                       write_select,
  input  logic [WIDTH-1:0]           write_value,
  input  logic [SELECT_WIDTH-1:0]    select_value,
  input  logic                       pick,
  input  logic                       dropped,
  output logic [WIDTH-1:0]           count,
  output logic [WIDTH-1:0]           interval,
  output logic [SELECT_WIDTH-1:0]    select,
  output logic                       pending,
  output logic                       lost,
  output logic                       overflow,
  output logic                       overflow_loss,
  output logic                       count_clk
);

  localparam int UPPER_WIDTH = WIDTH - INCREMENT_WIDTH;

  logic                     configured;
  logic                     counting;
  logic [INCREMENT_WIDTH:0] low_sum;
  logic [UPPER_WIDTH-1:0]   upper;
  logic [UPPER_WIDTH-1:0]   upper_zeros;
  logic [UPPER_WIDTH-1:0]   upper_ones;
  logic [UPPER_WIDTH-1:0]   upper_carry;
  logic [WIDTH-1:0]         sum;
  logic                     carry;
  logic                     count_clock_enable;
  logic                     config_clock_enable;
  logic                     config_clk;

  // Count stage
  // The increment only reaches the low bits, so the upper bits form an incrementer whose
  // carries come from a logarithmic prefix AND. The carry out of the top bit then steers the
  // reload, the pending flag and the blame without waiting for a full-width adder.
  assign configured = |select[crux_pkg::EVENT_WIDTH-1:0];
  assign counting = count_enable & configured & ~write_count;
  assign low_sum = {1'b0, count[INCREMENT_WIDTH-1:0]} + {1'b0, increment};
  assign upper = count[WIDTH-1:INCREMENT_WIDTH];

  crux_prefix_or #(
    .WIDTH(UPPER_WIDTH)
  ) u_upper_zeros (
    .bits  (~upper),
    .prefix(upper_zeros)
  );

  assign upper_ones = ~upper_zeros;
  assign upper_carry = {upper_ones[UPPER_WIDTH-2:0], 1'b1} & {UPPER_WIDTH{low_sum[INCREMENT_WIDTH]}};
  assign sum = {upper ^ upper_carry, low_sum[INCREMENT_WIDTH-1:0]};
  assign carry = counting & low_sum[INCREMENT_WIDTH] & upper_ones[UPPER_WIDTH-1];
  assign overflow_loss = carry & pending & ~pick;
  assign overflow = carry & ~overflow_loss;

  assign count_clock_enable = ~rst_n | write_count | (count_enable & configured) | pending | dropped;

  crux_clock_gate u_count_gate (
    .clk        (clk),
    .enable     (count_clock_enable),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (write_count) begin
      count <= write_value;
    end else if (carry) begin
      count <= interval;
    end else if (counting) begin
      count <= sum;
    end
  end

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      lost <= 1'b0;
    end else begin
      pending <= carry | (pending & ~pick);
      lost <= overflow_loss | ((lost | dropped) & ~pick);
    end
  end

  // Interval and select
  assign config_clock_enable = ~rst_n | write_interval | write_select;

  crux_clock_gate u_config_gate (
    .clk        (clk),
    .enable     (config_clock_enable),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      interval <= '0;
      select <= '0;
    end else begin
      if (write_interval) begin
        interval <= write_value;
      end
      if (write_select) begin
        select <= select_value;
      end
    end
  end

endmodule
