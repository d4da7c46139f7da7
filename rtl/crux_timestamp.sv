// Timestamp counter and its three-stage delay to the partitions.
// The counter always runs, since software reads TIME while profiling is off. The delay line feeds
// only the partitions' pick stages and the merge's shared source, so its clock is gated off while
// STATUS.DRAINED is set. The gate opens with CTRL.ENABLE, which refills the line by the first
// count-stage cycle of the new enable.
module crux_timestamp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [47:0] load_value,
  input  logic        enable,
  input  logic        drained,
  input  logic        scan_en,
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

  // Delay line gate
  // The enable and its four delays keep the gate open until the drain flag has fallen, even for
  // an enable shorter than the drain flag's own latency.
  logic [3:0] enable_history;
  logic       delay_enable;
  logic       delay_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_history <= '0;
    end else begin
      enable_history <= {enable_history[2:0], enable};
    end
  end

  assign delay_enable = !rst_n || enable || enable_history != 4'd0 || !drained;

  crux_clock_gate u_delay_gate (
    .clk        (clk),
    .enable     (delay_enable),
    .test_enable(scan_en),
    .gated_clk  (delay_clk)
  );

  crux_delay #(
    .WIDTH (48),
    .STAGES(3)
  ) u_delay (
    .clk(delay_clk),
    .in (time_value),
    .out(ts_value)
  );

endmodule
