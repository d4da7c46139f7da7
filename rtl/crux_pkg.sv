package crux_pkg;

  // Sizes
  localparam int COUNTERS_PER_SCHED = 12;
  localparam int SHARED_COUNTERS = 24;
  localparam int WARPS = 16;
  localparam int SHARED_EVENTS = 32;
  localparam int TS_WIDTH = 48;
  localparam int PC_WIDTH = 48;
  localparam int RECORD_WIDTH = 128;
  localparam int SCHED_SCAN_CHAINS = 22;
  localparam int MERGE_SCAN_CHAINS = 22;
  localparam int TOP_SCAN_CHAINS = 8;

  // Record fields
  localparam int REC_TS_LSB = 80;
  localparam int REC_PC_LSB = 32;
  localparam int REC_STALL_LSB = 28;
  localparam int REC_WARP_LSB = 24;
  localparam int REC_COUNTER_LSB = 19;
  localparam int REC_SOURCE_LSB = 16;
  localparam int REC_SLOT_LSB = 14;
  localparam int REC_LOST_BIT = 13;
  localparam int REC_EVENT_LSB = 7;

  // Event codes
  localparam logic [5:0] EVENT_OFF = 6'h00;
  localparam logic [5:0] EVENT_ISSUE = 6'h01;
  localparam logic [5:0] EVENT_ACTIVE = 6'h02;
  localparam logic [5:0] EVENT_ISSUE_CLASS = 6'h08;
  localparam logic [5:0] EVENT_STALL = 6'h10;
  localparam logic [5:0] EVENT_BIT = 6'h20;

  // Record channel and merge queues
  localparam int RECORD_CREDITS = 4;
  localparam int MERGE_QUEUE_DEPTH = 4;
  // The shared-unit source has no sample buffer, so its queue also holds what it picks while
  // the partitions' bounds catch up after an enable, which takes 5 entries with the full flag
  // taken from the count alone. One more is spare. A deeper queue would take the final merge's
  // scan chains over 300 flops.
  localparam int SHARED_QUEUE_DEPTH = 6;
  localparam int SOURCES = 5;
  localparam logic [2:0] SHARED_SOURCE = 3'd4;

  // Register windows, in word addresses
  localparam logic [9:0] REG_LOST = 10'h000;
  localparam logic [9:0] REG_COUNTER_BASE = 10'h040;
  localparam int REG_COUNTER_STRIDE = 8;
  localparam logic [2:0] REG_COUNT_LO = 3'd0;
  localparam logic [2:0] REG_COUNT_HI = 3'd1;
  localparam logic [2:0] REG_INTERVAL_LO = 3'd2;
  localparam logic [2:0] REG_INTERVAL_HI = 3'd3;
  localparam logic [2:0] REG_SELECT = 3'd4;

  // Global registers, in byte offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_TIME_LO = 12'h010;
  localparam logic [11:0] REG_TIME_HI = 12'h014;
  localparam logic [15:0] ID_VERSION = 16'h0001;

  // Field widths
  localparam int COUNT_WIDTH = 48;
  localparam int EVENT_WIDTH = 6;
  localparam int SLOT_MASK_WIDTH = 4;
  localparam int SLOT_MASK_LSB = 16;
  localparam int REC_COUNTER_WIDTH = 5;

  // Population count of up to 32 bits, as a balanced adder tree
  function automatic logic [5:0] count_ones(input logic [31:0] bits);
    logic [31:0][5:0] sums;
    for (int i = 0; i < 32; i++) begin
      sums[i] = {5'b0, bits[i]};
    end
    for (int width = 32; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        sums[i] = sums[2*i] + sums[2*i+1];
      end
    end
    return sums[0];
  endfunction

endpackage
