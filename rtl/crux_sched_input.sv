// Scheduler bus registers at the partition edge, and the shared decode and shadow feed after them
module crux_sched_input (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic        sched_issue_valid,
  input  logic [3:0]  sched_issue_warp,
  input  logic [47:0] sched_issue_pc,
  input  logic [2:0]  sched_issue_class,
  input  logic [15:0] sched_warp_active,
  input  logic [63:0] sched_warp_stall,
  input  logic [31:0] sched_warp_ctx,
  input  logic [15:0] sched_event,
  input  logic [3:0]  sched_event_warp,
  output logic [2:0]  issue_class,
  output logic [15:0] events,
  output logic [63:0] warp_stall,
  output logic [31:0] warp_ctx,
  output logic [15:0] issue_warps,
  output logic [15:0] event_warps,
  output logic [15:0] active,
  output logic [47:0] shadow_pc,
  output logic [63:0] shadow_stall,
  output logic [31:0] shadow_ctx
);

  logic        input_clk;
  logic        issue_valid;
  logic [3:0]  issue_warp;
  logic [47:0] issue_pc;
  logic [15:0] warp_active;
  logic [3:0]  event_warp;

  crux_clock_gate u_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  // Input stage
  always_ff @(posedge input_clk) begin
    issue_valid <= sched_issue_valid;
    issue_warp <= sched_issue_warp;
    issue_pc <= sched_issue_pc;
    issue_class <= sched_issue_class;
    warp_active <= sched_warp_active;
    warp_stall <= sched_warp_stall;
    warp_ctx <= sched_warp_ctx;
    events <= sched_event;
    event_warp <= sched_event_warp;
  end

  // Copy stage decode
  always_ff @(posedge input_clk) begin
    for (int w = 0; w < crux_pkg::WARPS; w++) begin
      issue_warps[w] <= issue_valid & (issue_warp == 4'(w));
      event_warps[w] <= event_warp == 4'(w);
    end
    active <= warp_active;
  end

  // Shadow feed, one stage after the input so that the pick can read the shadow a cycle late
  always_ff @(posedge input_clk) begin
    shadow_pc <= issue_pc;
    shadow_stall <= warp_stall;
    shadow_ctx <= warp_ctx;
  end

endmodule
