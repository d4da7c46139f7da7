// Activity dump over the power windows of the idle_power run
module crux_power_dump (
  input logic clk,
  input int   window
);

  string path = "";
  bit dumping = 1'b0;
  int open_window = 0;
  realtime from = 0.0;

  initial void'($value$plusargs("power_vcd=%s", path));

  // The dump starts with the first window and runs to the end of the run,
  // because Verilator ignores $dumpoff. The script cuts each window out of it.
  always @(posedge clk) begin
    if (window != open_window) begin
      if (open_window != 0)
        $display("power dump %s %0d %0d", open_window == 1 ? "full" : "idle", longint'(from * 1000.0),
                 longint'($realtime * 1000.0));
      if (window != 0 && !dumping && path != "") begin
        $dumpfile(path);
        $dumpvars(0);
        dumping = 1'b1;
      end
      open_window = window;
      from = $realtime;
    end
  end

endmodule

bind crux_pmu_tb crux_power_dump u_power_dump (.clk(clk), .window(power_window));
