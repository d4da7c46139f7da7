// A group of up to four scheduler counters with its own copy of the stall and context buses.
// The copy keeps the fan-out of each stall-reason bit inside the group. Each counter has its
// select stage, its count stage and the rotating search that blames the first matching warp
// after the one its last overflow blamed.
module crux_sched_group #(
  parameter  int COUNTERS     = 4,
  parameter  int SELECT_WIDTH = crux_pkg::EVENT_WIDTH,
  localparam int WIDTH        = crux_pkg::COUNT_WIDTH
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  clock_enable,
  input  logic [63:0]                           warp_stall,
  input  logic [31:0]                           warp_ctx,
  input  logic [15:0]                           issue_warps,
  input  logic [2:0]                            issue_class,
  input  logic [15:0]                           events,
  input  logic [15:0]                           event_warps,
  input  logic [15:0]                           active,
  input  logic                                  count_enable,
  input  logic [COUNTERS-1:0]                   write_count,
  input  logic [COUNTERS-1:0]                   write_interval,
  input  logic [COUNTERS-1:0]                   write_select,
  input  logic [WIDTH-1:0]                      write_value,
  input  logic [SELECT_WIDTH-1:0]               select_value,
  input  logic [COUNTERS-1:0]                   pick,
  input  logic [COUNTERS-1:0]                   dropped,
  output logic [COUNTERS-1:0][WIDTH-1:0]        counts,
  output logic [COUNTERS-1:0][WIDTH-1:0]        intervals,
  output logic [COUNTERS-1:0][SELECT_WIDTH-1:0] selects,
  output logic [COUNTERS-1:0]                   pending,
  output logic [COUNTERS-1:0]                   lost,
  output logic [COUNTERS-1:0]                   overflow_loss,
  output logic [COUNTERS-1:0][3:0]              blamed
);

  logic        copy_clk;
  logic [31:0] ctx_copy;

  (* keep *) logic [63:0] stall_copy;

  crux_clock_gate u_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gated_clk  (copy_clk)
  );

  // Copy stage
  always_ff @(posedge copy_clk) begin
    stall_copy <= warp_stall;
  end

  generate
    if (crux_rev_pkg::CONTEXT_FILTER) begin : g_ctx
      (* keep *) logic [31:0] ctx_registered;

      always_ff @(posedge copy_clk) begin
        ctx_registered <= warp_ctx;
      end

      assign ctx_copy = ctx_registered;
    end else begin : g_no_ctx
      logic unused_ctx;

      assign unused_ctx = ^warp_ctx;
      assign ctx_copy = '0;
    end
  endgenerate

  // Counters
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic [15:0] match;
    logic [4:0]  increment;
    logic        overflow;
    logic        count_clk;
    logic [15:0] unused_grant;
    logic [3:0]  unused_grant_index;
    logic        unused_granted;

    crux_sched_match #(
      .SELECT_WIDTH(SELECT_WIDTH)
    ) u_match (
      .clk        (copy_clk),
      .select     (selects[k]),
      .stall      (stall_copy),
      .ctx        (ctx_copy),
      .issue_warps(issue_warps),
      .issue_class(issue_class),
      .events     (events),
      .event_warps(event_warps),
      .active     (active),
      .match      (match),
      .increment  (increment)
    );

    crux_counter #(
      .WIDTH          (WIDTH),
      .INCREMENT_WIDTH(5),
      .SELECT_WIDTH   (SELECT_WIDTH)
    ) u_counter (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .count_enable  (count_enable),
      .increment     (increment),
      .write_count   (write_count[k]),
      .write_interval(write_interval[k]),
      .write_select  (write_select[k]),
      .write_value   (write_value),
      .select_value  (select_value),
      .pick          (pick[k]),
      .dropped       (dropped[k]),
      .count         (counts[k]),
      .interval      (intervals[k]),
      .select        (selects[k]),
      .pending       (pending[k]),
      .lost          (lost[k]),
      .overflow      (overflow),
      .overflow_loss (overflow_loss[k]),
      .count_clk     (count_clk)
    );

    // Blamed warp, kept with the count
    crux_pick #(
      .WIDTH(crux_pkg::WARPS)
    ) u_blame (
      .clk        (count_clk),
      .rst_n      (rst_n),
      .request    (match),
      .advance    (overflow),
      .grant      (unused_grant),
      .grant_index(unused_grant_index),
      .granted    (unused_granted),
      .last       (blamed[k])
    );
  end

endmodule
