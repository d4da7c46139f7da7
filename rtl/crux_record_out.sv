// Sending side of a record channel, with output register, credits, null register and idle flag.
// A sample leaves whenever one is offered and a credit is left. The newest null waits in its
// register until no sample is held ahead of it, a sample written behind it makes it redundant,
// and nulls stop once the drain is complete. The idle flag is registered with the output so
// that it reaches the receiver in order with the records.
module crux_record_out #(
  parameter  int CREDITS      = crux_pkg::RECORD_CREDITS,
  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clock_enable,
  input  logic         sample_valid,
  input  logic [127:0] sample_data,
  output logic         sample_ready,
  input  logic         null_load,
  input  logic [47:0]  null_timestamp,
  input  logic         null_clear,
  input  logic         nulls_enabled,
  input  logic         ahead_empty,
  input  logic         idle,
  input  logic         rec_credit,
  output logic         rec_valid,
  output logic         rec_null,
  output logic         rec_idle,
  output logic [127:0] rec_data
);

  logic                    channel_clk;
  logic [CREDIT_WIDTH-1:0] credits;
  logic                    send_sample;
  logic                    send_null;
  logic                    null_valid;
  logic [47:0]             null_held;

  crux_clock_gate u_gate (
    .clk        (clk),
    .enable     (clock_enable | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (channel_clk)
  );

  // Credits
  assign sample_ready = credits != '0;
  assign send_sample = sample_valid & sample_ready;

  always_ff @(posedge channel_clk) begin
    if (!rst_n) begin
      credits <= CREDIT_WIDTH'(CREDITS);
    end else begin
      credits <= credits - CREDIT_WIDTH'(send_sample) + CREDIT_WIDTH'(rec_credit);
    end
  end

  // Null register
  assign send_null = null_valid & ahead_empty & nulls_enabled & ~send_sample;

  always_ff @(posedge channel_clk) begin
    if (!rst_n) begin
      null_valid <= 1'b0;
    end else begin
      null_valid <= nulls_enabled & (null_load | (null_valid & ~send_null & ~null_clear));
    end
  end

  always_ff @(posedge channel_clk) begin
    if (null_load) begin
      null_held <= null_timestamp;
    end
  end

  // Output register
  always_ff @(posedge channel_clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_null <= 1'b0;
      rec_idle <= 1'b1;
    end else begin
      rec_valid <= send_sample;
      rec_null <= send_null;
      rec_idle <= idle;
    end
  end

  // A null's fields below the timestamp carry whatever sample is at the head.
  always_ff @(posedge channel_clk) begin
    rec_data[127:80] <= send_null ? null_held : sample_data[127:80];
    rec_data[79:0] <= sample_data[79:0];
  end

  // Credit returned with none outstanding
  // The check arms once the unit's reset has been low for 5 cycles in a row, the length of the
  // reset path (specification, Resets). A gate-level run starts every register at a random value,
  // the reset pipelines' too, and these can show a low of up to 2 cycles that rises again before
  // the reset itself arrives.
  bit reset_seen = 1'b0;
  int unsigned reset_cycles = 0;

  always @(posedge channel_clk) begin
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (!rst_n && reset_cycles >= 4) reset_seen <= 1'b1;
  end

  always @(posedge channel_clk) begin
    if (rst_n && rec_credit) begin
      assert (!reset_seen || credits != CREDIT_WIDTH'(CREDITS))
      else $error("crux_record_out: credit returned with none outstanding");
    end
  end

endmodule
