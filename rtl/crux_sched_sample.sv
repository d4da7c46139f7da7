// Pick and write stages of a counter partition's record path.
// Each cycle the round-robin pick takes one pending counter and registers its blamed warp and
// fields with the timestamp, and a cycle without a pick offers a null. The write stage reads the
// PC shadow at that warp (the shadow runs a stage late to match) and writes the record to the
// buffer, unless the buffer is full or, in the final revision, the warp's slot is outside the
// counter's mask. A dropped sample is reported to its counter, which counts it as lost.
module crux_sched_sample #(
  parameter  int COUNTERS     = crux_pkg::COUNTERS_PER_SCHED,
  parameter  int SELECT_WIDTH = crux_pkg::EVENT_WIDTH,
  localparam int INDEX_WIDTH  = $clog2(COUNTERS)
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  clock_enable,
  input  logic [47:0]                           ts_value,
  input  logic [COUNTERS-1:0]                   pending,
  input  logic [COUNTERS-1:0]                   lost,
  input  logic [COUNTERS-1:0][3:0]              blamed,
  input  logic [COUNTERS-1:0][SELECT_WIDTH-1:0] selects,
  output logic [COUNTERS-1:0]                   pick,
  output logic [3:0]                            read_warp,
  input  logic [47:0]                           read_pc,
  input  logic [3:0]                            read_stall,
  input  logic [1:0]                            read_slot,
  output logic                                  null_load,
  output logic [47:0]                           timestamp,
  input  logic                                  buffer_full,
  output logic                                  sample_valid,
  output logic                                  write_valid,
  output logic [127:0]                          write_data,
  output logic [COUNTERS-1:0]                   dropped,
  output logic                                  drop
);

  logic                     sample_clk;
  logic [INDEX_WIDTH-1:0]   pick_index;
  logic                     picked;
  logic [INDEX_WIDTH-1:0]   unused_last;
  logic [3:0]               warp;
  logic [COUNTERS-1:0][5:0] event_codes;
  logic [5:0]               event_code;
  logic                     lost_picked;
  logic [47:0]              sample_time;
  logic [3:0]               sample_warp;
  logic [INDEX_WIDTH-1:0]   sample_counter;
  logic                     sample_lost;
  logic                     sample_forward;
  logic [5:0]               sample_event;
  logic [1:0]               slot_field;
  logic                     in_mask;

  crux_clock_gate u_gate (
    .clk        (clk),
    .enable     (clock_enable | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (sample_clk)
  );

  // Timestamp register
  always_ff @(posedge sample_clk) begin
    timestamp <= ts_value;
  end

  // Pick
  crux_pick #(
    .WIDTH(COUNTERS)
  ) u_pick (
    .clk        (sample_clk),
    .rst_n      (rst_n),
    .request    (pending),
    .advance    (1'b1),
    .grant      (pick),
    .grant_index(pick_index),
    .granted    (picked),
    .last       (unused_last)
  );

  assign null_load = ~picked;

  for (genvar k = 0; k < COUNTERS; k++) begin : g_field
    assign event_codes[k] = selects[k][crux_pkg::EVENT_WIDTH-1:0];
  end

  always_comb begin
    warp = '0;
    event_code = '0;
    for (int k = 0; k < COUNTERS; k++) begin
      warp = warp | ({4{pick[k]}} & blamed[k]);
      event_code = event_code | ({6{pick[k]}} & event_codes[k]);
    end
  end

  assign lost_picked = |(pick & lost);

  // Slot check, with the mask taken at the pick and the slot read in the write stage
  generate
    if (crux_rev_pkg::CONTEXT_FILTER) begin : g_slot
      logic [COUNTERS-1:0][crux_pkg::SLOT_MASK_WIDTH-1:0] slot_masks;
      logic [crux_pkg::SLOT_MASK_WIDTH-1:0]               slot_mask;
      logic [crux_pkg::SLOT_MASK_WIDTH-1:0]               sample_mask;

      for (genvar k = 0; k < COUNTERS; k++) begin : g_field
        assign slot_masks[k] = selects[k][SELECT_WIDTH-1 -: crux_pkg::SLOT_MASK_WIDTH];
      end

      always_comb begin
        slot_mask = '0;
        for (int k = 0; k < COUNTERS; k++) begin
          slot_mask = slot_mask | ({crux_pkg::SLOT_MASK_WIDTH{pick[k]}} & slot_masks[k]);
        end
      end

      always_ff @(posedge sample_clk) begin
        sample_mask <= slot_mask;
      end

      assign slot_field = read_slot;
      assign in_mask = sample_mask[read_slot];
    end else begin : g_no_slot
      logic unused_slot;

      assign unused_slot = ^read_slot;
      assign slot_field = '0;
      assign in_mask = 1'b1;
    end
  endgenerate

  // Sample register
  always_ff @(posedge sample_clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= picked;
    end
  end

  // A drop in the write stage of the counter being picked again goes into the new record.
  always_ff @(posedge sample_clk) begin
    sample_forward <= drop & (pick_index == sample_counter);
  end

  always_ff @(posedge sample_clk) begin
    sample_time <= timestamp;
    sample_warp <= warp;
    sample_counter <= pick_index;
    sample_lost <= lost_picked;
    sample_event <= event_code;
  end

  // Write stage
  assign read_warp = sample_warp;
  assign write_valid = sample_valid & ~buffer_full & in_mask;
  assign drop = sample_valid & ~write_valid;

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      dropped[k] = drop & (sample_counter == INDEX_WIDTH'(k));
    end
  end

  assign write_data = {
    sample_time,
    read_pc,
    read_stall,
    sample_warp,
    crux_pkg::REC_COUNTER_WIDTH'(sample_counter),
    3'd0,
    slot_field,
    sample_lost | sample_forward,
    sample_event,
    7'd0
  };

endmodule
