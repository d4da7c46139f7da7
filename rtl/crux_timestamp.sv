// Timestamp counter and its three-stage delay to the partitions
module crux_timestamp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [47:0] load_value,
  output logic [47:0] time_value,
  output logic [47:0] ts_value
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_value <= '0;
    end else if (load) begin
      time_value <= load_value;
    end else begin
      time_value <= time_value + 48'd1;
    end
  end

  crux_delay #(
    .WIDTH (48),
    .STAGES(3)
  ) u_delay (
    .clk(clk),
    .in (time_value),
    .out(ts_value)
  );

endmodule
