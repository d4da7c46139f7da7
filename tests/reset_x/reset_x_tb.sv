// Four-state reset check of crux_pmu: no control output unknown after a reset
`timescale 1ns/1ps

module reset_x_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;
  localparam int AXI_TIMEOUT = 64;
  localparam int PHASES = 3;
  localparam int CONTROLS = 8;
  localparam int DATA = 2;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_TIME_LO = 16'h0010;
  localparam logic [47:0] PERIOD_SCHED = 48'd320;
  localparam logic [47:0] PERIOD_SHARED = 48'd6;

  // Clocks
  // Both edges come from one process with blocking assignments, so axi_clk rises in the same step as clk and
  // ahead of every register update.
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    forever begin
      #1 clk = 1'b1;
      axi_clk = !axi_clk;
      #1 clk = 1'b0;
    end
  end

  // Ports
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [3:0] issue_valid = '0;
  logic [3:0] issue_warp [4];
  logic [47:0] issue_pc [4];
  logic [2:0] issue_class [4];
  logic [15:0] warp_active [4];
  logic [63:0] warp_stall [4];
  logic [31:0] warp_ctx [4];
  logic [15:0] event_bits [4];
  logic [3:0] event_warp [4];
  logic [31:0] shared_event = '0;
  logic trace_ready = 1'b0;
  logic trace_valid;
  logic [127:0] trace_data;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [15:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [15:0] axi_araddr = '0;
  logic axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic [117:0] scan_out;

  crux_pmu dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .sched0_issue_valid(issue_valid[0]),
    .sched0_issue_warp(issue_warp[0]),
    .sched0_issue_pc(issue_pc[0]),
    .sched0_issue_class(issue_class[0]),
    .sched0_warp_active(warp_active[0]),
    .sched0_warp_stall(warp_stall[0]),
    .sched0_warp_ctx(warp_ctx[0]),
    .sched0_event(event_bits[0]),
    .sched0_event_warp(event_warp[0]),
    .sched1_issue_valid(issue_valid[1]),
    .sched1_issue_warp(issue_warp[1]),
    .sched1_issue_pc(issue_pc[1]),
    .sched1_issue_class(issue_class[1]),
    .sched1_warp_active(warp_active[1]),
    .sched1_warp_stall(warp_stall[1]),
    .sched1_warp_ctx(warp_ctx[1]),
    .sched1_event(event_bits[1]),
    .sched1_event_warp(event_warp[1]),
    .sched2_issue_valid(issue_valid[2]),
    .sched2_issue_warp(issue_warp[2]),
    .sched2_issue_pc(issue_pc[2]),
    .sched2_issue_class(issue_class[2]),
    .sched2_warp_active(warp_active[2]),
    .sched2_warp_stall(warp_stall[2]),
    .sched2_warp_ctx(warp_ctx[2]),
    .sched2_event(event_bits[2]),
    .sched2_event_warp(event_warp[2]),
    .sched3_issue_valid(issue_valid[3]),
    .sched3_issue_warp(issue_warp[3]),
    .sched3_issue_pc(issue_pc[3]),
    .sched3_issue_class(issue_class[3]),
    .sched3_warp_active(warp_active[3]),
    .sched3_warp_stall(warp_stall[3]),
    .sched3_warp_ctx(warp_ctx[3]),
    .sched3_event(event_bits[3]),
    .sched3_event_warp(event_warp[3]),
    .shared_event(shared_event),
    .trace_valid(trace_valid),
    .trace_ready(trace_ready),
    .trace_data(trace_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(3'b000),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b1),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arprot(3'b000),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b1),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Scheduler and shared-unit traffic
  // Every warp is active, so a counter on event 0x02 adds 16 each cycle. The rest comes from an LFSR and is
  // known from the first cycle.
  logic [31:0] lfsr = 32'h1;
  longint cycle = 0;

  initial begin
    for (int s = 0; s < 4; s++) begin
      issue_warp[s] = '0;
      issue_pc[s] = '0;
      issue_class[s] = '0;
      warp_active[s] = '0;
      warp_stall[s] = '0;
      warp_ctx[s] = '0;
      event_bits[s] = '0;
      event_warp[s] = '0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    for (int s = 0; s < 4; s++) begin
      issue_valid[s] <= lfsr[s];
      issue_warp[s] <= 4'(lfsr[7:4] + s);
      issue_pc[s] <= {16'h00C0, lfsr};
      issue_class[s] <= lfsr[10:8];
      warp_active[s] <= 16'hFFFF;
      warp_stall[s] <= {2{lfsr}};
      event_bits[s] <= lfsr[15:0] ^ lfsr[31:16];
      event_warp[s] <= lfsr[15:12];
    end
    shared_event <= lfsr;
    trace_ready <= lfsr[3:2] != 2'b00;
  end

  // Resets
  // A request pulls the reset low at the next edge of its own clock, and exactly the minimum number of edges
  // then sample it low. Both start low at power-up.
  int core_reset_left = CORE_RESET_CYCLES;
  int axi_reset_left = AXI_RESET_CYCLES;
  bit core_reset_request = 1'b0;
  bit axi_reset_request = 1'b0;

  always @(posedge clk) begin
    if (core_reset_request) begin
      core_reset_request = 1'b0;
      rst_n <= 1'b0;
      core_reset_left = CORE_RESET_CYCLES;
    end else if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) rst_n <= 1'b1;
    end
  end

  always @(posedge axi_clk) begin
    if (axi_reset_request) begin
      axi_reset_request = 1'b0;
      axi_rst_n <= 1'b0;
      axi_reset_left = AXI_RESET_CYCLES;
    end else if (axi_reset_left > 0) begin
      axi_reset_left--;
      if (axi_reset_left == 0) axi_rst_n <= 1'b1;
    end
  end

  // Checks
  string phase_name [PHASES] = '{"power-up reset", "core reset alone", "AXI reset alone"};
  string control_name [CONTROLS] = '{"trace_valid", "axi_awready", "axi_wready", "axi_arready", "axi_bvalid",
                                      "axi_rvalid", "axi_bresp", "axi_rresp"};
  string data_name [DATA] = '{"trace_data while trace_valid", "axi_rdata while axi_rvalid"};
  int phase = -1;
  int cycles_checked [PHASES];
  int control_unknown [PHASES][CONTROLS];
  longint control_first [PHASES][CONTROLS];
  int data_valid [PHASES][DATA];
  int data_unknown [PHASES][DATA];
  longint data_first [PHASES][DATA];
  int records [PHASES];
  int writes [PHASES];
  int reads [PHASES];
  int dropped [PHASES];
  int timeouts [PHASES];
  int ready_cycles [PHASES];
  int core_reset_edges [PHASES];
  int axi_reset_edges [PHASES];
  int core_reset_expected [PHASES] = '{CORE_RESET_CYCLES, CORE_RESET_CYCLES, 0};
  int axi_reset_expected [PHASES] = '{AXI_RESET_CYCLES, 0, AXI_RESET_CYCLES};

  initial begin
    for (int p = 0; p < PHASES; p++) begin
      cycles_checked[p] = 0;
      records[p] = 0;
      writes[p] = 0;
      reads[p] = 0;
      dropped[p] = 0;
      timeouts[p] = 0;
      ready_cycles[p] = 0;
      core_reset_edges[p] = 0;
      axi_reset_edges[p] = 0;
      for (int c = 0; c < CONTROLS; c++) begin
        control_unknown[p][c] = 0;
        control_first[p][c] = -1;
      end
      for (int d = 0; d < DATA; d++) begin
        data_valid[p][d] = 0;
        data_unknown[p][d] = 0;
        data_first[p][d] = -1;
      end
    end
  end

  logic [CONTROLS-1:0] control_known;
  logic [1:0] data_known;

  // Outputs are looked at in the middle of each clk cycle, well clear of both edges
  always @(negedge clk) begin
    if (phase >= 0) begin
      control_known = {!$isunknown(axi_rresp), !$isunknown(axi_bresp), !$isunknown(axi_rvalid),
                       !$isunknown(axi_bvalid), !$isunknown(axi_arready), !$isunknown(axi_wready),
                       !$isunknown(axi_awready), !$isunknown(trace_valid)};
      data_known = {!$isunknown(axi_rdata), !$isunknown(trace_data)};
      cycles_checked[phase]++;
      for (int c = 0; c < CONTROLS; c++) begin
        if (!control_known[c]) begin
          control_unknown[phase][c]++;
          if (control_first[phase][c] < 0) control_first[phase][c] = cycle;
        end
      end
      for (int d = 0; d < DATA; d++) begin
        if ((d == 0 ? trace_valid : axi_rvalid) === 1'b1) begin
          data_valid[phase][d]++;
          if (!data_known[d]) begin
            data_unknown[phase][d]++;
            if (data_first[phase][d] < 0) data_first[phase][d] = cycle;
          end
        end
      end
      if (axi_awready === 1'b1 && axi_wready === 1'b1 && axi_arready === 1'b1) ready_cycles[phase]++;
    end
  end

  always @(posedge clk) begin
    if (phase >= 0 && trace_valid === 1'b1 && trace_ready) records[phase]++;
    if (!rst_n) core_reset_edges[phase < 0 ? 0 : phase]++;
  end

  always @(posedge axi_clk) begin
    if (!axi_rst_n) axi_reset_edges[phase < 0 ? 0 : phase]++;
  end

  // AXI4-Lite master
  // It works on axi_clk edges with non-blocking updates, so it reads the DUT's outputs as they stood before
  // the edge. It drops its valids and gives up the transfer when axi_rst_n is low, as AXI requires.
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int waited = 0;
    axi_awaddr <= address;
    axi_awvalid <= 1'b1;
    axi_wdata <= data;
    axi_wstrb <= strobe;
    axi_wvalid <= 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        dropped[phase]++;
        return;
      end
      if (axi_awvalid && axi_awready === 1'b1) begin
        address_done = 1'b1;
        axi_awvalid <= 1'b0;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        data_done = 1'b1;
        axi_wvalid <= 1'b0;
      end
      if (++waited > AXI_TIMEOUT) begin
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        timeouts[phase]++;
        return;
      end
    end
    waited = 0;
    do begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        dropped[phase]++;
        return;
      end
      if (++waited > AXI_TIMEOUT) begin
        timeouts[phase]++;
        return;
      end
    end while (axi_bvalid !== 1'b1);
    writes[phase]++;
  endtask

  task automatic axi_read(input logic [15:0] address);
    int waited = 0;
    axi_araddr <= address;
    axi_arvalid <= 1'b1;
    do begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        axi_arvalid <= 1'b0;
        dropped[phase]++;
        return;
      end
      if (++waited > AXI_TIMEOUT) begin
        axi_arvalid <= 1'b0;
        timeouts[phase]++;
        return;
      end
    end while (axi_arready !== 1'b1);
    axi_arvalid <= 1'b0;
    waited = 0;
    do begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        dropped[phase]++;
        return;
      end
      if (++waited > AXI_TIMEOUT) begin
        timeouts[phase]++;
        return;
      end
    end while (axi_rvalid !== 1'b1);
    reads[phase]++;
  endtask

  // Counter 0 of every source overflows every 20 cycles or so, and profiling is on
  task automatic configure();
    logic [47:0] start;
    for (int s = 0; s < 5; s++) begin
      start = 48'h0 - (s < 4 ? PERIOD_SCHED : PERIOD_SHARED);
      axi_write(16'h1000 * (s + 1) + 16'h100, start[31:0]);
      axi_write(16'h1000 * (s + 1) + 16'h104, {16'h0, start[47:32]});
      axi_write(16'h1000 * (s + 1) + 16'h108, start[31:0]);
      axi_write(16'h1000 * (s + 1) + 16'h10C, {16'h0, start[47:32]});
      axi_write(16'h1000 * (s + 1) + 16'h110, s < 4 ? 32'h02 : 32'h20);
    end
    axi_write(ADDR_CTRL, 32'h1);
  endtask

  // Register traffic that leaves the set-up alone, including a refused partial write
  task automatic traffic(longint end_cycle);
    int step = 0;
    while (cycle < end_cycle) begin
      case (step % 6)
        0: axi_read(ADDR_ID);
        1: axi_write(16'h1170, 32'h0);
        2: axi_read(ADDR_STATUS);
        3: axi_write(ADDR_CTRL, 32'h0, 4'b0011);
        4: axi_read(ADDR_TIME_LO);
        default: axi_read(16'h1100);
      endcase
      step++;
    end
  endtask

  // Sequence
  int failures = 0;

  task automatic report();
    string verdict;
    for (int p = 0; p < PHASES; p++) begin
      for (int c = 0; c < CONTROLS; c++) begin
        verdict = (control_unknown[p][c] == 0 && cycles_checked[p] > 0) ? "pass" : "FAIL";
        if (verdict != "pass") failures++;
        $display("check %s: %s unknown in %0d of %0d cycles, first at cycle %0d, %s", phase_name[p], control_name[c],
                 control_unknown[p][c], cycles_checked[p], control_first[p][c], verdict);
      end
      for (int d = 0; d < DATA; d++) begin
        verdict = data_unknown[p][d] == 0 ? "pass" : "FAIL";
        if (verdict != "pass") failures++;
        $display("check %s: %s unknown in %0d of %0d cycles, first at cycle %0d, %s", phase_name[p], data_name[d],
                 data_unknown[p][d], data_valid[p][d], data_first[p][d], verdict);
      end
      verdict = (core_reset_edges[p] == core_reset_expected[p] && axi_reset_edges[p] == axi_reset_expected[p]) ?
                "pass" : "FAIL";
      if (verdict != "pass") failures++;
      $display("check %s: rst_n low at %0d clk edges, axi_rst_n low at %0d axi_clk edges, %s", phase_name[p],
               core_reset_edges[p], axi_reset_edges[p], verdict);

      // The phase must have exercised what it checks
      verdict = (records[p] > 0 && writes[p] > 0 && reads[p] > 0 && ready_cycles[p] > 0 && timeouts[p] == 0 &&
                 data_valid[p][0] > 0 && data_valid[p][1] > 0) ? "pass" : "FAIL";
      if (verdict != "pass") failures++;
      $display("check %s: activity %0d records, %0d writes, %0d reads, %0d dropped, %0d timed out, %0d cycles ready, %s",
               phase_name[p], records[p], writes[p], reads[p], dropped[p], timeouts[p], ready_cycles[p], verdict);
    end
    $display("summary %0d checks failed, %s", failures, failures == 0 ? "pass" : "FAIL");
  endtask

  initial begin : main
    longint mark;

    // Power-up: every register unknown, both resets low from the start
    wait (rst_n === 1'b1 && axi_rst_n === 1'b1);
    @(negedge clk);
    phase = 0;
    configure();
    traffic(cycle + RUN_CYCLES);

    // Core reset while records stream and transfers run
    @(posedge clk);
    phase = 1;
    core_reset_request = 1'b1;
    mark = cycle;
    traffic(mark + 2 * CORE_RESET_CYCLES + 8);
    configure();
    traffic(cycle + RUN_CYCLES);

    // AXI reset alone, the core keeps streaming
    @(posedge axi_clk);
    phase = 2;
    axi_reset_request = 1'b1;
    mark = cycle;
    traffic(mark + 4 * AXI_RESET_CYCLES + 8);
    traffic(cycle + RUN_CYCLES);

    @(negedge clk);
    report();
    $finish;
  end

endmodule
