// Behavioural model of the kit's integrated clock gate, for unit benches built without the cell library
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic state;

  always_latch begin
    if (!CLK) state = ENA | SE;
  end

  assign GCLK = CLK & state;

endmodule
