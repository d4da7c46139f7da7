// One source at the merge: input queue, watermark W with its valid bit, idle flag and credit return
module crux_merge_input #(
  parameter int           DEPTH  = crux_pkg::MERGE_QUEUE_DEPTH,
  parameter logic [127:0] STORED = '1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         active,
  input  logic         scan_en,

  input  logic         message_valid,
  input  logic         message_null,
  input  logic         message_idle,
  input  logic [127:0] message_data,
  input  logic         forget_bound,
  input  logic         forget_idle,

  input  logic         pop,
  output logic         credit,

  output logic         head_valid,
  output logic [127:0] head,
  output logic         bound_known,
  output logic [47:0]  bound,
  output logic         idle,
  output logic         full
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  // Pointer step, wrapping at DEPTH when DEPTH is not a power of two
  function automatic logic [POINTER_WIDTH-1:0] advance(logic [POINTER_WIDTH-1:0] pointer);
    if ((DEPTH & (DEPTH - 1)) != 0 && pointer == POINTER_WIDTH'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // Control gate
  logic gated_clk;

  crux_clock_gate u_gate (
    .clk        (clk),
    .enable     (active | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Queue control
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (message_valid) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count + (POINTER_WIDTH+1)'(message_valid) - (POINTER_WIDTH+1)'(pop);
    end
  end

  assign head_valid = count != '0;
  assign full = count == (POINTER_WIDTH+1)'(DEPTH);

  // Queue entries, one gate each so that the entries need no hold path. Record bits that this
  // source always sends as zero are not stored.
  logic [DEPTH-1:0][127:0] entries;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] entry;

    crux_clock_gate u_gate (
      .clk        (clk),
      .enable     ((message_valid & (write_pointer == POINTER_WIDTH'(i))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= message_data;
    end

    assign entries[i] = entry;
  end

  assign head = entries[read_pointer] & STORED;

  // Watermark W, the last message's timestamp plus one, and the idle flag of that message.
  // The timestamp is registered at the pin and incremented a cycle later, since the increment
  // does not fit behind the channel's wire. W then lags the message by one cycle, which only
  // makes it a lower bound for one cycle longer. Enabling profiling forgets W, even against a
  // message at the same edge or one still being incremented, which may be a null from before a
  // timestamp load. The idle flag is forgotten while profiling is on, so that the drain waits
  // for a message sent after the last enabled cycle.
  logic        arrived;
  logic [47:0] arrived_time;
  logic        watermark_valid;
  logic [47:0] watermark;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      arrived <= 1'b0;
      watermark_valid <= 1'b0;
      idle <= 1'b1;
      credit <= 1'b0;
    end else begin
      arrived <= (message_valid | message_null) & ~forget_bound;
      if (message_valid || message_null) begin
        idle <= message_idle;
      end
      if (arrived) begin
        watermark_valid <= 1'b1;
      end
      if (forget_bound) begin
        watermark_valid <= 1'b0;
      end
      if (forget_idle) begin
        idle <= 1'b0;
      end
      credit <= pop;
    end
  end

  logic arrival_clk;

  crux_clock_gate u_arrival_gate (
    .clk        (clk),
    .enable     ((active & (message_valid | message_null)) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrived_time <= message_data[127:80];
  end

  logic watermark_clk;

  crux_clock_gate u_watermark_gate (
    .clk        (clk),
    .enable     ((active & arrived) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (watermark_clk)
  );

  logic [47:0] arrived_next;

  assign arrived_next = arrived_time + 48'd1;

  always_ff @(posedge watermark_clk) begin
    watermark <= arrived_next;
  end

  assign bound_known = watermark_valid || head_valid;

  // Bound register
  // The bound is loaded with the head or W that the queue holds after the same edge, so that the compare starts
  // at a flop and not behind the read pointer's mux. Both outcomes of the pop are prepared from registers, and the
  // pop, which comes out of the compare, picks one at the last mux. A queue that is empty after the edge takes a
  // record arriving at that edge, or else W.
  logic [POINTER_WIDTH-1:0] next_pointer;
  logic [127:0]             next_head;
  logic [47:0]              watermark_next;
  logic [47:0]              arriving;
  logic [47:0]              bound_kept;
  logic [47:0]              bound_popped;

  assign next_pointer = advance(read_pointer);
  assign next_head = entries[next_pointer] & STORED;
  assign watermark_next = (active & arrived) | ~rst_n ? arrived_next : watermark;
  assign arriving = message_valid ? message_data[127:80] & STORED[127:80] : watermark_next;
  assign bound_kept = count != '0 ? head[127:80] : arriving;
  assign bound_popped = count > (POINTER_WIDTH+1)'(1) ? next_head[127:80] : arriving;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      bound <= watermark_next;
    end else begin
      bound <= pop ? bound_popped : bound_kept;
    end
  end

  // Protocol checks
  // The checks arm once the unit's reset has been low for 5 cycles in a row, the length of the
  // reset path (specification, Resets). A gate-level run starts every register at a random value,
  // the reset pipelines' too, and these can show a low of up to 2 cycles that rises again before
  // the reset itself arrives.
  bit reset_seen = 1'b0;
  int unsigned reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (!rst_n && reset_cycles >= 4) reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!reset_seen || !(message_valid && full)) else $error("record to a full merge queue");
      assert (!reset_seen || !(message_valid && message_null)) else $error("record and null together");
      assert (!reset_seen || !(pop && !head_valid)) else $error("pop from an empty merge queue");
    end
  end

endmodule
