// Record FIFO of 128 entries of 128 bits in two register-file macros, with a register output.
// The read side prefetches into a two-entry queue whose head drives the output. A record read
// from the macros is valid on their read port for the cycle after the read only, so one that
// cannot enter the queue then is caught in a spare register, a third stage in front of it.
// A read is issued only when that stage is sure to be free, so out_ready steers the queue
// alone and never reaches the macros. Only entries written at an earlier edge are read.
module crux_record_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clock_enable,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_ready,
  output logic         full,
  output logic         empty
);

  localparam int DEPTH = 128;

  logic         fifo_clk;
  logic [6:0]   write_address;
  logic [6:0]   read_address;
  logic [7:0]   stored;
  logic         read;
  logic [127:0] read_data;
  logic         fresh;
  logic [127:0] spare_data;
  logic [127:0] held_data;
  logic         held;
  logic         move;
  logic         pop;
  logic [1:0]   queued;
  logic [1:0]   queued_after_pop;
  logic [127:0] queue_tail;

  crux_clock_gate u_gate (
    .clk        (clk),
    .enable     (clock_enable | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (fifo_clk)
  );

  // Macros
  crux_sram_128x64 u_ram_lo (
    .clk          (fifo_clk),
    .read_enable  (read),
    .read_address (read_address),
    .read_data    (read_data[63:0]),
    .write_enable (write_valid),
    .write_address(write_address),
    .write_data   (write_data[63:0])
  );

  crux_sram_128x64 u_ram_hi (
    .clk          (fifo_clk),
    .read_enable  (read),
    .read_address (read_address),
    .read_data    (read_data[127:64]),
    .write_enable (write_valid),
    .write_address(write_address),
    .write_data   (write_data[127:64])
  );

  // Stored entries
  assign full = stored == 8'(DEPTH);
  assign read = (stored != 8'd0) & (~held | (queued != 2'd2));

  always_ff @(posedge fifo_clk) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= '0;
      stored <= '0;
    end else begin
      write_address <= write_address + 7'(write_valid);
      read_address <= read_address + 7'(read);
      stored <= stored + 8'(write_valid) - 8'(read);
    end
  end

  // Output queue
  assign out_valid = queued != 2'd0;
  assign pop = out_valid & out_ready;
  assign queued_after_pop = queued - 2'(pop);
  assign move = held & (queued_after_pop != 2'd2);
  assign empty = (stored == 8'd0) & ~held & ~out_valid;

  always_ff @(posedge fifo_clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
      held <= 1'b0;
      queued <= '0;
    end else begin
      fresh <= read;
      held <= read | (held & ~move);
      queued <= queued_after_pop + 2'(move);
    end
  end

  // Spare stage
  // The macros' read port is not held between reads, so a record that waits takes a register.
  assign held_data = fresh ? read_data : spare_data;

  always_ff @(posedge fifo_clk) begin
    if (fresh && !move) begin
      spare_data <= read_data;
    end
  end

  always_ff @(posedge fifo_clk) begin
    if (pop && queued == 2'd2) begin
      out_data <= queue_tail;
    end else if (move && queued_after_pop == 2'd0) begin
      out_data <= held_data;
    end
  end

  always_ff @(posedge fifo_clk) begin
    if (move && queued_after_pop == 2'd1) begin
      queue_tail <= held_data;
    end
  end

  // Write into a full FIFO
  // The check arms once the unit's reset has been low for 5 cycles in a row, the length of the
  // reset path (specification, Resets). A gate-level run starts every register at a random value,
  // the reset pipelines' too, and these can show a low of up to 2 cycles that rises again before
  // the reset itself arrives. The gated clock runs during the reset.
  bit reset_seen = 1'b0;
  int unsigned reset_cycles = 0;

  always @(posedge fifo_clk) begin
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (!rst_n && reset_cycles >= 4) reset_seen <= 1'b1;
  end

  always @(posedge fifo_clk) begin
    if (rst_n && write_valid) begin
      assert (!reset_seen || !full)
      else $error("crux_record_fifo: write while full");
    end
  end

endmodule
