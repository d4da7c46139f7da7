// PC shadow with each warp's last issued PC, its stall reason and its context slot.
// It is fed from the copy stage and read in the cycle after the pick, so at the read it holds
// the same port cycle as a shadow fed from the input stage would at the pick. A PC is valid
// from the warp's issue until profiling is enabled again or the warp's active bit falls, and
// in the final revision until its slot changes. Every warp's PC has its own clock gate, opened
// only by that warp's issue, so the PC registers need no hold path.
module crux_pc_shadow (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic        invalidate,
  input  logic [15:0] issue_warps,
  input  logic [47:0] issue_pc,
  input  logic [15:0] warp_active,
  input  logic [63:0] warp_stall,
  input  logic [31:0] warp_ctx,
  input  logic [3:0]  read_warp,
  output logic [47:0] read_pc,
  output logic [3:0]  read_stall,
  output logic [1:0]  read_slot
);

  logic                  shadow_clk;
  logic [15:0]           valid;
  logic [15:0]           valid_next;
  logic [15:0]           active_before;
  logic [15:0]           slot_changed;
  logic [15:0][3:0]      stall;
  logic [15:0][47:0]     pc;

  crux_clock_gate u_gate (
    .clk        (clk),
    .enable     (clock_enable | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (shadow_clk)
  );

  // Stall reasons
  always_ff @(posedge shadow_clk) begin
    stall <= warp_stall;
  end

  // Context slots
  generate
    if (crux_rev_pkg::CONTEXT_FILTER) begin : g_slot
      logic [15:0][1:0] slot;

      always_ff @(posedge shadow_clk) begin
        slot <= warp_ctx;
      end

      always_comb begin
        for (int w = 0; w < crux_pkg::WARPS; w++) begin
          slot_changed[w] = slot[w] != warp_ctx[2*w +: 2];
        end
      end

      assign read_slot = slot[read_warp];
    end else begin : g_no_slot
      logic unused_ctx;

      assign unused_ctx = ^warp_ctx;
      assign slot_changed = '0;
      assign read_slot = '0;
    end
  endgenerate

  // Valid bits
  // A warp whose active bit falls in its issue cycle has left, so the fall wins. A slot
  // change in the issue cycle belongs to the issuing context, so there the issue wins.
  always_comb begin
    for (int w = 0; w < crux_pkg::WARPS; w++) begin
      if (invalidate || (active_before[w] && !warp_active[w])) begin
        valid_next[w] = 1'b0;
      end else if (issue_warps[w]) begin
        valid_next[w] = 1'b1;
      end else begin
        valid_next[w] = valid[w] & ~slot_changed[w];
      end
    end
  end

  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      valid <= '0;
      active_before <= '0;
    end else begin
      valid <= valid_next;
      active_before <= warp_active;
    end
  end

  // PCs, one gate per warp
  for (genvar w = 0; w < crux_pkg::WARPS; w++) begin : g_pc
    logic pc_clk;

    crux_clock_gate u_gate (
      .clk        (clk),
      .enable     ((clock_enable & issue_warps[w]) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (pc_clk)
    );

    logic [47:0] pc_held;

    always_ff @(posedge pc_clk) begin
      pc_held <= issue_pc;
    end

    assign pc[w] = pc_held;
  end

  // Read port
  assign read_pc = {48{valid[read_warp]}} & pc[read_warp];
  assign read_stall = stall[read_warp];

endmodule
