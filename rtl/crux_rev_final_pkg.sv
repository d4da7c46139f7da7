// Final revision: counters filter warps by context slot
package crux_rev_pkg;

  localparam logic [7:0] REVISION = 8'd2;
  localparam bit CONTEXT_FILTER = 1'b1;

endpackage
