// Merge order rule: which queue head may leave in this cycle
module crux_merge_order #(
  parameter int SOURCES = crux_pkg::SOURCES
) (
  input  logic [SOURCES-1:0]       head_valid,
  input  logic [SOURCES-1:0][47:0] head_time,
  input  logic [SOURCES-1:0]       bound_known,
  input  logic [SOURCES-1:0][47:0] bound,
  output logic [SOURCES-1:0]       eligible
);

  // Head q passes source p when T_q - B_p is negative, or zero with q below p. The sign of the
  // 48-bit difference is bit 47 of both operands and the borrow out of bits 46:0.
  for (genvar q = 0; q < SOURCES; q++) begin : g_head
    logic [SOURCES-1:0] passes;

    for (genvar p = 0; p < SOURCES; p++) begin : g_bound
      if (p == q) begin : g_self
        assign passes[p] = 1'b1;
      end else begin : g_other
        logic borrow;

        if (q < p) begin : g_tie_wins
          assign borrow = head_time[q][46:0] <= bound[p][46:0];
        end else begin : g_tie_loses
          assign borrow = head_time[q][46:0] < bound[p][46:0];
        end

        assign passes[p] = bound_known[p] & (head_time[q][47] ^ bound[p][47] ^ borrow);
      end
    end

    assign eligible[q] = head_valid[q] & (&passes);
  end

endmodule
