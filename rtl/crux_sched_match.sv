// Event match of one scheduler counter, with its scalar hits at the copy stage and the matching
// warps and their number at the select stage
module crux_sched_match #(
  parameter int SELECT_WIDTH = crux_pkg::EVENT_WIDTH
) (
  input  logic                    clk,
  input  logic [SELECT_WIDTH-1:0] select,
  input  logic [63:0]             stall,
  input  logic [31:0]             ctx,
  input  logic [15:0]             issue_warps,
  input  logic [2:0]              issue_class,
  input  logic [15:0]             events,
  input  logic [15:0]             event_warps,
  input  logic [15:0]             active,
  output logic [15:0]             match,
  output logic [4:0]              increment
);

  logic [5:0]  code;
  logic        is_issue;
  logic        is_active;
  logic        is_class;
  logic        is_stall;
  logic        is_event;
  logic        issue_hit;
  logic        event_hit;
  logic        issue_hit_next;
  logic        event_hit_next;
  logic        active_mode;
  logic        stall_mode;
  logic [3:0]  stall_reason;
  logic [15:0] named_match;
  logic [15:0] stall_match;
  logic [15:0] event_match;
  logic [15:0] slot_match;
  logic [15:0] warp_match;
  logic [5:0]  match_count;
  logic        unused_count_top;

  // Event code
  assign code = select[crux_pkg::EVENT_WIDTH-1:0];
  assign is_issue = code == crux_pkg::EVENT_ISSUE;
  assign is_active = code == crux_pkg::EVENT_ACTIVE;
  assign is_class = code[5:3] == crux_pkg::EVENT_ISSUE_CLASS[5:3];
  assign is_stall = (code[5:4] == crux_pkg::EVENT_STALL[5:4]) & (code[3:0] != 4'd0);
  assign is_event = code[5:4] == crux_pkg::EVENT_BIT[5:4];

  // Copy stage hits and modes
  // The select stage takes its stall reason and slot mask from here too, with the mode, so that a
  // SELECT write never mixes the old mode with the new code in one cycle.
  assign issue_hit_next = is_issue | (is_class & (issue_class == code[2:0]));
  assign event_hit_next = is_event & events[code[3:0]];

  always_ff @(posedge clk) begin
    issue_hit <= issue_hit_next;
    event_hit <= event_hit_next;
    active_mode <= is_active;
    stall_mode <= is_stall;
    stall_reason <= code[3:0];
  end

  // Select stage match
  for (genvar w = 0; w < crux_pkg::WARPS; w++) begin : g_warp
    assign stall_match[w] = stall_mode & (stall[4*w +: 4] == stall_reason);
    assign named_match[w] = (issue_hit & issue_warps[w]) | (event_hit & event_warps[w]);
    assign event_match[w] = named_match[w] | (active_mode & active[w]) | stall_match[w];
  end

  // Slot filter
  generate
    if (crux_rev_pkg::CONTEXT_FILTER) begin : g_slot
      logic [crux_pkg::SLOT_MASK_WIDTH-1:0] slot_mask;

      always_ff @(posedge clk) begin
        slot_mask <= select[SELECT_WIDTH-1 -: crux_pkg::SLOT_MASK_WIDTH];
      end

      for (genvar w = 0; w < crux_pkg::WARPS; w++) begin : g_warp
        assign slot_match[w] = slot_mask[ctx[2*w +: 2]];
      end
    end else begin : g_no_slot
      logic unused_ctx;

      assign unused_ctx = ^ctx;
      assign slot_match = '1;
    end
  endgenerate

  assign warp_match = event_match & slot_match;
  assign match_count = crux_pkg::count_ones(32'(warp_match));
  assign unused_count_top = match_count[5];

  // Select stage registers
  always_ff @(posedge clk) begin
    match <= warp_match;
    increment <= match_count[4:0];
  end

endmodule
