// Simulation model of fakeregfile_128x64, written from the kit's LEF and Liberty views
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // Registered read
  // An rclk edge without a read drives a fixed pattern instead of holding the last word. The
  // Liberty view promises nothing there and the kit's model drives X, which a two-state
  // simulator cannot show.
  localparam logic [63:0] UNHELD = 64'hBAD0_BAD0_BAD0_BAD0;

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= UNHELD;
    end
  end

  // Masked write, unseen by a read at the same edge
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
