// Merge partition: puts the records of the four counter partitions and of its own shared-unit
// counters in timestamp order and streams them to the trace port. Each source has an input
// queue and a watermark W, the timestamp of its last message plus one. A head leaves when it is
// before every other source's bound (its head, or W when its queue is empty), ties going to the
// lower source, and is tagged with its source on the way to the staging FIFO.
module crux_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         src0_valid,
  input  logic         src0_null,
  input  logic         src0_idle,
  input  logic [127:0] src0_data,
  output logic         src0_credit,
  input  logic         src1_valid,
  input  logic         src1_null,
  input  logic         src1_idle,
  input  logic [127:0] src1_data,
  output logic         src1_credit,
  input  logic         src2_valid,
  input  logic         src2_null,
  input  logic         src2_idle,
  input  logic [127:0] src2_data,
  output logic         src2_credit,
  input  logic         src3_valid,
  input  logic         src3_null,
  input  logic         src3_idle,
  input  logic [127:0] src3_data,
  output logic         src3_credit,
  input  logic [31:0]  shared_event,
  output logic         trace_valid,
  input  logic         trace_ready,
  output logic [127:0] trace_data,
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  input  logic         reg_enable,
  output logic         reg_drained,
  input  logic [47:0]  ts_value,
  input  logic         scan_en,
  input  logic [crux_pkg::MERGE_SCAN_CHAINS-1:0] scan_in,
  output logic [crux_pkg::MERGE_SCAN_CHAINS-1:0] scan_out
);

  localparam int SOURCES = crux_pkg::SOURCES;

  // Record bits that reach the input queues, the rest being zero from that source. The source
  // field is filled in on the way out, and the shared counters send no PC, stall, warp or slot.
  localparam logic [127:0] RESERVED_BITS = 128'h7F;
  localparam logic [127:0] SOURCE_BITS = 128'h7 << crux_pkg::REC_SOURCE_LSB;
  localparam logic [127:0] SLOT_BITS = 128'h3 << crux_pkg::REC_SLOT_LSB;
  localparam logic [127:0] WARP_FIELDS = ((128'h1 << 48) - 1) << crux_pkg::REC_PC_LSB | 128'hFF << crux_pkg::REC_WARP_LSB;
  localparam logic [127:0] SCHED_STORED = ~(RESERVED_BITS | SOURCE_BITS | (crux_rev_pkg::CONTEXT_FILTER ? 128'h0 : SLOT_BITS));
  localparam logic [127:0] SHARED_STORED = ~(RESERVED_BITS | SOURCE_BITS | SLOT_BITS | WARP_FIELDS);

  logic                          local_rst_n;
  logic [4:0]                    enable_delay;
  logic                          count_enable;
  logic                          active;
  logic                          forget_bound;

  logic [SOURCES-1:0]            message_valid;
  logic [SOURCES-1:0]            message_null;
  logic [SOURCES-1:0]            message_idle;
  logic [SOURCES-1:0][127:0]     message_data;
  logic [SOURCES-1:0]            credit;
  logic [SOURCES-1:0]            head_valid;
  logic [SOURCES-1:0][127:0]     head;
  logic [SOURCES-1:0][47:0]      head_time;
  logic [SOURCES-1:0]            bound_known;
  logic [SOURCES-1:0][47:0]      bound;
  logic [SOURCES-1:0]            idle;
  logic [SOURCES-1:0]            full;
  logic [SOURCES-1:0]            eligible;
  logic [SOURCES-1:0]            pop;
  logic                          room;

  // Partition edge
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Enable edge and drain
  logic drained_next;
  logic staging_empty;
  logic leave_valid;

  // reg_enable is registered here, where it changes with CTRL.ENABLE, and reaches the drain
  // logic and the shared counters' count stage 3 cycles later, in step with the partitions.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      enable_delay <= '0;
      reg_drained <= 1'b1;
    end else begin
      enable_delay <= {enable_delay[3:0], reg_enable};
      reg_drained <= drained_next;
    end
  end

  assign count_enable = enable_delay[3];
  assign drained_next = ~count_enable & (&idle) & ~(|head_valid) & ~leave_valid & staging_empty;
  assign active = count_enable | ~reg_drained;
  assign forget_bound = count_enable & ~enable_delay[4];

  // Record channels
  assign message_valid[3:0] = {src3_valid, src2_valid, src1_valid, src0_valid};
  assign message_null[3:0] = {src3_null, src2_null, src1_null, src0_null};
  assign message_idle[3:0] = {src3_idle, src2_idle, src1_idle, src0_idle};
  assign message_data[3:0] = {src3_data, src2_data, src1_data, src0_data};
  assign {src3_credit, src2_credit, src1_credit, src0_credit} = credit[3:0];

  // Shared-unit source
  crux_merge_shared u_shared (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .scan_en      (scan_en),
    .record_enable(active),
    .nulls_enabled(~reg_drained),
    .shared_event (shared_event),
    .ts_value     (ts_value),
    .enable_delay (enable_delay[3:1]),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .queue_full   (full[crux_pkg::SHARED_SOURCE]),
    .message_valid(message_valid[crux_pkg::SHARED_SOURCE]),
    .message_null (message_null[crux_pkg::SHARED_SOURCE]),
    .message_data (message_data[crux_pkg::SHARED_SOURCE]),
    .idle         (message_idle[crux_pkg::SHARED_SOURCE])
  );

  // Input queues and watermarks
  for (genvar p = 0; p < SOURCES; p++) begin : g_source
    crux_merge_input #(
      .DEPTH (p == crux_pkg::SHARED_SOURCE ? crux_pkg::SHARED_QUEUE_DEPTH : crux_pkg::MERGE_QUEUE_DEPTH),
      .STORED(p == crux_pkg::SHARED_SOURCE ? SHARED_STORED : SCHED_STORED)
    ) u_input (
      .clk          (clk),
      .rst_n        (local_rst_n),
      .active       (active),
      .scan_en      (scan_en),
      .message_valid(message_valid[p]),
      .message_null (message_null[p]),
      .message_idle (message_idle[p]),
      .message_data (message_data[p]),
      .forget_bound (forget_bound),
      .forget_idle  (count_enable),
      .pop          (pop[p]),
      .credit       (credit[p]),
      .head_valid   (head_valid[p]),
      .head         (head[p]),
      .bound_known  (bound_known[p]),
      .bound        (bound[p]),
      .idle         (idle[p]),
      .full         (full[p])
    );

    // A valid head's bound is its own timestamp, so both sides of the compare come from the bound registers.
    assign head_time[p] = bound[p];
  end

  logic unused_credit;

  assign unused_credit = credit[crux_pkg::SHARED_SOURCE];

  // Order
  crux_merge_order #(
    .SOURCES(SOURCES)
  ) u_order (
    .head_valid (head_valid),
    .head_time  (head_time),
    .bound_known(bound_known),
    .bound      (bound),
    .eligible   (eligible)
  );

  assign pop = eligible & {SOURCES{room}};

  // Leave register, a one-entry skid in front of the staging FIFO
  logic         leave_clk;
  logic [127:0] leave_data;
  logic [127:0] popped;
  logic [2:0]   popped_source;
  logic         staging_full;

  assign room = ~leave_valid | ~staging_full;

  always_comb begin
    popped = '0;
    popped_source = '0;
    for (int p = 0; p < SOURCES; p++) begin
      popped = popped | ({128{eligible[p]}} & head[p]);
      popped_source = popped_source | ({3{eligible[p]}} & 3'(p));
    end
  end

  crux_clock_gate u_leave_gate (
    .clk        (clk),
    .enable     (active | ~local_rst_n),
    .test_enable(scan_en),
    .gated_clk  (leave_clk)
  );

  always_ff @(posedge leave_clk) begin
    if (!local_rst_n) begin
      leave_valid <= 1'b0;
    end else begin
      leave_valid <= (|pop) | (leave_valid & staging_full);
    end
  end

  // The data register loads in every active cycle in which it is not held for the FIFO, with or
  // without a pop. Its gate enable then comes from registers alone, because the pop arrives too late
  // in the cycle for a gate that sits high in the tree above 128 flops.
  logic leave_data_clk;

  crux_clock_gate u_leave_data_gate (
    .clk        (clk),
    .enable     ((active & ~(leave_valid & staging_full)) | ~local_rst_n),
    .test_enable(scan_en),
    .gated_clk  (leave_data_clk)
  );

  always_ff @(posedge leave_data_clk) begin
    leave_data <= popped | (128'(popped_source) << crux_pkg::REC_SOURCE_LSB);
  end

  // Staging FIFO and trace output stage
  // The output stage takes the reset from the pin as well, so that trace_valid falls one cycle
  // before the rest of the partition resets.
  crux_record_fifo u_staging (
    .clk         (clk),
    .rst_n       (local_rst_n & rst_n),
    .scan_en     (scan_en),
    .clock_enable(active),
    .write_valid (leave_valid & ~staging_full),
    .write_data  (leave_data),
    .out_valid   (trace_valid),
    .out_data    (trace_data),
    .out_ready   (trace_ready),
    .full        (staging_full),
    .empty       (staging_empty)
  );

  // Scan chains are stitched in the layout.
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

  // One head at most may leave.
  // The check arms once the unit's reset has been low for 5 cycles in a row, the length of the
  // reset path (specification, Resets). A gate-level run starts every register at a random value,
  // the reset pipelines' too, and these can show a low of up to 2 cycles that rises again before
  // the reset itself arrives.
  bit reset_seen = 1'b0;
  int unsigned reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles <= local_rst_n ? 0 : reset_cycles + 1;
    if (!local_rst_n && reset_cycles >= 4) reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (local_rst_n) begin
      assert (!reset_seen || (eligible & (eligible - 1'b1)) == '0)
      else $error("crux_merge: two heads eligible");
    end
  end

endmodule
