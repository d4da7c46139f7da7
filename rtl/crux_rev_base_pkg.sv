// Base revision: context slots are ignored
package crux_rev_pkg;

  localparam logic [7:0] REVISION = 8'd1;
  localparam bit CONTEXT_FILTER = 1'b0;

endpackage
