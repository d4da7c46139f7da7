// Self-checking testbench of crux_pmu, one run per +test=NAME
`timescale 1ns/1ps

module crux_pmu_tb;

  import crux_pkg::*;
  import crux_model_pkg::*;

  localparam int MODE_DIRECT = 0;
  localparam int MODE_RANDOM = 1;
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_TIME_LO = 16'h0010;
  localparam logic [15:0] ADDR_TIME_HI = 16'h0014;
  localparam int FIELD_COUNT_LO = 'h00;
  localparam int FIELD_COUNT_HI = 'h04;
  localparam int FIELD_INTERVAL_LO = 'h08;
  localparam int FIELD_INTERVAL_HI = 'h0C;
  localparam int FIELD_SELECT = 'h10;
  localparam logic [15:0] PROBE_TAG = 16'hC0DE;
  localparam logic [47:0] FULL_SCALE = 48'hFFFF_FFFF_FFFF;

  // Clocks and resets
  real period_ns = 0.888889;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // Event inputs
  sched_bus_t bus [4] = '{default: '0};
  logic [31:0] shared_event = '0;

  // Trace port
  logic trace_valid;
  logic trace_ready = 1'b0;
  logic [127:0] trace_data;

  // AXI4-Lite master
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [15:0] axi_awaddr = '0;
  logic [2:0] axi_awprot = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b1;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [15:0] axi_araddr = '0;
  logic [2:0] axi_arprot = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  crux_pmu dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .axi_clk            (axi_clk),
    .axi_rst_n          (axi_rst_n),
    .sched0_issue_valid (bus[0].issue_valid),
    .sched0_issue_warp  (bus[0].issue_warp),
    .sched0_issue_pc    (bus[0].issue_pc),
    .sched0_issue_class (bus[0].issue_class),
    .sched0_warp_active (bus[0].warp_active),
    .sched0_warp_stall  (bus[0].warp_stall),
    .sched0_warp_ctx    (bus[0].warp_ctx),
    .sched0_event       (bus[0].event_bits),
    .sched0_event_warp  (bus[0].event_warp),
    .sched1_issue_valid (bus[1].issue_valid),
    .sched1_issue_warp  (bus[1].issue_warp),
    .sched1_issue_pc    (bus[1].issue_pc),
    .sched1_issue_class (bus[1].issue_class),
    .sched1_warp_active (bus[1].warp_active),
    .sched1_warp_stall  (bus[1].warp_stall),
    .sched1_warp_ctx    (bus[1].warp_ctx),
    .sched1_event       (bus[1].event_bits),
    .sched1_event_warp  (bus[1].event_warp),
    .sched2_issue_valid (bus[2].issue_valid),
    .sched2_issue_warp  (bus[2].issue_warp),
    .sched2_issue_pc    (bus[2].issue_pc),
    .sched2_issue_class (bus[2].issue_class),
    .sched2_warp_active (bus[2].warp_active),
    .sched2_warp_stall  (bus[2].warp_stall),
    .sched2_warp_ctx    (bus[2].warp_ctx),
    .sched2_event       (bus[2].event_bits),
    .sched2_event_warp  (bus[2].event_warp),
    .sched3_issue_valid (bus[3].issue_valid),
    .sched3_issue_warp  (bus[3].issue_warp),
    .sched3_issue_pc    (bus[3].issue_pc),
    .sched3_issue_class (bus[3].issue_class),
    .sched3_warp_active (bus[3].warp_active),
    .sched3_warp_stall  (bus[3].warp_stall),
    .sched3_warp_ctx    (bus[3].warp_ctx),
    .sched3_event       (bus[3].event_bits),
    .sched3_event_warp  (bus[3].event_warp),
    .shared_event       (shared_event),
    .trace_valid        (trace_valid),
    .trace_ready        (trace_ready),
    .trace_data         (trace_data),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_awprot         (axi_awprot),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_arprot         (axi_arprot),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           ()
  );

  // Clock generation. axi_clk toggles on every rising edge of clk, so its
  // rising edges fall on alternate rising edges of clk.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888889;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Run state
  string test_name = "";
  longint cycle = 0;
  longint axi_cycle = 0;
  longint watchdog_cycles = 100000;
  int errors = 0;
  crux_model model = null;
  int revision = 0;
  int counters = 0;
  bit final_revision = 1'b0;
  bit monitor_on = 1'b0;
  bit show_records = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s cycle %0d: %s", test_name, cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL: %s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // Signed 48-bit difference of two timestamps
  function automatic longint ts_difference(logic [47:0] a, logic [47:0] b);
    logic [47:0] difference;
    difference = a - b;
    return longint'($signed(difference));
  endfunction

  function automatic int counters_of(int source);
    return (source < 4) ? counters : SHARED_COUNTERS;
  endfunction

  function automatic logic [15:0] counter_address(int source, int counter, int field);
    return 16'((source + 1) << 12) + 16'h0100 + 16'(counter * 32) + 16'(field);
  endfunction

  function automatic logic [15:0] lost_address(int source);
    return 16'((source + 1) << 12);
  endfunction

  //--------------------------------------------------------------------
  // Stimulus state, written by the test thread between rising edges

  int sched_mode [4] = '{default: MODE_DIRECT};
  int shared_mode = MODE_DIRECT;
  bit quiet = 1'b0;
  sched_bus_t direct [4] = '{default: '0};
  logic [31:0] direct_shared = '0;

  // per-mille rates of the random generator
  int issue_rate [4] = '{default: 0};
  int event_rate [4] = '{default: 0};
  int stall_rate [4] = '{default: 0};
  int active_rate [4] = '{default: 0};
  int ctx_rate [4] = '{default: 0};
  logic [15:0] event_allow [4] = '{default: 16'hFFFF};
  bit stall_extremes = 1'b0;
  int shared_rate = 0;
  logic [31:0] shared_allow = 32'hFFFF_FFFF;

  int event_warp_fixed [4] = '{default: -1};
  logic [15:0] extra_event [4] = '{default: '0};
  logic [3:0] extra_event_warp [4] = '{default: '0};
  logic [31:0] extra_shared = '0;

  // Pulses on event bit PULSE_BIT of a scheduler (blaming pulse_warp) or of
  // shared_event, in every pulse_stride-th port cycle from pulse_from to
  // pulse_to
  localparam int PULSE_BIT = 13;
  longint pulse_from [SOURCES] = '{default: -1};
  longint pulse_to [SOURCES] = '{default: -1};
  int pulse_stride [SOURCES] = '{default: 1};
  logic [3:0] pulse_warp [4] = '{4'd3, 4'd6, 4'd9, 4'd12};

  // Random event bits 1 and 2 of every source, per mille, blaming pulse_warp
  int traffic_rate = 0;
  int shared_traffic_rate = 0;

  // One issue of pulse_warp at port cycle issue_at, with PC issue_at_pc
  longint issue_at [4] = '{default: -1};
  logic [47:0] issue_at_pc [4] = '{default: '0};

  bit probe_on [4] = '{default: 1'b0};
  logic [3:0] probe_warp [4] = '{default: 4'd0};

  int ready_mode = READY_HIGH;
  int ready_percent = 100;

  // generator state, owned by the cycle process
  logic [15:0] generator_active [4] = '{default: '0};
  logic [63:0] generator_stall [4] = '{default: '0};
  logic [31:0] generator_ctx [4] = '{default: '0};
  logic [31:0] generator_pc [4][16] = '{default: '{default: '0}};

  // Reset requests from the test thread, in absolute cycles
  longint core_reset_at = -1;
  int core_reset_length = 16;
  longint axi_reset_at = -1;
  int axi_reset_length = 8;
  bit reset_both = 1'b0;

  // Reset state, owned by the cycle process. Both resets are held from
  // time zero and released by the process.
  int core_reset_left = 24;
  longint core_fall_cycle = 0;
  longint core_rise_cycle = -1;
  int core_fall_axi_edges = 0;
  int core_rise_axi_edges = 1000;
  int core_resets = 0;
  int axi_reset_left = 12;
  longint axi_fall_axi_cycle = 0;
  longint axi_rise_axi_cycle = -1;
  bit axi_reset_sampled = 1'b1;
  bit axi_rst_n_last = 1'b0;
  int axi_resets = 0;

  //--------------------------------------------------------------------
  // AXI master

  int request_id = 0;
  bit request_write = 1'b0;
  bit request_read = 1'b0;
  logic [15:0] request_waddr = '0;
  logic [31:0] request_wdata = '0;
  logic [3:0] request_wstrb = 4'hF;
  logic [15:0] request_raddr = '0;
  logic [2:0] request_prot = '0;
  int request_aw_delay = 0;
  int request_w_delay = 0;
  int request_ar_delay = 0;
  int request_core_reset_offset = -1;
  int request_axi_reset_offset = -1;

  int done_id = 0;
  logic [1:0] result_bresp = '0;
  logic [1:0] result_bresp_expected = '0;
  logic [1:0] result_rresp = '0;
  logic [31:0] result_rdata = '0;
  longint result_start = -1;
  longint result_aw = -1;
  longint result_w = -1;
  longint result_ar = -1;
  longint result_b = -1;
  longint result_r = -1;
  longint result_aw_axi = -1;
  longint result_w_axi = -1;
  longint result_ar_axi = -1;
  longint result_start_axi = -1;
  longint result_b_axi = -1;
  longint result_r_axi = -1;
  int pending_at_accept [SOURCES] = '{default: 0};
  int pending_at_switch [SOURCES] = '{default: 0};
  bit result_dropped = 1'b0;
  bit result_core_reset = 1'b0;

  int taken_id = 0;
  bit master_busy = 1'b0;
  bit aw_left = 1'b0;
  bit w_left = 1'b0;
  bit ar_left = 1'b0;
  bit b_left = 1'b0;
  bit r_left = 1'b0;
  int aw_wait = 0;
  int w_wait = 0;
  int ar_wait = 0;
  longint response_from = 0;
  longint accept_from = 0;
  longint master_core_reset_at = -1;
  longint master_axi_reset_at = -1;
  bit hs_aw = 1'b0;
  bit hs_w = 1'b0;
  bit hs_ar = 1'b0;
  bit hs_b = 1'b0;
  bit hs_r = 1'b0;
  logic [1:0] sampled_bresp = '0;
  logic [1:0] sampled_rresp = '0;
  logic [31:0] sampled_rdata = '0;

  // Back-to-back writes. Each write is offered as soon as the one before it
  // has both channels accepted, so the slave takes it at the earliest edge
  // it can. An entry is not offered before its not_before cycle.
  localparam int SEQUENCE_MAX = 96;
  logic [15:0] sequence_address [SEQUENCE_MAX];
  logic [31:0] sequence_data [SEQUENCE_MAX];
  longint sequence_not_before [SEQUENCE_MAX];
  longint sequence_accepted [SEQUENCE_MAX];
  longint sequence_accepted_axi [SEQUENCE_MAX];
  longint sequence_answered [SEQUENCE_MAX];
  int sequence_length = 0;
  int sequence_next = 0;
  int sequence_done = 0;
  bit sequence_busy = 1'b0;
  bit sequence_offering = 1'b0;
  bit sequence_aw_taken = 1'b0;
  bit sequence_w_taken = 1'b0;
  longint sequence_offered_axi = 0;

  // One read that a sequence offers together with its entry sequence_read_with (-1 for none)
  int sequence_read_with = -1;
  logic [15:0] sequence_read_address = '0;
  bit sequence_read_offered = 1'b0;
  longint sequence_read_accepted = -1;
  longint sequence_read_accepted_axi = -1;
  longint sequence_read_answered = -1;
  logic [31:0] sequence_read_data = '0;
  logic [1:0] sequence_read_response = '0;
  bit sequence_read_late = 1'b0;

  // Cycle of the last STATUS read that returned DRAINED, until profiling is
  // enabled again or the core is reset
  longint drained_mark = -1;

  function automatic string axi_history();
    return $sformatf("axi_clk cycle %0d: last transfer started %0d, aw %0d, w %0d, ar %0d, b %0d, r %0d, dropped %0d; AXI reset %0d to %0d",
                     axi_cycle, result_start_axi, result_aw_axi, result_w_axi, result_ar_axi, result_b_axi, result_r_axi,
                     result_dropped, axi_fall_axi_cycle, axi_rise_axi_cycle);
  endfunction

  // Handshakes are sampled in the clk cycle before an axi_clk rising edge
  // and acted on in the clk cycle after it, so nothing the bench drives
  // changes near an edge.
  function automatic void axi_pre_edge();
    bit reset_coming;
    reset_coming = !axi_rst_n;
    hs_aw = axi_awvalid && axi_awready && !reset_coming;
    hs_w = axi_wvalid && axi_wready && !reset_coming;
    hs_ar = axi_arvalid && axi_arready && !reset_coming;
    hs_b = axi_bvalid && axi_bready && !reset_coming;
    hs_r = axi_rvalid && axi_rready && !reset_coming;
    sampled_bresp = axi_bresp;
    sampled_rresp = axi_rresp;
    sampled_rdata = axi_rdata;
    if (!monitor_on) return;

    if (axi_reset_sampled) begin
      if (axi_bvalid || axi_rvalid)
        fail("bvalid or rvalid high after an edge that sampled axi_rst_n low");
      if (axi_awready || axi_wready || axi_arready)
        fail("AXI ready high during axi_rst_n");
    end
    if (!rst_n && core_fall_axi_edges >= 2 && (axi_awready || axi_wready || axi_arready))
      fail("AXI ready high while the core domain is in reset");
    if (axi_reset_sampled || !axi_rst_n) return;

    if (axi_bvalid && !(master_busy && b_left && !aw_left && !w_left) &&
        !(sequence_busy && sequence_done < sequence_next))
      fail({"bvalid without a write waiting for its response, ", axi_history()});
    if (axi_rvalid && !(master_busy && r_left && !ar_left) && !sequence_read_waiting())
      fail({"rvalid without a read waiting for its response, ", axi_history()});
  endfunction

  function automatic void axi_post_edge();
    axi_cycle++;
    axi_reset_sampled = !axi_rst_n;
    if (!rst_n) begin
      core_fall_axi_edges++;
      core_rise_axi_edges = 0;
    end else begin
      core_fall_axi_edges = 0;
      core_rise_axi_edges++;
    end

    // handshakes at the edge just passed
    if (sequence_busy) begin
      sequence_handshakes();
      hs_aw = 1'b0;
      hs_w = 1'b0;
      hs_ar = 1'b0;
      hs_b = 1'b0;
      hs_r = 1'b0;
    end
    if (hs_aw) begin
      axi_awvalid = 1'b0;
      aw_left = 1'b0;
      result_aw = cycle;
      result_aw_axi = axi_cycle;
      response_from = axi_cycle;
    end
    if (hs_w) begin
      if (model != null && model.decode(request_waddr).kind == KIND_CTRL)
        for (int s = 0; s < SOURCES; s++) pending_at_accept[s] = model.pending_count(s);
      axi_wvalid = 1'b0;
      w_left = 1'b0;
      result_w = cycle;
      result_w_axi = axi_cycle;
      response_from = axi_cycle;
    end
    if (hs_ar) begin
      axi_arvalid = 1'b0;
      ar_left = 1'b0;
      result_ar = cycle;
      result_ar_axi = axi_cycle;
      response_from = axi_cycle;
    end
    if (hs_b) begin
      b_left = 1'b0;
      result_bresp = sampled_bresp;
      result_b = cycle;
      result_b_axi = axi_cycle;
      if (model != null && !result_core_reset) begin
        result_bresp_expected = model.write(request_waddr, request_wdata, request_wstrb);
        if (model.decode(request_waddr).kind == KIND_LOST && request_wstrb == 4'hF)
          discards[model.decode(request_waddr).source] = 0;
        if (model.decode(request_waddr).kind == KIND_CTRL)
          for (int s = 0; s < SOURCES; s++) pending_at_switch[s] = model.pending_count(s);
      end
    end
    if (hs_r) begin
      r_left = 1'b0;
      result_rresp = sampled_rresp;
      result_rdata = sampled_rdata;
      result_r = cycle;
      result_r_axi = axi_cycle;
    end
    hs_aw = 1'b0;
    hs_w = 1'b0;
    hs_ar = 1'b0;
    hs_b = 1'b0;
    hs_r = 1'b0;

    // AXI reset
    if (axi_reset_left > 0) begin
      axi_reset_left--;
      if (axi_reset_left == 0) begin
        axi_rst_n = 1'b1;
        axi_rise_axi_cycle = axi_cycle;
      end
    end else if (axi_cycle == axi_reset_at || axi_cycle == master_axi_reset_at) begin
      axi_rst_n = 1'b0;
      axi_reset_left = axi_reset_length;
      axi_fall_axi_cycle = axi_cycle;
      axi_resets++;
      if (reset_both) master_core_reset_at = cycle;
    end
    if (!axi_rst_n) begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      if (master_busy) begin
        result_dropped = 1'b1;
        aw_left = 1'b0;
        w_left = 1'b0;
        ar_left = 1'b0;
        b_left = 1'b0;
        r_left = 1'b0;
      end
    end

    // a core reset stretches the response and acceptance limits
    if (!rst_n || core_rise_axi_edges <= 8) begin
      response_from = axi_cycle;
      accept_from = axi_cycle;
    end

    // new request
    if (!master_busy && !sequence_busy && request_id != taken_id && axi_rst_n && axi_rst_n_last) begin
      taken_id = request_id;
      if (request_write && {request_waddr[15:2], 2'b00} == ADDR_CTRL && request_wdata[0]) drained_mark = -1;
      master_busy = 1'b1;
      aw_left = request_write;
      w_left = request_write;
      b_left = request_write;
      ar_left = request_read;
      r_left = request_read;
      aw_wait = request_aw_delay;
      w_wait = request_w_delay;
      ar_wait = request_ar_delay;
      result_start = cycle;
      result_start_axi = axi_cycle;
      result_aw = -1;
      result_w = -1;
      result_ar = -1;
      result_b = -1;
      result_r = -1;
      result_b_axi = -1;
      result_r_axi = -1;
      result_aw_axi = -1;
      result_w_axi = -1;
      result_ar_axi = -1;
      result_dropped = 1'b0;
      result_core_reset = 1'b0;
      result_bresp = 2'bxx;
      result_bresp_expected = 2'b00;
      result_rresp = 2'bxx;
      result_rdata = 'x;
      accept_from = axi_cycle;
      response_from = axi_cycle;
      master_core_reset_at = (request_core_reset_offset >= 0) ? cycle + request_core_reset_offset : -1;
      master_axi_reset_at = (request_axi_reset_offset >= 0) ? axi_cycle + 1 + request_axi_reset_offset : -1;
    end

    if (master_busy && axi_rst_n) begin
      if (aw_left && !axi_awvalid) begin
        if (aw_wait == 0) begin
          axi_awvalid = 1'b1;
          axi_awaddr = request_waddr;
          axi_awprot = request_prot;
        end else aw_wait--;
      end
      if (w_left && !axi_wvalid) begin
        if (w_wait == 0) begin
          axi_wvalid = 1'b1;
          axi_wdata = request_wdata;
          axi_wstrb = request_wstrb;
        end else w_wait--;
      end
      if (ar_left && !axi_arvalid) begin
        if (ar_wait == 0) begin
          axi_arvalid = 1'b1;
          axi_araddr = request_raddr;
          axi_arprot = request_prot;
        end else ar_wait--;
      end
    end

    // limits on acceptance and response
    if (master_busy && monitor_on) begin
      if ((aw_left || w_left || ar_left) && axi_cycle - accept_from > 64)
        fail("AXI transfer not accepted within 64 axi_clk cycles");
      if (!aw_left && !w_left && !ar_left && (b_left || r_left) && axi_cycle - response_from >= 16)
        fail($sformatf("no AXI response within 16 axi_clk cycles of the last handshake (address %04h)",
                       b_left ? request_waddr : request_raddr));
    end

    if (master_busy && !aw_left && !w_left && !ar_left && !b_left && !r_left) begin
      master_busy = 1'b0;
      done_id = taken_id;
    end
    sequence_offer();
    axi_rst_n_last = axi_rst_n;
  endfunction

  function automatic void sequence_handshakes();
    int entry;
    if (hs_aw) begin
      axi_awvalid = 1'b0;
      sequence_aw_taken = 1'b1;
    end
    if (hs_w) begin
      axi_wvalid = 1'b0;
      sequence_w_taken = 1'b1;
    end
    if (sequence_offering && sequence_aw_taken && sequence_w_taken) begin
      sequence_accepted[sequence_next] = cycle;
      sequence_accepted_axi[sequence_next] = axi_cycle;
      sequence_offering = 1'b0;
      sequence_next++;
    end
    if (hs_b) begin
      entry = sequence_done;
      if (entry >= sequence_next) begin
        fail({"write response before the write was accepted, ", axi_history()});
      end else begin
        if (sampled_bresp !== 2'b00)
          fail($sformatf("write %04h of a sequence answered %b", sequence_address[entry], sampled_bresp));
        if (model != null) void'(model.write(sequence_address[entry], sequence_data[entry], 4'hF));
        sequence_answered[entry] = cycle;
        sequence_done++;
      end
    end
    if (hs_ar) begin
      if (sequence_read_offered && sequence_read_accepted < 0) begin
        axi_arvalid = 1'b0;
        sequence_read_accepted = cycle;
        sequence_read_accepted_axi = axi_cycle;
      end else fail("read address taken during a write sequence without one offered");
    end
    if (hs_r) begin
      if (sequence_read_waiting()) begin
        sequence_read_answered = cycle;
        sequence_read_data = sampled_rdata;
        sequence_read_response = sampled_rresp;
      end else fail("read response during a write sequence without a read waiting");
    end
  endfunction

  function automatic bit sequence_read_waiting();
    return sequence_busy && sequence_read_accepted >= 0 && sequence_read_answered < 0;
  endfunction

  function automatic void sequence_offer();
    if (!sequence_busy) return;
    if (!axi_rst_n) begin
      fail("bench: AXI reset during a write sequence");
      sequence_busy = 1'b0;
      return;
    end
    if (!sequence_offering && sequence_next < sequence_length && cycle >= sequence_not_before[sequence_next]) begin
      axi_awvalid = 1'b1;
      axi_awaddr = sequence_address[sequence_next];
      axi_awprot = '0;
      axi_wvalid = 1'b1;
      axi_wdata = sequence_data[sequence_next];
      axi_wstrb = 4'hF;
      sequence_offering = 1'b1;
      sequence_aw_taken = 1'b0;
      sequence_w_taken = 1'b0;
      sequence_offered_axi = axi_cycle;
      if (sequence_address[sequence_next] == ADDR_CTRL && sequence_data[sequence_next][0]) drained_mark = -1;
      if (sequence_next == sequence_read_with && !sequence_read_offered) begin
        axi_arvalid = 1'b1;
        axi_araddr = sequence_read_address;
        axi_arprot = '0;
        sequence_read_offered = 1'b1;
      end
    end
    if (monitor_on && sequence_offering && axi_cycle - sequence_offered_axi > 64)
      fail("AXI write of a sequence not accepted within 64 axi_clk cycles");
    if (monitor_on && sequence_done < sequence_next && axi_cycle - sequence_accepted_axi[sequence_done] >= 16)
      fail($sformatf("no AXI response within 16 axi_clk cycles of the last handshake (address %04h)",
                     sequence_address[sequence_done]));
    if (monitor_on && sequence_read_waiting() && !sequence_read_late && axi_cycle - sequence_read_accepted_axi >= 16) begin
      sequence_read_late = 1'b1;
      fail($sformatf("no AXI response within 16 axi_clk cycles of the last handshake (read %04h accepted at cycle %0d, %0d writes accepted since)",
                     sequence_read_address, sequence_read_accepted, sequence_writes_after_read()));
    end
    if (sequence_done == sequence_length && (!sequence_read_offered || sequence_read_answered >= 0)) sequence_busy = 1'b0;
  endfunction

  function automatic int sequence_writes_after_read();
    int total = 0;
    for (int entry = 0; entry < sequence_next; entry++)
      if (sequence_accepted[entry] > sequence_read_accepted) total++;
    return total;
  endfunction

  //--------------------------------------------------------------------
  // Core reset

  function automatic void core_reset_control();
    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_n = 1'b1;
        core_rise_cycle = cycle;
      end
    end else if (cycle == core_reset_at || cycle == master_core_reset_at) begin
      rst_n = 1'b0;
      core_reset_left = core_reset_length;
      core_fall_cycle = cycle;
      core_resets++;
      drained_mark = -1;
      if (master_busy) result_core_reset = 1'b1;
    end
    if (!rst_n && master_busy) result_core_reset = 1'b1;
  endfunction

  //--------------------------------------------------------------------
  // Event generator

  function automatic logic [3:0] stall_reason();
    if (stall_extremes) return ($urandom_range(1) == 1) ? 4'd15 : 4'd1;
    return 4'($urandom_range(1, 15));
  endfunction

  function automatic sched_bus_t random_bus(int s);
    sched_bus_t value;
    logic [15:0] changed;
    int w;
    changed = '0;

    if ($urandom_range(999) < active_rate[s]) begin
      w = $urandom_range(15);
      if (!(probe_on[s] && w == int'(probe_warp[s]))) begin
        generator_active[s][w] = ~generator_active[s][w];
        changed[w] = 1'b1;
        if (!generator_active[s][w]) generator_stall[s][4*w +: 4] = 4'd0;
      end
    end
    if ($urandom_range(999) < ctx_rate[s]) begin
      w = $urandom_range(15);
      if (!(probe_on[s] && w == int'(probe_warp[s]))) begin
        generator_ctx[s][2*w +: 2] = 2'($urandom_range(3));
        changed[w] = 1'b1;
      end
    end
    for (int i = 0; i < WARPS; i++)
      if (generator_active[s][i] && $urandom_range(999) < stall_rate[s])
        generator_stall[s][4*i +: 4] = ($urandom_range(1) == 1) ? stall_reason() : 4'd0;

    value = '0;
    value.warp_active = generator_active[s];
    value.warp_stall = generator_stall[s];
    value.warp_ctx = generator_ctx[s];
    value.issue_warp = bus[s].issue_warp;
    value.issue_pc = bus[s].issue_pc;
    value.issue_class = bus[s].issue_class;
    value.event_warp = bus[s].event_warp;

    if ($urandom_range(999) < issue_rate[s]) begin
      w = $urandom_range(15);
      if (generator_active[s][w] && !changed[w]) begin
        generator_pc[s][w] = generator_pc[s][w] + 32'd4;
        value.issue_valid = 1'b1;
        value.issue_warp = 4'(w);
        value.issue_class = 3'($urandom_range(7));
        value.issue_pc = {4'hA, 4'(s), 4'(w), 4'h0, generator_pc[s][w]};
      end
    end
    if ($urandom_range(999) < event_rate[s] && event_allow[s] != '0) begin
      for (int tries = 0; tries < 3; tries++) begin
        int index = $urandom_range(15);
        if (event_allow[s][index]) value.event_bits[index] = 1'b1;
      end
      value.event_warp = (event_warp_fixed[s] >= 0) ? 4'(event_warp_fixed[s]) : 4'($urandom_range(15));
    end
    return value;
  endfunction

  function automatic logic [31:0] random_shared();
    logic [31:0] value;
    value = '0;
    for (int k = 0; k < SHARED_EVENTS; k++)
      if (shared_allow[k] && $urandom_range(999) < shared_rate) value[k] = 1'b1;
    return value;
  endfunction

  function automatic bit pulse_now(int source);
    return cycle >= pulse_from[source] && cycle <= pulse_to[source] &&
           (cycle - pulse_from[source]) % pulse_stride[source] == 0;
  endfunction

  // Quiet holds the slots and PCs and drops everything that can count, so
  // a change of CTRL.ENABLE lands where no event is at the ports.
  function automatic void drive_ports();
    sched_bus_t value;
    for (int s = 0; s < 4; s++) begin
      if (quiet) begin
        value = bus[s];
        value.issue_valid = 1'b0;
        value.event_bits = '0;
        value.warp_stall = '0;
        value.warp_active = '0;
      end else begin
        value = (sched_mode[s] == MODE_RANDOM) ? random_bus(s) : direct[s];
        if (probe_on[s] && value.warp_active[probe_warp[s]]) begin
          value.issue_valid = 1'b1;
          value.issue_warp = probe_warp[s];
          value.issue_pc = {PROBE_TAG, 32'(cycle)};
          value.issue_class = 3'(cycle);
        end
        if (extra_event[s] != '0) begin
          value.event_bits = value.event_bits | extra_event[s];
          value.event_warp = extra_event_warp[s];
        end
        if (traffic_rate > 0) begin
          value.event_bits[1] = $urandom_range(999) < traffic_rate;
          value.event_bits[2] = $urandom_range(999) < traffic_rate;
          value.event_warp = pulse_warp[s];
        end
        if (pulse_now(s)) begin
          value.event_bits[PULSE_BIT] = 1'b1;
          value.event_warp = pulse_warp[s];
        end
        if (cycle == issue_at[s]) begin
          value.issue_valid = 1'b1;
          value.issue_warp = pulse_warp[s];
          value.issue_pc = issue_at_pc[s];
        end
      end
      bus[s] = value;
    end
    if (quiet) shared_event = '0;
    else begin
      shared_event = ((shared_mode == MODE_RANDOM) ? random_shared() : direct_shared) | extra_shared;
      if (shared_traffic_rate > 0) begin
        shared_event[1] = $urandom_range(999) < shared_traffic_rate;
        shared_event[2] = $urandom_range(999) < shared_traffic_rate;
      end
      if (pulse_now(SHARED_SOURCE)) shared_event[PULSE_BIT] = 1'b1;
    end
  endfunction

  //--------------------------------------------------------------------
  // Trace monitor and record checks

  bit loss_allowed = 1'b0;

  // Records of scenarios checked without the model, with their arrival cycles
  bit observing = 1'b0;
  logic [127:0] observed_record [$];
  longint observed_cycle [$];
  bit offset_known = 1'b0;
  logic [47:0] ts_offset = '0;
  bit prior_valid = 1'b0;
  logic [47:0] prior_ts = '0;
  logic [2:0] prior_source = '0;
  bit trace_held = 1'b0;
  logic [127:0] trace_held_data = '0;
  bit transfer = 1'b0;
  logic [127:0] transfer_data = '0;
  longint records_seen = 0;
  longint first_record_cycle [SOURCES] = '{default: -1};
  longint final_record_cycle [SOURCES] = '{default: -1};
  longint source_records [SOURCES] = '{default: 0};
  longint discards [SOURCES] = '{default: 0};
  bit accumulated_lost [SOURCES][MAX_COUNTERS] = '{default: '{default: 1'b0}};
  crux_arrival_log arrivals [SOURCES];
  longint queue_losses = 0;
  longint zero_pc_records [4] = '{default: 0};
  longint lost_records = 0;
  longint valid_cycles = 0;
  bit wrap_seen = 1'b0;
  logic [47:0] blame_pc_a [4] = '{default: '0};
  logic [47:0] blame_pc_b [4] = '{default: '0};
  longint blame_a [4] = '{default: 0};
  longint blame_b [4] = '{default: 0};
  int latency_max = -1;
  int latency_samples = 0;
  bit reset_clear_pending = 1'b0;

  // timestamp checks tied to the next learnt offset
  bit time_check_pending = 1'b0;
  logic [47:0] time_check_value = '0;
  longint time_check_first = 0;
  longint time_check_last = 0;
  bit reset_time_check_pending = 1'b0;
  longint reset_time_rise = 0;

  // Cycles without a record while the workload's rate is measured
  bit measuring = 1'b0;
  longint gap_cycles [$];

  function automatic void trace_monitor();
    bit reset_window;
    transfer = 1'b0;
    reset_window = core_resets > 0 && (!rst_n || cycle <= core_rise_cycle + 1) && cycle >= core_fall_cycle;

    if (monitor_on) begin
      if (trace_held && !reset_window) begin
        if (!trace_valid) fail("trace_valid fell without a transfer");
        else if (trace_data !== trace_held_data) fail("trace_data changed while trace_ready was low");
      end
      if (core_resets > 0 && !rst_n && cycle >= core_fall_cycle + 3 && trace_valid !== 1'b0)
        fail("trace_valid high during the core reset");
      if (rst_n && trace_valid !== 1'b0 && trace_valid !== 1'b1)
        fail("trace_valid unknown");
    end
    if (reset_clear_pending && cycle >= core_fall_cycle + 3) begin
      reset_clear_pending = 1'b0;
      clear_expectations();
    end

    case (ready_mode)
      READY_HIGH: trace_ready = 1'b1;
      READY_LOW: trace_ready = 1'b0;
      default: trace_ready = ($urandom_range(99) < ready_percent);
    endcase

    if (monitor_on && trace_valid === 1'b1) valid_cycles++;
    if (measuring && trace_valid !== 1'b1) gap_cycles.push_back(cycle);
    if (monitor_on && trace_valid === 1'b1 && trace_ready) begin
      transfer = 1'b1;
      transfer_data = trace_data;
    end
    trace_held = monitor_on && trace_valid === 1'b1 && !trace_ready;
    trace_held_data = trace_data;
  endfunction

  function automatic void clear_expectations();
    if (model != null) model.clear_expected();
    offset_known = 1'b0;
    prior_valid = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      discards[s] = 0;
      arrivals[s].clear();
      for (int n = 0; n < MAX_COUNTERS; n++) accumulated_lost[s][n] = 1'b0;
    end
  endfunction

  function automatic void learn_offset(logic [127:0] record);
    int best;
    best = -1;
    for (int s = 0; s < SOURCES; s++)
      if (model.expected[s].size() > 0)
        if (best < 0 || model.expected[s].head().cycle < model.expected[best].head().cycle) best = s;
    if (best < 0) return;
    ts_offset = record[127:80] - 48'(model.expected[best].head().cycle);
    offset_known = 1'b1;
    $display("cycle %0d: timestamp offset %012h learnt from the first record", cycle, ts_offset);

    if (time_check_pending) begin
      longint at;
      time_check_pending = 1'b0;
      at = ts_difference(time_check_value, ts_offset);
      if (at < time_check_first || at > time_check_last)
        fail($sformatf("TIME write: value %012h belongs to port cycle %0d, expected %0d to %0d",
                       time_check_value, at, time_check_first, time_check_last));
    end
    if (reset_time_check_pending) begin
      logic [47:0] at_rise;
      longint behind;
      reset_time_check_pending = 1'b0;
      at_rise = ts_offset + 48'(reset_time_rise);
      behind = -longint'($signed(at_rise));
      if (behind < -2 || behind > 8)
        fail($sformatf("timestamp %0d at the end of the core reset, expected about zero",
                       $signed(at_rise)));
    end
  endfunction

  function automatic void note_latency(sample_t sample, logic [127:0] record);
    int latency;
    if (sample.source >= 4 || record[79:64] != PROBE_TAG || sample.delay != 0) return;
    latency = int'(record[63:32] - 32'(sample.overflow_cycle));
    latency_samples++;
    if (latency > latency_max) latency_max = latency;
  endfunction

  function automatic int scheduler_outstanding();
    return model.expected[0].size() + model.expected[1].size() + model.expected[2].size() + model.expected[3].size();
  endfunction

  // Whether the head of a source's queue carries this timestamp
  function automatic bit explained(int source, logic [47:0] ts);
    return model.expected[source].size() > 0 && ts_offset + 48'(model.expected[source].head().cycle) == ts;
  endfunction

  // The sample buffer of a scheduler source holds 128 records. The
  // shared-unit source has only its merge queue.
  function automatic int buffer_depth(int source);
    return (source < 4) ? 128 : SHARED_QUEUE_DEPTH;
  endfunction

  // A sample missing from the trace port was discarded at its pick, which
  // is only allowed while its buffer was full. Every record in that buffer
  // was picked earlier and had not reached the trace port at the pick, so
  // fewer such records than the depth proves a wrong loss.
  function automatic void lose_sample(sample_t sample);
    int held;
    int s;
    s = int'(sample.source);
    held = arrivals[s].in_flight(sample.cycle, sample.cycle + 4);
    accumulated_lost[s][sample.counter] = 1'b1;
    discards[s]++;
    if (!loss_allowed && s < 4)
      fail($sformatf("expected record missing: %s", record_text(record_bits(sample, ts_offset + 48'(sample.cycle)))));
    else if (held < buffer_depth(s))
      fail($sformatf("sample discarded with only %0d earlier records of its source in flight: %s",
                     held, record_text(record_bits(sample, ts_offset + 48'(sample.cycle)))));
    else if (!loss_allowed) queue_losses++;
  endfunction

  // A record arrived ahead of expected ones, which are taken as discarded
  function automatic void skip_missing(logic [127:0] record);
    longint at;
    at = ts_difference(record[127:80], ts_offset);
    for (int s = 0; s < SOURCES; s++)
      while (model.expected[s].size() > 0 &&
             (model.expected[s].head().cycle < at || (model.expected[s].head().cycle == at && s < int'(record[18:16]))))
        lose_sample(model.expected[s].pop());
  endfunction

  // Samples whose records are overdue, once every source is quiet
  function automatic void resolve_overdue(longint age);
    for (int s = 0; s < SOURCES; s++)
      while (model.expected[s].size() > 0 && model.expected[s].head().cycle + 4 < cycle - age)
        lose_sample(model.expected[s].pop());
  endfunction

  function automatic void check_order(logic [127:0] record);
    logic [47:0] ts;
    ts = record[127:80];
    if (prior_valid && prior_ts[47] && !ts[47]) wrap_seen = 1'b1;
    if (prior_valid && !(ts_before(prior_ts, ts) || (prior_ts == ts && prior_source < record[18:16])))
      fail($sformatf("record order: ts %012h source %0d after ts %012h source %0d",
                     ts, record[18:16], prior_ts, prior_source));
    prior_valid = 1'b1;
    prior_ts = ts;
    prior_source = record[18:16];
  endfunction

  function automatic void check_record(logic [127:0] record);
    sample_t sample;
    logic [127:0] wanted;
    logic [47:0] ts;
    int source;

    records_seen++;
    if (show_records) $display("cycle %0d: record %s", cycle, record_text(record));
    ts = record[127:80];
    source = int'(record[18:16]);
    if (source < SOURCES) begin
      if (first_record_cycle[source] < 0) first_record_cycle[source] = cycle;
      final_record_cycle[source] = cycle;
      source_records[source]++;
    end
    if (record[6:0] != 7'd0) fail("reserved record bits set");
    if (drained_mark >= 0 && cycle > drained_mark)
      fail($sformatf("record after STATUS.DRAINED was read set at cycle %0d: %s", drained_mark, record_text(record)));
    if (observing) begin
      check_order(record);
      observed_record.push_back(record);
      observed_cycle.push_back(cycle);
      return;
    end
    if (record[13]) lost_records++;
    if (source < 4) begin
      if (record[79:32] == '0) zero_pc_records[source]++;
      if (record[79:32] == blame_pc_a[source]) blame_a[source]++;
      if (record[79:32] == blame_pc_b[source]) blame_b[source]++;
    end
    if (model == null) begin
      fail({"record before the bench knows the revision: ", record_text(record)});
      return;
    end
    if (!offset_known) learn_offset(record);
    if (!offset_known) begin
      fail({"record while none is expected: ", record_text(record)});
      return;
    end

    check_order(record);

    if (!loss_allowed) begin
      int best = -1;
      for (int s = 0; s < SOURCES; s++)
        if (model.expected[s].size() > 0)
          if (best < 0 || model.expected[s].head().cycle < model.expected[best].head().cycle) best = s;
      if (best < 0) begin
        fail({"record while none is expected: ", record_text(record)});
        return;
      end
      if (!(best == source && explained(best, ts)) && source < SOURCES &&
          model.expected[source].holds(ts_difference(ts, ts_offset))) begin
        skip_missing(record);
        best = source;
      end
      sample = model.expected[best].pop();
      sample.lost = sample.lost | accumulated_lost[sample.source][sample.counter];
      accumulated_lost[sample.source][sample.counter] = 1'b0;
    end else begin
      if (source >= SOURCES) begin
        fail({"record with a bad source: ", record_text(record)});
        return;
      end
      while (model.expected[source].size() > 0 &&
             ts_before(ts_offset + 48'(model.expected[source].head().cycle), ts))
        lose_sample(model.expected[source].pop());
      if (model.expected[source].size() == 0 ||
          ts_offset + 48'(model.expected[source].head().cycle) != ts) begin
        fail({"record that no sample of its source explains: ", record_text(record)});
        return;
      end
      sample = model.expected[source].pop();
      sample.lost = sample.lost | accumulated_lost[source][sample.counter];
      accumulated_lost[source][sample.counter] = 1'b0;
    end

    arrivals[sample.source].push(sample.cycle, cycle);
    wanted = record_bits(sample, ts_offset + 48'(sample.cycle));
    if (record !== wanted) begin
      fail($sformatf("record mismatch\n    seen     %s\n    expected %s", record_text(record), record_text(wanted)));
    end
    note_latency(sample, record);
  endfunction

  //--------------------------------------------------------------------
  // The cycle process

  always @(negedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL: %s watchdog expired at cycle %0d", test_name, cycle);
      $finish;
    end
    if (axi_clk) axi_post_edge();
    else axi_pre_edge();
    core_reset_control();
    trace_monitor();
    drive_ports();
    if (model != null) begin
      if (!rst_n) model.reset();
      else model.step(cycle, bus, shared_event);
    end
    if (!rst_n && cycle == core_fall_cycle && core_resets > 0) reset_clear_pending = 1'b1;
    if (transfer) check_record(transfer_data);
  end

  //--------------------------------------------------------------------
  // Test thread helpers

  task automatic tick(int cycles_to_wait = 1);
    repeat (cycles_to_wait) begin
      @(posedge clk);
      for (int s = 0; s < 4; s++) begin
        direct[s].issue_valid = 1'b0;
        direct[s].event_bits = '0;
        extra_event[s] = '0;
      end
      direct_shared = '0;
      extra_shared = '0;
    end
  endtask

  task automatic axi_run();
    request_id++;
    while (done_id != request_id) @(posedge clk);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           output logic [1:0] response, input logic [3:0] strobe = 4'hF);
    request_write = 1'b1;
    request_read = 1'b0;
    request_waddr = address;
    request_wdata = data;
    request_wstrb = strobe;
    request_prot = 3'($urandom_range(7));
    request_aw_delay = $urandom_range(2);
    request_w_delay = $urandom_range(2);
    axi_run();
    response = result_bresp;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    request_write = 1'b0;
    request_read = 1'b1;
    request_raddr = address;
    request_prot = 3'($urandom_range(7));
    request_ar_delay = $urandom_range(1);
    axi_run();
    data = result_rdata;
    response = result_rresp;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axi_write(address, data, response, strobe);
    if (response !== result_bresp_expected)
      fail($sformatf("write %04h strobe %h: response %b, expected %b", address, strobe, response, result_bresp_expected));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== 2'b00) fail($sformatf("read %04h: response %b", address, response));
  endtask

  task automatic reg_check(input logic [15:0] address);
    logic [31:0] data;
    logic [31:0] wanted;
    reg_read(address, data);
    wanted = model.read(address);
    if (data !== wanted) fail($sformatf("read %04h: %08h, expected %08h", address, data, wanted));
  endtask

  // SELECT value with every slot in the mask, which the base revision reads as zero
  function automatic logic [31:0] all_slots(logic [5:0] code);
    return {12'd0, 4'hF, 10'd0, code};
  endfunction

  task automatic write_pair(int source, int counter, int field, logic [47:0] value);
    reg_write(counter_address(source, counter, field), value[31:0]);
    reg_write(counter_address(source, counter, field + 4), {16'd0, value[47:32]});
  endtask

  // A period of P events: COUNT and INTERVAL both 2^48 - P
  task automatic configure(int source, int counter, logic [5:0] code, longint period, logic [3:0] mask = 4'hF);
    logic [47:0] start;
    start = 48'(-period);
    write_pair(source, counter, FIELD_COUNT_LO, start);
    write_pair(source, counter, FIELD_INTERVAL_LO, start);
    reg_write(counter_address(source, counter, FIELD_SELECT), {12'd0, mask, 10'd0, code});
  endtask

  task automatic check_counter(int source, int counter);
    reg_check(counter_address(source, counter, FIELD_COUNT_LO));
    reg_check(counter_address(source, counter, FIELD_COUNT_HI));
    reg_check(counter_address(source, counter, FIELD_INTERVAL_LO));
    reg_check(counter_address(source, counter, FIELD_INTERVAL_HI));
    reg_check(counter_address(source, counter, FIELD_SELECT));
  endtask

  task automatic check_counters();
    for (int s = 0; s < SOURCES; s++)
      for (int n = 0; n < counters_of(s); n++)
        if (model.event_code[s][n] != EVENT_OFF || model.count[s][n] != '0 || model.interval[s][n] != '0)
          check_counter(s, n);
  endtask

  task automatic check_all_registers();
    reg_check(ADDR_ID);
    reg_check(ADDR_CTRL);
    for (int s = 0; s < SOURCES; s++) begin
      reg_check(lost_address(s));
      for (int n = 0; n < counters_of(s); n++) check_counter(s, n);
    end
  endtask

  task automatic set_profiling(bit on, int lead = 8);
    quiet = 1'b1;
    tick(lead);
    request_write = 1'b1;
    request_read = 1'b0;
    request_waddr = ADDR_CTRL;
    request_wdata = {31'd0, on};
    request_wstrb = 4'hF;
    request_aw_delay = 0;
    request_w_delay = 0;
    axi_run();
    if (result_bresp !== 2'b00) fail($sformatf("CTRL write answered %b", result_bresp));
    tick(16);
    quiet = 1'b0;
  endtask

  task automatic read_status(output bit drained);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    drained = data[0];
    if (drained) drained_mark = result_r;
    if (data[31:1] != '0) fail($sformatf("STATUS reserved bits %08h", data));
    if (drained && model.enabled) fail("STATUS.DRAINED set while profiling is enabled");
    if (drained && !loss_allowed && (scheduler_outstanding() > 0 || model.any_pending()))
      fail($sformatf("STATUS.DRAINED set with %0d scheduler records still expected", scheduler_outstanding()));
  endtask

  // Polls STATUS until DRAINED. Under buffer loss the samples still
  // expected at that point were discarded.
  task automatic wait_drained(int limit);
    bit drained;
    longint start;
    start = cycle;
    drained = 1'b0;
    while (!drained) begin
      read_status(drained);
      if (!drained && cycle - start > limit) begin
        fail($sformatf("STATUS.DRAINED not set within %0d cycles, %0d records still expected",
                       limit, model.outstanding()));
        return;
      end
    end
    resolve_overdue(-1000);
  endtask

  task automatic check_lost_registers();
    logic [31:0] data;
    longint wanted;
    for (int s = 0; s < SOURCES; s++) begin
      reg_read(lost_address(s), data);
      wanted = longint'(model.lost_count[s]) + discards[s];
      if (longint'(data) != wanted)
        fail($sformatf("LOST of source %0d is %0d, expected %0d (%0d in the model, %0d discarded at a full buffer)",
                       s, data, wanted, model.lost_count[s], discards[s]));
    end
  endtask

  task automatic stop_and_check(int limit = 4000);
    set_profiling(1'b0);
    wait_drained(limit);
    check_lost_registers();
    check_counters();
  endtask

  task automatic read_time(output logic [47:0] value, output longint first, output longint last);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(ADDR_TIME_LO, low);
    first = result_start;
    last = result_r + 2;
    reg_read(ADDR_TIME_HI, high);
    if (high[31:16] != '0) fail($sformatf("TIME_HI reserved bits %08h", high));
    value = {high[15:0], low};
  endtask

  // TIME_LO returns the timestamp of a cycle within the read
  task automatic check_time();
    logic [47:0] value;
    longint first;
    longint last;
    longint at;
    read_time(value, first, last);
    if (!offset_known) return;
    at = ts_difference(value, ts_offset);
    if (at < first || at > last)
      fail($sformatf("TIME %012h belongs to port cycle %0d, the read spans %0d to %0d", value, at, first, last));
  endtask

  task automatic write_time(logic [47:0] value);
    reg_write(ADDR_TIME_LO, value[31:0]);
    reg_write(ADDR_TIME_HI, {16'd0, value[47:32]});
    time_check_first = result_w - 2;
    time_check_last = result_b + 16;
  endtask

  task automatic set_random(int s, int issue, int events, int stalls, int actives, int slots);
    issue_rate[s] = issue;
    event_rate[s] = events;
    stall_rate[s] = stalls;
    active_rate[s] = actives;
    ctx_rate[s] = slots;
    sched_mode[s] = MODE_RANDOM;
  endtask

  task automatic all_direct();
    for (int s = 0; s < 4; s++) begin
      sched_mode[s] = MODE_DIRECT;
      direct[s] = bus[s];
      direct[s].issue_valid = 1'b0;
      direct[s].event_bits = '0;
      direct[s].warp_active = '0;
      direct[s].warp_stall = '0;
      probe_on[s] = 1'b0;
      event_warp_fixed[s] = -1;
    end
    shared_mode = MODE_DIRECT;
    direct_shared = '0;
  endtask

  function automatic void seed_generator();
    for (int s = 0; s < 4; s++) begin
      generator_active[s] = 16'($urandom());
      generator_ctx[s] = final_revision ? $urandom() : 32'd0;
      for (int w = 0; w < WARPS; w++) generator_pc[s][w] = 32'($urandom_range(65535)) << 8;
      generator_stall[s] = '0;
    end
  endfunction

  task automatic wait_records(int limit);
    int waited;
    waited = 0;
    while ((model.outstanding() != 0 || model.any_pending()) && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit) begin
      if (scheduler_outstanding() > 0)
        fail($sformatf("%0d expected records not seen within %0d cycles", model.outstanding(), limit));
      resolve_overdue(-1000);
    end
  endtask

  task automatic report_latency();
    if (latency_samples == 0) fail("no probe sample to measure the capture latency");
    else $display("FIGURE capture_latency_cycles %0d", latency_max);
  endtask

  //--------------------------------------------------------------------
  // Start of every run

  task automatic setup();
    logic [31:0] id;
    logic [1:0] response;
    while (!rst_n || !axi_rst_n) @(posedge clk);
    tick(4);
    monitor_on = 1'b1;
    tick(8);
    axi_read(ADDR_ID, id, response);
    if (response !== 2'b00) fail("ID read not OKAY");
    revision = int'(id[7:0]);
    counters = int'(id[15:8]);
    if (id[31:16] != ID_VERSION) fail($sformatf("ID[31:16] is %04h", id[31:16]));
    if (revision != 1 && revision != 2) begin
      $display("BENCH FAIL: %s: ID revision %0d", test_name, revision);
      $finish;
    end
    if (counters < 12 || counters > 24) begin
      $display("BENCH FAIL: %s: ID counters per scheduler %0d", test_name, counters);
      $finish;
    end
    final_revision = (revision == 2);
    model = new(revision, counters);
    for (int s = 0; s < SOURCES; s++) arrivals[s] = new();
    $display("revision %0d, %0d counters per scheduler", revision, counters);
    seed_generator();
  endtask

  task automatic finish_run();
    tick(20);
    if (model != null && model.ambiguous_blames > 0)
      $display("note: %0d lost overflows blamed another warp than the pending sample", model.ambiguous_blames);
    if (queue_losses > 0) $display("note: %0d shared-unit samples discarded at a full merge queue", queue_losses);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %s finished with %0d errors", test_name, errors);
    $finish;
  endtask

  //--------------------------------------------------------------------
  // Shared set-ups

  task automatic clear_selects();
    for (int s = 0; s < SOURCES; s++)
      for (int n = 0; n < counters_of(s); n++)
        if (model.event_code[s][n] != EVENT_OFF)
          reg_write(counter_address(s, n, FIELD_SELECT), 32'd0);
  endtask

  function automatic logic [3:0] random_mask();
    return final_revision ? 4'($urandom_range(1, 15)) : 4'hF;
  endfunction

  // Moderate traffic on every source. Single-warp events get periods of at
  // least 24 and multi-warp events at least 16 x 24, so no counter overflows
  // again while its previous sample can still be pending.
  task automatic configure_moderate(int issue_period_extra = 24);
    for (int s = 0; s < 4; s++) begin
      configure(s, 0, EVENT_ISSUE, 24 + $urandom_range(issue_period_extra), random_mask());
      configure(s, 1, 6'h20 + 6'($urandom_range(15)), 24 + $urandom_range(8), random_mask());
      configure(s, 2, EVENT_ACTIVE, 16 * 24 + $urandom_range(200), random_mask());
      configure(s, 3, 6'h08 + 6'($urandom_range(7)), 24, random_mask());
      configure(s, counters - 1, 6'h10 + 6'($urandom_range(1, 15)), 16 * 24, random_mask());
      set_random(s, 250, 150, 40, 8, final_revision ? 8 : 0);
    end
    for (int n = 0; n < 4; n++) configure(4, n * 6 + 1, 6'h20 + 6'($urandom_range(31)), 24 + $urandom_range(16));
    shared_mode = MODE_RANDOM;
    shared_rate = 30;
  endtask

  //--------------------------------------------------------------------
  // Scenarios checked from the records alone. Their writes take effect at
  // cycles that the bench can only bound, so the model is frozen and each
  // counter of interest is paired with a reference counter on the same
  // event. The enable reaches every count stage in the same cycle, so the
  // reference tells how many events were counted.

  function automatic void sequence_clear();
    sequence_length = 0;
    sequence_read_with = -1;
  endfunction

  function automatic void sequence_add_read(logic [15:0] address, int with_entry);
    sequence_read_address = address;
    sequence_read_with = with_entry;
  endfunction

  function automatic void sequence_add(logic [15:0] address, logic [31:0] data, longint not_before = 0);
    sequence_address[sequence_length] = address;
    sequence_data[sequence_length] = data;
    sequence_not_before[sequence_length] = not_before;
    sequence_accepted[sequence_length] = -1;
    sequence_answered[sequence_length] = -1;
    sequence_length++;
  endfunction

  task automatic sequence_launch();
    while (master_busy) @(posedge clk);
    sequence_next = 0;
    sequence_done = 0;
    sequence_offering = 1'b0;
    sequence_read_offered = 1'b0;
    sequence_read_accepted = -1;
    sequence_read_accepted_axi = -1;
    sequence_read_answered = -1;
    sequence_read_late = 1'b0;
    sequence_busy = 1'b1;
  endtask

  task automatic sequence_wait_accept(int entry);
    while (sequence_busy && sequence_accepted[entry] < 0) @(posedge clk);
  endtask

  task automatic sequence_finish();
    while (sequence_busy) @(posedge clk);
  endtask

  task automatic sequence_run();
    sequence_launch();
    sequence_finish();
  endtask

  task automatic observe_begin();
    bit drained;
    read_status(drained);
    if (!drained) fail("bench: observing starts before the drain");
    if (model.outstanding() != 0 || model.any_pending()) fail("bench: model not idle when observing starts");
    model.frozen = 1'b1;
    observing = 1'b1;
    observed_record.delete();
    observed_cycle.delete();
  endtask

  task automatic read_count(int source, int counter, output logic [47:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(counter_address(source, counter, FIELD_COUNT_LO), low);
    reg_read(counter_address(source, counter, FIELD_COUNT_HI), high);
    value = {high[15:0], low};
  endtask

  task automatic read_count_low(int source, int counter, output logic [31:0] value);
    reg_read(counter_address(source, counter, FIELD_COUNT_LO), value);
  endtask

  // CTRL.ENABLE set, or cleared and the drain awaited, through the sequence
  task automatic sequence_start();
    sequence_clear();
    sequence_add(ADDR_CTRL, 32'd1);
    sequence_run();
  endtask

  task automatic sequence_stop(string what);
    sequence_clear();
    sequence_add(ADDR_CTRL, 32'd0);
    sequence_run();
    poll_drained(sequence_accepted[0] + 1040, what);
  endtask

  task automatic poll_drained(longint deadline, string what);
    bit drained;
    drained = 1'b0;
    while (!drained && cycle <= deadline) read_status(drained);
    if (!drained) fail($sformatf("STATUS.DRAINED not set by cycle %0d, %s", deadline, what));
  endtask

  task automatic check_no_loss(string what);
    logic [31:0] data;
    for (int s = 0; s < SOURCES; s++) begin
      reg_read(lost_address(s), data);
      if (data != 0) fail($sformatf("LOST of source %0d is %0d %s", s, data, what));
    end
  endtask

  // Record of a counter on a pulse or traffic event, blaming pulse_warp,
  // whose PC is invalid since it never issues
  function automatic logic [127:0] pulse_record(int source, int counter, logic [5:0] code, logic [47:0] ts);
    sample_t sample;
    logic [3:0] warp;
    sample = '0;
    sample.counter = 5'(counter);
    sample.source = 3'(source);
    sample.event_code = code;
    if (source < 4) begin
      warp = pulse_warp[source];
      sample.warp = warp;
      sample.stall = bus[source].warp_stall[4*warp +: 4];
      if (final_revision) sample.slot = bus[source].warp_ctx[2*warp +: 2];
    end
    return record_bits(sample, ts);
  endfunction

  function automatic void pulse_once(int source, longint at);
    pulse_from[source] = at;
    pulse_to[source] = at;
    pulse_stride[source] = 1;
  endfunction

  function automatic void single_warps();
    for (int s = 0; s < 4; s++) begin
      direct[s].warp_active = 16'(1) << pulse_warp[s];
      direct[s].warp_stall[4*pulse_warp[s] +: 4] = 4'(s + 2);
    end
  endfunction

  // Counter 0 of every source counts the pulses without overflowing, and
  // the last counter overflows on each
  task automatic configure_pulses();
    all_direct();
    clear_selects();
    single_warps();
    for (int s = 0; s < SOURCES; s++) begin
      reg_write(lost_address(s), 32'd0);
      configure(s, 0, 6'h20 + 6'(PULSE_BIT), 64'h1_0000_0000);
      configure(s, counters_of(s) - 1, 6'h20 + 6'(PULSE_BIT), 1);
    end
    tick(4);
  endtask

  // Short enables after a drain. The sample of a pulse counted in the
  // enable must leave once, with its own timestamp, before STATUS.DRAINED
  // is set. The first trials enable, pulse once and offer the clear from 6
  // cycles before the pulse to 5 after it. The others enable and clear on
  // consecutive writes and sweep the pulse across both. Every third trial
  // holds trace_ready low for the first two STATUS reads, so that an early
  // DRAINED finds the record still waiting.
  task automatic short_enables();
    logic [31:0] start_count;
    logic [31:0] end_count;
    logic [127:0] wanted;
    longint pulse;
    longint clear_accept;
    bit paired;
    bit hold;
    bit drained;
    int reads;
    int step;
    int source;
    int first;
    int counted;
    int recorded;
    int at_drain;
    int paired_counted;
    int counted_after_clear;
    int latest_counted;
    int earliest_missed;
    int window_first;
    int window_last;
    paired_counted = 0;
    counted_after_clear = 0;
    latest_counted = -1000;
    earliest_missed = 1000;
    window_first = 1000;
    window_last = -1000;
    if (!offset_known) fail("bench: timestamp offset unknown before the short enables");
    configure_pulses();
    observe_begin();

    for (int trial = 0; trial < 60; trial++) begin
      paired = trial >= 24;
      step = paired ? (trial - 24) % 18 : trial % 12;
      source = trial % SOURCES;
      hold = (trial % 3 == 2);
      ready_mode = hold ? READY_LOW : READY_HIGH;
      read_count_low(source, 0, start_count);
      first = observed_record.size();

      sequence_clear();
      sequence_add(ADDR_CTRL, 32'd1);
      if (paired) begin
        sequence_add(ADDR_CTRL, 32'd0);
        sequence_launch();
        sequence_wait_accept(0);
        pulse = cycle + 1 + step;
        pulse_once(source, pulse);
        sequence_finish();
        clear_accept = sequence_accepted[1];
      end else begin
        sequence_run();
        pulse = cycle + 10;
        pulse_once(source, pulse);
        sequence_clear();
        sequence_add(ADDR_CTRL, 32'd0, pulse - 6 + step);
        sequence_run();
        clear_accept = sequence_accepted[0];
      end
      while (cycle <= pulse) tick();

      // wait for the drain
      drained = 1'b0;
      reads = 0;
      while (!drained && cycle <= clear_accept + 1040) begin
        if (reads == 2) ready_mode = READY_HIGH;
        read_status(drained);
        reads++;
      end
      ready_mode = READY_HIGH;
      if (!drained) fail($sformatf("STATUS.DRAINED not set within 1,000 cycles of a clear accepted at cycle %0d", clear_accept));
      at_drain = observed_record.size() - first;
      read_count_low(source, 0, end_count);
      counted = int'(end_count - start_count);
      recorded = observed_record.size() - first;
      if (counted > 1)
        fail($sformatf("short enable: one pulse of source %0d counted %0d times", source, counted));
      else if (recorded != counted)
        fail($sformatf("short enable: pulse of source %0d at cycle %0d counted %0d times and recorded %0d times",
                       source, pulse, counted, recorded));
      else if (at_drain != counted)
        fail($sformatf("STATUS.DRAINED set before the sample of source %0d from cycle %0d left", source, pulse));
      else if (counted == 1) begin
        wanted = pulse_record(source, counters_of(source) - 1, 6'h20 + 6'(PULSE_BIT), ts_offset + 48'(pulse));
        if (observed_record[first] !== wanted)
          fail($sformatf("short enable record mismatch\n    seen     %s\n    expected %s",
                         record_text(observed_record[first]), record_text(wanted)));
      end

      if (counted == 1 && paired) begin
        paired_counted++;
        if (pulse - sequence_accepted[0] < window_first) window_first = int'(pulse - sequence_accepted[0]);
        if (pulse - sequence_accepted[0] > window_last) window_last = int'(pulse - sequence_accepted[0]);
      end
      if (!paired && counted == 1) begin
        if (pulse >= clear_accept) counted_after_clear++;
        if (pulse - clear_accept > latest_counted) latest_counted = int'(pulse - clear_accept);
      end
      if (!paired && counted == 0 && pulse - clear_accept < earliest_missed) earliest_missed = int'(pulse - clear_accept);
    end

    ready_mode = READY_HIGH;
    $display("short enables: pulses up to %0d cycles after the clear was accepted were counted, none from %0d on",
             latest_counted, earliest_missed);
    $display("consecutive enable and clear: %0d of 36 pulses counted, %0d to %0d cycles after the enable was accepted",
             paired_counted, window_first, window_last);
    if (paired_counted == 0) fail("bench: no pulse counted between consecutive enable and clear writes");
    if (counted_after_clear == 0) fail("bench: no pulse counted after its clear was accepted");
    check_no_loss("after the short enables");
  endtask

  // TIME loaded to a lower or wrapped value while drained, and profiling
  // enabled on the next write. The schedulers pulse in every cycle of a
  // window that holds the first enabled cycle, and the shared unit in every
  // third, so that its records reach the merge ahead of the schedulers'
  // records of the same or earlier cycles. The records must follow the new
  // time base in order, and none may wait on a bound from before the load.
  task automatic time_loads(int trials, int idle_cycles);
    localparam int WINDOW = 8;
    logic [47:0] values [6];
    logic [47:0] value;
    logic [31:0] start_count [SOURCES];
    logic [31:0] end_count [SOURCES];
    int pulses [SOURCES];
    int counted [SOURCES];
    int taken [SOURCES];
    longint enable_accept;
    longint load_first;
    longint load_last;
    longint pulse;
    longint at;
    logic [47:0] offset;
    logic [127:0] record;
    logic [127:0] wanted;
    bit offset_seen;
    int source;
    int first;
    int total;
    int latency;
    int latency_max;
    int edges;
    values = '{48'h0000_0000_0100, 48'hFFFF_FFFF_FF80, 48'h0000_0000_0010,
               48'h7FFF_FFFF_0000, 48'h0000_0000_4000, 48'h8000_0000_0200};
    latency_max = 0;
    edges = 0;
    configure_pulses();
    ready_mode = READY_HIGH;
    observe_begin();

    for (int trial = 0; trial < trials; trial++) begin
      value = values[trial % 6];
      if (idle_cycles > 0) tick(idle_cycles);
      for (int s = 0; s < SOURCES; s++) read_count_low(s, 0, start_count[s]);
      first = observed_record.size();
      prior_valid = 1'b0;

      sequence_clear();
      sequence_add(ADDR_TIME_LO, value[31:0]);
      sequence_add(ADDR_TIME_HI, {16'd0, value[47:32]});
      sequence_add(ADDR_CTRL, 32'd1);
      sequence_launch();
      sequence_wait_accept(2);
      for (int s = 0; s < SOURCES; s++) begin
        pulse_from[s] = cycle + 1 + ((s == SHARED_SOURCE) ? trial % 3 : 0);
        pulse_to[s] = cycle + WINDOW;
        pulse_stride[s] = (s == SHARED_SOURCE) ? 3 : 1;
        pulses[s] = int'(pulse_to[s] - pulse_from[s]) / pulse_stride[s] + 1;
      end
      sequence_finish();
      enable_accept = sequence_accepted[2];
      load_first = sequence_accepted[1] - 2;
      load_last = sequence_answered[1] + 16;
      while (cycle <= pulse_to[0]) tick();
      tick(20);
      sequence_stop("after a TIME load");

      // the counted pulses are the last ones of each window
      total = 0;
      for (int s = 0; s < SOURCES; s++) begin
        read_count_low(s, 0, end_count[s]);
        counted[s] = int'(end_count[s] - start_count[s]);
        taken[s] = 0;
        if (counted[s] > pulses[s])
          fail($sformatf("TIME load: %0d pulses of source %0d counted %0d times", pulses[s], s, counted[s]));
        total += counted[s];
      end
      if (observed_record.size() - first != total)
        fail($sformatf("TIME load to %012h: %0d pulses counted and %0d recorded", value, total, observed_record.size() - first));
      if (counted[0] > 0 && counted[0] < pulses[0]) edges++;

      offset_seen = 1'b0;
      for (int i = first; i < observed_record.size(); i++) begin
        record = observed_record[i];
        source = int'(record[18:16]);
        if (source >= SOURCES || taken[source] >= counted[source]) begin
          fail({"record after a TIME load that no counted pulse explains: ", record_text(record)});
          continue;
        end
        pulse = pulse_from[source] + pulse_stride[source] * (pulses[source] - counted[source] + taken[source]);
        taken[source]++;
        if (!offset_seen) offset = record[127:80] - 48'(pulse);
        offset_seen = 1'b1;
        wanted = pulse_record(source, counters_of(source) - 1, 6'h20 + 6'(PULSE_BIT), offset + 48'(pulse));
        if (record !== wanted)
          fail($sformatf("record after a TIME load to %012h\n    seen     %s\n    expected %s",
                         value, record_text(record), record_text(wanted)));
        latency = int'(observed_cycle[i] - pulse);
        if (latency > latency_max) latency_max = latency;
        if (latency > 64)
          fail($sformatf("record of source %0d left %0d cycles after its pulse, after a TIME load to %012h",
                         source, latency, value));
      end
      for (int s = 0; s < SOURCES; s++) begin
        pulse_from[s] = -1;
        pulse_to[s] = -1;
      end
      if (offset_seen) begin
        at = ts_difference(value, offset);
        if (at < load_first || at > load_last)
          fail($sformatf("TIME write: value %012h belongs to port cycle %0d, expected %0d to %0d",
                         value, at, load_first, load_last));
        ts_offset = offset;
        offset_known = 1'b1;
      end
    end

    $display("TIME loads: the enable edge fell inside the pulse window in %0d of %0d trials, longest wait %0d cycles",
             edges, trials, latency_max);
    if (edges == 0) fail("bench: the enable edge never fell inside the pulse window");
    check_no_loss("after the TIME loads");
  endtask

  // CTRL.ENABLE toggled on back-to-back writes under traffic. Every
  // overflow must give exactly one record or one LOST count, with the
  // records in order and stamped inside the toggling.
  task automatic rapid_toggles();
    localparam int TOGGLES = 40;
    localparam logic [47:0] REFERENCE_PERIOD = 48'h1_0000_0000;
    int watched [SOURCES][3];
    int reference [SOURCES][3];
    int period [SOURCES][3];
    int pairs [SOURCES];
    logic [5:0] code [SOURCES][3];
    logic [31:0] start_count [SOURCES][3];
    logic [31:0] end_count [SOURCES][3];
    logic [47:0] final_count;
    logic [31:0] lost;
    logic [127:0] record;
    logic [127:0] wanted;
    longint records [SOURCES][3];
    longint events;
    longint expected;
    longint missing;
    longint first_accept;
    longint last_answer;
    longint at;
    int source;
    int counter;
    int matched;
    if (!offset_known) fail("bench: timestamp offset unknown before the rapid toggles");
    all_direct();
    clear_selects();
    single_warps();
    for (int s = 0; s < SOURCES; s++) begin
      pairs[s] = (s < 4) ? 3 : 2;
      watched[s][0] = 1;
      watched[s][1] = 3;
      watched[s][2] = counters_of(s) - 1;
      reference[s][0] = 0;
      reference[s][1] = 2;
      reference[s][2] = 2;
      code[s][0] = 6'h21;
      code[s][1] = 6'h22;
      code[s][2] = 6'h22;
      period[s][0] = (s < 4) ? 3 : 8;
      period[s][1] = (s < 4) ? 4 : 9;
      period[s][2] = 7;
      reg_write(lost_address(s), 32'd0);
      configure(s, 0, 6'h21, REFERENCE_PERIOD);
      configure(s, 2, 6'h22, REFERENCE_PERIOD);
      for (int j = 0; j < pairs[s]; j++) configure(s, watched[s][j], code[s][j], period[s][j]);
    end
    for (int s = 0; s < SOURCES; s++)
      for (int j = 0; j < pairs[s]; j++) begin
        read_count_low(s, reference[s][j], start_count[s][j]);
        records[s][j] = 0;
      end
    observe_begin();

    traffic_rate = 300;
    shared_traffic_rate = 150;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    tick(10);
    sequence_clear();
    for (int i = 0; i < TOGGLES; i++) sequence_add(ADDR_CTRL, 32'(~i & 1));
    sequence_run();
    first_accept = sequence_accepted[0];
    last_answer = sequence_answered[TOGGLES - 1];
    tick(8);
    traffic_rate = 0;
    shared_traffic_rate = 0;
    ready_mode = READY_HIGH;
    poll_drained(sequence_accepted[TOGGLES - 1] + 1040, "after the last of the rapid toggles");

    for (int i = 0; i < observed_record.size(); i++) begin
      record = observed_record[i];
      source = int'(record[18:16]);
      counter = int'(record[23:19]);
      matched = -1;
      if (source < SOURCES)
        for (int j = 0; j < pairs[source]; j++) if (watched[source][j] == counter) matched = j;
      if (matched < 0) begin
        fail({"record of a counter not in use: ", record_text(record)});
        continue;
      end
      records[source][matched]++;
      wanted = pulse_record(source, counter, code[source][matched], record[127:80]);
      if (source == SHARED_SOURCE) wanted[REC_LOST_BIT] = record[REC_LOST_BIT];
      if (record !== wanted)
        fail($sformatf("record under rapid toggling\n    seen     %s\n    expected %s", record_text(record), record_text(wanted)));
      at = ts_difference(record[127:80], ts_offset);
      if (at < first_accept - 4 || at > last_answer + 4)
        fail($sformatf("record stamped with cycle %0d, outside the toggling from %0d to %0d: %s",
                       at, first_accept, last_answer, record_text(record)));
    end

    for (int s = 0; s < SOURCES; s++) begin
      missing = 0;
      for (int j = 0; j < pairs[s]; j++) begin
        read_count_low(s, reference[s][j], end_count[s][j]);
        read_count(s, watched[s][j], final_count);
        events = longint'(end_count[s][j] - start_count[s][j]);
        expected = events / period[s][j];
        if (events == 0) fail($sformatf("bench: no event of source %0d counted under rapid toggling", s));
        if (final_count != 48'(-period[s][j]) + 48'(events % period[s][j]))
          fail($sformatf("counter %0d of source %0d ends at %012h after %0d events, its reference counted otherwise",
                         watched[s][j], s, final_count, events));
        if (records[s][j] > expected)
          fail($sformatf("counter %0d of source %0d: %0d records for %0d overflows", watched[s][j], s, records[s][j], expected));
        missing += expected - records[s][j];
      end
      reg_read(lost_address(s), lost);
      if (missing != longint'(lost))
        fail($sformatf("source %0d under rapid toggling: %0d overflows without a record, LOST is %0d", s, missing, lost));
      $display("rapid toggles: source %0d, records %0d %0d %0d, LOST %0d", s, records[s][0], records[s][1],
               records[s][2], lost);
    end
    $display("rapid toggles: %0d writes to CTRL, one accepted every %0.1f cycles", TOGGLES,
             real'(sequence_accepted[TOGGLES - 1] - first_accept) / real'(TOGGLES - 1));
  endtask

  // COUNT_HI and INTERVAL_HI written while the counter counts in every
  // cycle. The load cycle of each COUNT_HI write is taken from the next
  // overflow, and must lie within its transfer with no overflow in or after
  // it. The bench cannot see the load cycle of an INTERVAL_HI write, so it
  // places it at the COUNT_HI writes' distance from the handshake, which
  // must be the same for all of them. Both registers are loaded by the same
  // register-bus access.
  task automatic same_cycle_writes();
    localparam int SOURCE = 1;
    localparam int COUNTER = 5;
    localparam int OLD_PERIOD = 3;
    localparam int NEW_PERIOD = 5;
    localparam int RESTART = 40;
    longint count_first [$];
    longint count_last [$];
    longint interval_first [$];
    longint interval_last [$];
    int interval_old [$];
    int interval_new [$];
    longint overflow [$];
    int delays [$];
    logic [47:0] value;
    logic [127:0] wanted;
    longint load;
    int present;
    int next;
    int index;
    int collisions;
    int same_cycle;
    int next_cycle;
    int gap;
    int wanted_gap;
    if (!offset_known) fail("bench: timestamp offset unknown before the same-cycle writes");
    all_direct();
    clear_selects();
    single_warps();
    direct[SOURCE].warp_stall[4*pulse_warp[SOURCE] +: 4] = 4'h9;
    for (int s = 0; s < SOURCES; s++) reg_write(lost_address(s), 32'd0);
    configure(SOURCE, COUNTER, EVENT_ACTIVE, OLD_PERIOD);
    tick(4);
    observe_begin();
    sequence_start();
    tick(12);

    // COUNT_HI restarts the count 40 events from the carry
    value = 48'(-RESTART);
    for (int trial = 0; trial < 24; trial++) begin
      sequence_clear();
      sequence_add(counter_address(SOURCE, COUNTER, FIELD_COUNT_LO), value[31:0]);
      sequence_add(counter_address(SOURCE, COUNTER, FIELD_COUNT_HI), {16'd0, value[47:32]}, cycle + 20 + trial % 4);
      sequence_run();
      count_first.push_back(sequence_accepted[1]);
      count_last.push_back(sequence_answered[1]);
      tick(RESTART + 8 + trial % 3);
    end

    // INTERVAL_HI switches the period between 3 and 5
    present = OLD_PERIOD;
    for (int trial = 0; trial < 30; trial++) begin
      next = (present == OLD_PERIOD) ? NEW_PERIOD : OLD_PERIOD;
      value = 48'(-next);
      sequence_clear();
      sequence_add(counter_address(SOURCE, COUNTER, FIELD_INTERVAL_LO), value[31:0]);
      sequence_add(counter_address(SOURCE, COUNTER, FIELD_INTERVAL_HI), {16'd0, value[47:32]}, cycle + 20 + trial % 4);
      sequence_run();
      interval_first.push_back(sequence_accepted[1]);
      interval_last.push_back(sequence_answered[1]);
      interval_old.push_back(present);
      interval_new.push_back(next);
      present = next;
      tick(24 + trial % 5);
    end
    sequence_stop("after the same-cycle writes");
    check_no_loss("after the same-cycle writes");

    foreach (observed_record[i]) begin
      wanted = pulse_record(SOURCE, COUNTER, EVENT_ACTIVE, observed_record[i][127:80]);
      if (observed_record[i] !== wanted)
        fail($sformatf("record of the written counter\n    seen     %s\n    expected %s",
                       record_text(observed_record[i]), record_text(wanted)));
      overflow.push_back(ts_difference(observed_record[i][127:80], ts_offset));
    end

    // COUNT_HI: load cycle from the next overflow
    collisions = 0;
    foreach (count_first[j]) begin
      index = -1;
      foreach (overflow[i]) if (index < 0 && overflow[i] > count_last[j]) index = i;
      if (index < 1) begin
        fail($sformatf("no overflow around the COUNT_HI write accepted at cycle %0d", count_first[j]));
        continue;
      end
      load = overflow[index] - RESTART;
      if (load < count_first[j] || load > count_last[j])
        fail($sformatf("COUNT_HI write: the overflow at cycle %0d puts the load at cycle %0d, outside its transfer from %0d to %0d",
                       overflow[index], load, count_first[j], count_last[j]));
      else if (overflow[index - 1] >= load)
        fail($sformatf("overflow at cycle %0d, in or after the cycle %0d of a COUNT_HI write", overflow[index - 1], load));
      else if (load - overflow[index - 1] > OLD_PERIOD)
        fail($sformatf("overflow missing between cycle %0d and the COUNT_HI write at cycle %0d", overflow[index - 1], load));
      else begin
        if (load - overflow[index - 1] == OLD_PERIOD) collisions++;
        delays.push_back(int'(load - count_first[j]));
      end
    end
    delays.sort();
    if (delays.size() == 0) return;
    if (delays[0] != delays[delays.size() - 1]) begin
      fail($sformatf("bench: COUNT_HI writes loaded %0d to %0d cycles after their handshake, so INTERVAL_HI writes cannot be placed",
                     delays[0], delays[delays.size() - 1]));
      return;
    end

    // INTERVAL_HI: a reload up to the load cycle takes the old period
    same_cycle = 0;
    next_cycle = 0;
    foreach (interval_first[j]) begin
      load = interval_first[j] + delays[0];
      if (load > interval_last[j])
        fail($sformatf("bench: INTERVAL_HI write placed at cycle %0d, after its response at %0d", load, interval_last[j]));
      for (int i = 0; i + 1 < overflow.size(); i++) begin
        if (overflow[i] < interval_first[j] - 12 || overflow[i] > interval_last[j] + 12) continue;
        gap = int'(overflow[i + 1] - overflow[i]);
        wanted_gap = (overflow[i] <= load) ? interval_old[j] : interval_new[j];
        if (gap != wanted_gap)
          fail($sformatf("reload at cycle %0d, %0d cycles from an INTERVAL_HI write loaded at cycle %0d: period %0d, expected %0d",
                         overflow[i], overflow[i] - load, load, gap, wanted_gap));
        if (overflow[i] == load) same_cycle++;
        if (overflow[i] == load + 1) next_cycle++;
      end
    end
    $display("same-cycle writes: COUNT_HI loads %0d cycles after the handshake, %0d of 24 on an overflow; INTERVAL_HI reloads %0d in the write cycle and %0d in the next",
             delays[0], collisions, same_cycle, next_cycle);
    if (collisions == 0) fail("bench: no COUNT_HI write fell on an overflow");
    if (same_cycle == 0 || next_cycle == 0) fail("bench: no reload in the cycle of an INTERVAL_HI write or the one after");
  endtask

  // COUNT_HI written while its counter carries in every cycle with a sample pending. Every
  // counter of scheduler 0 overflows on every counted cycle, so each waits for the others'
  // picks and loses most samples. Each write of 2^48 - 2 wins over that cycle's carry, drops its
  // increment and flags nothing, so its counter misses exactly two overflows. Counter 0 of
  // scheduler 1 counts the cycles, and every overflow must show as a record or in LOST.
  task automatic same_cycle_pending();
    localparam int SOURCE = 0;
    localparam int REFERENCE = 1;
    localparam logic [47:0] WRITTEN = FULL_SCALE - 48'd1;
    logic [31:0] start_count;
    logic [31:0] end_count;
    logic [31:0] lost;
    longint cycles;
    longint overflows;
    longint records;
    int writes;
    all_direct();
    clear_selects();
    single_warps();
    ready_mode = READY_HIGH;
    for (int s = 0; s < SOURCES; s++) reg_write(lost_address(s), 32'd0);
    configure(REFERENCE, 0, EVENT_ACTIVE, 64'h1_0000_0000);
    for (int n = 0; n < counters; n++) configure(SOURCE, n, EVENT_ACTIVE, 1);
    read_count_low(REFERENCE, 0, start_count);
    observe_begin();
    sequence_start();
    tick(20);
    writes = 2 * counters;
    for (int i = 0; i < writes; i++) begin
      sequence_clear();
      sequence_add(counter_address(SOURCE, i % counters, FIELD_COUNT_LO), WRITTEN[31:0]);
      sequence_add(counter_address(SOURCE, i % counters, FIELD_COUNT_HI), {16'd0, WRITTEN[47:32]}, cycle + 12 + i % 4);
      sequence_run();
      tick(i % 3);
    end
    sequence_stop("after the writes to pending counters");

    read_count_low(REFERENCE, 0, end_count);
    reg_read(lost_address(SOURCE), lost);
    cycles = longint'(end_count - start_count);
    overflows = longint'(counters) * cycles - 2 * writes;
    records = 0;
    foreach (observed_record[i]) begin
      if (observed_record[i][18:16] != 3'(SOURCE))
        fail({"record of a counter not in use: ", record_text(observed_record[i])});
      else records++;
    end
    $display("writes to pending counters: %0d counted cycles, %0d records, LOST %0d", cycles, records, lost);
    if (cycles < 100) fail($sformatf("bench: only %0d cycles counted around the writes to pending counters", cycles));
    if (records + longint'(lost) != overflows)
      fail($sformatf("COUNT_HI written %0d times over a carry with a sample pending: %0d records and %0d lost, expected %0d overflows in %0d cycles",
                     writes, records, lost, overflows, cycles));
  endtask

  // SELECT switched from the active-warp count (16 warps, 16 a cycle) to an event bit (1 a
  // cycle) while both occur in every cycle of a window, with reference counters on each. The
  // switched counter then tells how many cycles it counted under each value. Each cycle must
  // be counted once, and the switch must fall between 4 cycles before the write's handshake
  // and its response.
  task automatic select_windows();
    localparam int WINDOW = 72;
    localparam int WATCHED = 1;
    localparam int ACTIVE_REFERENCE = 2;
    localparam int BIT_REFERENCE = 3;
    logic [47:0] value;
    logic [47:0] active_count;
    logic [47:0] bit_count;
    longint window_start;
    longint switch_accepted [4];
    longint switch_answered [4];
    longint under_old;
    longint switch_at;
    longint first;
    longint last;
    int earliest;
    int latest;
    earliest = 1000;
    latest = -1000;
    all_direct();
    clear_selects();
    for (int s = 0; s < 4; s++) begin
      direct[s].warp_active = '0;
      reg_write(counter_address(s, ACTIVE_REFERENCE, FIELD_SELECT), all_slots(EVENT_ACTIVE));
      reg_write(counter_address(s, BIT_REFERENCE, FIELD_SELECT), all_slots(6'h20 + 6'(PULSE_BIT)));
    end
    observe_begin();

    for (int trial = 0; trial < 8; trial++) begin
      for (int s = 0; s < 4; s++) begin
        write_pair(s, WATCHED, FIELD_COUNT_LO, '0);
        write_pair(s, ACTIVE_REFERENCE, FIELD_COUNT_LO, '0);
        write_pair(s, BIT_REFERENCE, FIELD_COUNT_LO, '0);
        reg_write(counter_address(s, WATCHED, FIELD_SELECT), all_slots(EVENT_ACTIVE));
      end
      sequence_start();
      tick(8);

      sequence_clear();
      for (int s = 0; s < 4; s++) sequence_add(counter_address(s, WATCHED, FIELD_SELECT), all_slots(6'h20 + 6'(PULSE_BIT)));
      window_start = cycle + 1;
      for (int i = 0; i < WINDOW; i++) begin
        if (i == 6 + trial % 4) sequence_launch();
        for (int s = 0; s < 4; s++) begin
          direct[s].warp_active = 16'hFFFF;
          direct[s].event_bits[PULSE_BIT] = 1'b1;
          direct[s].event_warp = pulse_warp[s];
        end
        tick();
      end
      for (int s = 0; s < 4; s++) direct[s].warp_active = '0;
      sequence_finish();
      for (int s = 0; s < 4; s++) begin
        switch_accepted[s] = sequence_accepted[s];
        switch_answered[s] = sequence_answered[s];
      end
      tick(8);
      sequence_stop("after a SELECT switch");

      for (int s = 0; s < 4; s++) begin
        read_count(s, WATCHED, value);
        read_count(s, ACTIVE_REFERENCE, active_count);
        read_count(s, BIT_REFERENCE, bit_count);
        if (bit_count != 48'(WINDOW) || active_count != 48'(16 * WINDOW)) begin
          fail($sformatf("bench: scheduler %0d counted %0d event bits and %0d active warps in a %0d-cycle window",
                         s, bit_count, active_count, WINDOW));
          continue;
        end
        under_old = (longint'(value) - WINDOW) / 15;
        if (longint'(value) < WINDOW || (longint'(value) - WINDOW) % 15 != 0 || under_old > WINDOW) begin
          fail($sformatf("SELECT switch on scheduler %0d: count %0d is no split of %0d cycles between 16 and 1 a cycle",
                         s, value, WINDOW));
          continue;
        end
        switch_at = window_start + under_old;
        first = switch_accepted[s] - 4;
        last = switch_answered[s];
        if (switch_at < first || switch_at > last)
          fail($sformatf("SELECT switch on scheduler %0d at port cycle %0d, outside %0d to %0d (handshake %0d, response %0d, count %0d)",
                         s, switch_at, first, last, switch_accepted[s], switch_answered[s], value));
        if (int'(switch_at - switch_accepted[s]) < earliest) earliest = int'(switch_at - switch_accepted[s]);
        if (int'(switch_at - switch_accepted[s]) > latest) latest = int'(switch_at - switch_accepted[s]);
      end
    end
    if (observed_record.size() != 0) fail($sformatf("%0d records from counters that cannot overflow", observed_record.size()));
    $display("SELECT switches: first cycle under the new value %0d to %0d cycles after the handshake", earliest, latest);
  endtask

  // Every scheduler counter but one switched from a stall reason to the target code under
  // profiling (0 is off). No port cycle matches either value, so no count may move. A nonzero
  // target is an event bit that never rises, with every warp stalled for the reason that its low
  // four bits name, so that a stall compare with the new code and the old mode would count. The
  // remaining counter counts the active warps, which shows that the cycles around each switch
  // were counted.
  task automatic select_off(input logic [5:0] target);
    localparam int TRIALS = 4;
    logic [47:0] start;
    logic [47:0] value;
    logic [3:0] reason;
    logic [3:0] other;
    int reference;
    int records;
    records = observed_record.size();
    all_direct();
    clear_selects();
    for (int s = 0; s < 4; s++) direct[s].warp_active = 16'hFFFF;

    for (int trial = 0; trial < TRIALS; trial++) begin
      reference = (trial % 2 == 0) ? counters - 1 : 0;
      other = (target != 0) ? target[3:0] : (trial == 1) ? 4'h9 : 4'h0;
      start = 48'h0000_5E1E_C700 + 48'(trial << 8);
      for (int s = 0; s < 4; s++) begin
        for (int w = 0; w < WARPS; w++) direct[s].warp_stall[4*w +: 4] = (target != 0 || w % 2 == 0) ? other : 4'h0;
        for (int n = 0; n < counters; n++) begin
          if (n == reference) begin
            write_pair(s, n, FIELD_COUNT_LO, '0);
            reg_write(counter_address(s, n, FIELD_SELECT), all_slots(EVENT_ACTIVE));
          end else begin
            reason = 4'(1 + (7 * n + 3 * s + trial) % 15);
            if (reason == other) reason = reason + 4'd1;
            write_pair(s, n, FIELD_COUNT_LO, start + 48'(n));
            reg_write(counter_address(s, n, FIELD_SELECT), all_slots(6'h10 + 6'(reason)));
          end
        end
      end
      sequence_start();
      tick(6 + trial);
      sequence_clear();
      for (int n = 0; n < counters; n++)
        for (int s = 0; s < 4; s++)
          if (n != reference) sequence_add(counter_address(s, n, FIELD_SELECT), (target != 0) ? all_slots(target) : 32'd0);
      sequence_run();
      tick(8);
      sequence_stop($sformatf("after SELECT switches from stall reasons to %02h", target));

      for (int s = 0; s < 4; s++)
        for (int n = 0; n < counters; n++) begin
          read_count(s, n, value);
          if (n == reference) begin
            if (value < 48'(16 * 5 * (counters - 1)))
              fail($sformatf("bench: scheduler %0d counted only %0d active warps around its SELECT switches", s, value));
          end else if (value != start + 48'(n))
            fail($sformatf("SELECT of counter %0d of scheduler %0d switched from a stall reason to %02h: count moved from %012h to %012h, though no warp matched",
                           n, s, target, start + 48'(n), value));
        end
    end
    for (int s = 0; s < 4; s++) direct[s].warp_stall = '0;
    if (observed_record.size() != records)
      fail($sformatf("%0d records from counters that cannot overflow", observed_record.size() - records));
  endtask

  //--------------------------------------------------------------------
  // test=regs

  task automatic test_regs();
    logic [47:0] time_a;
    logic [47:0] time_b;
    longint first_a;
    longint last_a;
    longint first_b;
    longint last_b;
    longint elapsed;
    bit drained;
    logic [15:0] reserved [$];
    logic [3:0] strobes [10] = '{4'h0, 4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'h5, 4'h7, 4'hE, 4'hC};
    watchdog_cycles = 90000;

    // reset values
    check_all_registers();
    read_status(drained);
    if (!drained) fail("STATUS.DRAINED clear after reset");

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_check(ADDR_ID);
    reg_write(ADDR_STATUS, 32'h0);
    read_status(drained);
    if (!drained) fail("STATUS changed by a write");

    // the timestamp counts core cycles
    read_time(time_a, first_a, last_a);
    tick(100);
    read_time(time_b, first_b, last_b);
    elapsed = ts_difference(time_b, time_a);
    if (elapsed < first_b - last_a || elapsed > last_b - first_a)
      fail($sformatf("TIME advanced by %0d while %0d to %0d cycles passed", elapsed, first_b - last_a, last_b - first_a));

    // every counter register of every window
    for (int s = 0; s < SOURCES; s++)
      for (int n = 0; n < counters_of(s); n++) begin
        write_pair(s, n, FIELD_COUNT_LO, {16'($urandom()), 32'($urandom())});
        write_pair(s, n, FIELD_INTERVAL_LO, {16'($urandom()), 32'($urandom())});
        reg_write(counter_address(s, n, FIELD_SELECT), $urandom());
      end
    check_all_registers();

    // one staging and one high-half register per window
    for (int s = 0; s < SOURCES; s += 4) begin
      reg_write(counter_address(s, 1, FIELD_COUNT_LO), 32'h1111_0001);
      reg_write(counter_address(s, 2, FIELD_COUNT_HI), 32'hFFFF_2222);
      reg_write(counter_address(s, 3, FIELD_INTERVAL_LO), 32'h3333_0003);
      reg_write(counter_address(s, 3, FIELD_COUNT_HI), 32'h0000_4444);
      reg_write(counter_address(s, 4, FIELD_INTERVAL_LO), 32'h5555_0005);
      reg_check(counter_address(s, 4, FIELD_INTERVAL_LO));
      reg_write(counter_address(s, 5, FIELD_INTERVAL_HI), 32'h0000_6666);
      for (int n = 1; n <= 5; n++) check_counter(s, n);
      reg_check(counter_address(s, 1, FIELD_COUNT_LO));
      reg_check(counter_address(s, 2, FIELD_COUNT_HI));
      reg_check(counter_address(s, 3, FIELD_COUNT_LO));
      reg_check(counter_address(s, 3, FIELD_INTERVAL_HI));
      reg_check(counter_address(s, 1, FIELD_COUNT_HI));
    end
    reg_write(counter_address(1, 0, FIELD_COUNT_LO), 32'hAAAA_0001);
    reg_write(counter_address(2, 0, FIELD_COUNT_LO), 32'hBBBB_0002);
    reg_write(ADDR_TIME_LO, 32'hCCCC_0003);
    reg_write(counter_address(1, 0, FIELD_COUNT_HI), 32'h0000_0101);
    reg_write(counter_address(2, 0, FIELD_COUNT_HI), 32'h0000_0202);
    check_counter(1, 0);
    check_counter(2, 0);

    // address bits 1 and 0 are ignored
    reg_write(counter_address(3, 5, FIELD_COUNT_LO) | 16'd3, 32'h7777_0007);
    reg_write(counter_address(3, 5, FIELD_COUNT_HI) | 16'd2, 32'h0000_8888);
    reg_write(counter_address(3, 6, FIELD_SELECT) | 16'd1, 32'h000F_0023);
    reg_check(counter_address(3, 5, FIELD_COUNT_LO) | 16'd1);
    reg_check(counter_address(3, 5, FIELD_COUNT_HI) | 16'd3);
    reg_check(counter_address(3, 6, FIELD_SELECT) | 16'd2);
    reg_check(ADDR_ID | 16'd3);

    // a write with a partial strobe changes nothing
    for (int i = 0; i < 10; i++) begin
      reg_write(counter_address(1, 2, FIELD_SELECT), $urandom(), strobes[i]);
      reg_write(counter_address(1, 2, FIELD_COUNT_LO), $urandom(), strobes[i]);
      reg_write(counter_address(1, 2, FIELD_COUNT_HI), $urandom(), strobes[i]);
      reg_write(counter_address(4, 7, FIELD_INTERVAL_HI), $urandom(), strobes[i]);
      reg_write(ADDR_CTRL, 32'h1, strobes[i]);
      reg_write(lost_address(2), 32'h0, strobes[i]);
      reg_write(ADDR_TIME_LO, $urandom(), strobes[i]);
    end
    reg_write(counter_address(1, 2, FIELD_COUNT_HI), 32'h0000_9999);
    check_counter(1, 2);
    check_counter(4, 7);
    reg_check(ADDR_CTRL);

    // reserved addresses read zero and ignore writes
    reserved = '{16'h000C, 16'h0018, 16'h001C, 16'h0020, 16'h0100, 16'h0FFC,
                 16'h6000, 16'h6100, 16'h7000, 16'h8004, 16'hF110, 16'hFFFC};
    for (int s = 0; s < SOURCES; s++) begin
      reserved.push_back(lost_address(s) + 16'h0004);
      reserved.push_back(lost_address(s) + 16'h00FC);
      reserved.push_back(lost_address(s) + 16'h0FFC);
      reserved.push_back(counter_address(s, 0, 'h14));
      reserved.push_back(counter_address(s, 0, 'h18));
      reserved.push_back(counter_address(s, counters_of(s) - 1, 'h1C));
      for (int field = 0; field <= 'h10; field += 4) reserved.push_back(counter_address(s, counters_of(s), field));
      reserved.push_back(counter_address(s, 100, FIELD_COUNT_LO));
    end
    foreach (reserved[i]) begin
      if (model.decode(reserved[i]).kind != KIND_RESERVED) fail($sformatf("bench: %04h is not reserved", reserved[i]));
      reg_check(reserved[i]);
      reg_write(reserved[i], $urandom());
      reg_check(reserved[i]);
    end
    check_all_registers();

    // a write and a read offered together: the write goes first. With one
    // write channel late the read may go first.
    for (int i = 0; i < 4; i++) begin
      logic [15:0] target;
      logic [31:0] previous;
      target = counter_address(2, 3 + i, FIELD_SELECT);
      previous = model.read(target);
      request_write = 1'b1;
      request_read = 1'b1;
      request_waddr = target;
      request_raddr = (i == 3) ? counter_address(2, 9, FIELD_SELECT) : target;
      request_wdata = $urandom();
      request_wstrb = 4'hF;
      request_prot = 3'($urandom_range(7));
      request_aw_delay = (i == 1) ? 1 : 0;
      request_w_delay = (i == 2) ? 1 : 0;
      request_ar_delay = 0;
      axi_run();
      if (result_bresp !== 2'b00 || result_rresp !== 2'b00) fail("write with read: response not OKAY");
      if (result_rdata !== model.read(request_raddr) && !((i == 1 || i == 2) && result_rdata === previous))
        fail($sformatf("read offered with a write to %04h returned %08h, expected %08h (aw %0d, w %0d, ar %0d, b %0d, r %0d)",
                       target, result_rdata, model.read(request_raddr), result_aw, result_w, result_ar, result_b, result_r));
    end

    // write address and data far apart, in both orders
    for (int i = 0; i < 2; i++) begin
      request_write = 1'b1;
      request_read = 1'b0;
      request_waddr = counter_address(0, 7, FIELD_SELECT);
      request_wdata = $urandom();
      request_wstrb = 4'hF;
      request_aw_delay = (i == 0) ? 6 : 0;
      request_w_delay = (i == 0) ? 0 : 6;
      axi_run();
      if (result_bresp !== 2'b00) fail("write with separated channels not OKAY");
      reg_check(counter_address(0, 7, FIELD_SELECT));
    end

    // TIME loads while drained, and its high half is taken at the low read
    time_check_value = {16'h1234, 32'hFFFF_FFFF - 32'd40};
    write_time(time_check_value);
    for (int i = 0; i < 6; i++) begin
      read_time(time_a, first_a, last_a);
      elapsed = ts_difference(time_a, time_check_value);
      if (elapsed < first_a - time_check_last || elapsed > last_a - time_check_first)
        fail($sformatf("TIME read %012h after loading %012h", time_a, time_check_value));
    end

    // ENABLE: TIME writes are ignored and STATUS.DRAINED is clear
    quiet = 1'b1;
    tick(8);
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    tick(16);
    reg_check(ADDR_CTRL);
    read_status(drained);
    if (drained) fail("STATUS.DRAINED set while profiling is enabled");
    read_time(time_a, first_a, last_a);
    write_time(48'h0000_0000_0100);
    read_time(time_b, first_b, last_b);
    elapsed = ts_difference(time_b, time_a);
    if (elapsed < first_b - last_a || elapsed > last_b - first_a)
      fail($sformatf("TIME write while enabled took effect: %012h then %012h", time_a, time_b));
    reg_write(ADDR_CTRL, 32'h0);
    tick(16);
    quiet = 1'b0;
    wait_drained(1000);

    // LOST write clears
    for (int s = 0; s < SOURCES; s++) begin
      reg_write(lost_address(s), 32'hFFFF_FFFF);
      reg_check(lost_address(s));
    end
    check_all_registers();
  endtask

  //--------------------------------------------------------------------
  // test=events

  // Period for a code, long enough that no counter overflows again while
  // its previous sample can still be pending
  function automatic longint period_of(logic [5:0] code);
    if (code == EVENT_ACTIVE || code[5:4] == 2'b01) return 16 * 24 + $urandom_range(300);
    if (code[5:4] == 2'b10) return 24 + $urandom_range(6);
    return 24 + $urandom_range(40);
  endfunction

  task automatic test_events();
    logic [5:0] codes [$];
    logic [5:0] code;
    watchdog_cycles = 200000;

    // Each scheduler counter takes a code from every group in turn. Stall
    // reasons, classes and event bits alternate between all-ones and low
    // values, so every bit of every counter's comparison is used, and all
    // active warps exercise every counter's population count.
    for (int map = 0; map < 5; map++) begin
      case (map)
        0: codes = '{EVENT_ACTIVE};
        1: codes = '{6'h11, 6'h1F};
        2: codes = '{6'h0F, 6'h08, 6'h0A, 6'h0D, EVENT_ISSUE, 6'h0F};
        3: codes = '{6'h2F, 6'h20, 6'h25, 6'h2A, EVENT_ISSUE, 6'h23};
        default: codes = '{EVENT_OFF, 6'h03, 6'h10, 6'h30, 6'h3F, 6'h07, 6'h35, 6'h16, 6'h2C, 6'h09, 6'h02, 6'h19};
      endcase
      stall_extremes = (map == 1);
      for (int s = 0; s < 4; s++)
        for (int n = 0; n < counters; n++) begin
          code = codes[(n + 3 * s) % codes.size()];
          configure(s, n, code, period_of(code), (final_revision && (n + map) % 7 == 6) ? 4'h0 : random_mask());
        end
      for (int n = 0; n < SHARED_COUNTERS; n++) begin
        if (map == 4 && n % 6 == 5) code = (n % 12 == 5) ? EVENT_ISSUE : 6'h13;
        else code = 6'h20 + 6'((n + 8 * map) % 32);
        configure(4, n, code, 24 + $urandom_range(20));
      end
      for (int s = 0; s < 4; s++) set_random(s, 300, 200, 40, 10, final_revision ? 15 : 0);
      shared_mode = MODE_RANDOM;
      shared_rate = 25;
      ready_mode = READY_RANDOM;
      ready_percent = 80;
      set_profiling(1'b1);
      tick(1000);
      stop_and_check();
    end
    stall_extremes = 1'b0;
    pair_counts();

    // overflow of every scheduler counter in one cycle, then twice in
    // consecutive cycles: all but the counter picked first lose the second
    all_direct();
    clear_selects();
    for (int s = 0; s < SOURCES; s++) reg_write(lost_address(s), 32'd0);
    for (int s = 0; s < 4; s++) begin
      direct[s].warp_active = 16'hFFFF;
      direct[s].warp_ctx = 32'h5555_5555;
      for (int n = 0; n < counters; n++) configure(s, n, 6'h25, 1, 4'b0010);
    end
    set_profiling(1'b1);

    for (int i = 0; i < 3; i++) begin
      for (int s = 0; s < 4; s++) begin
        direct[s].event_bits[5] = 1'b1;
        direct[s].event_warp = 4'(7 + s);
      end
      tick();
      if (i != 1) tick(100);
    end
    wait_records(400);
    stop_and_check();
    for (int s = 0; s < 4; s++)
      if (model.lost_count[s] != 32'(counters - 1))
        fail($sformatf("bench: back-to-back overflows of scheduler %0d lost %0d samples, expected %0d",
                       s, model.lost_count[s], counters - 1));

    // back-to-back overflows of one counter without contention, and a
    // reload from an interval other than the count, with the excess of the
    // overflowing cycle dropped
    clear_selects();
    for (int s = 0; s < 4; s++) begin
      configure(s, s + 3, 6'h25, 1);
      direct[s].warp_active = 16'h0004;
    end
    write_pair(3, 0, FIELD_COUNT_LO, FULL_SCALE - 48'd4);
    write_pair(3, 0, FIELD_INTERVAL_LO, FULL_SCALE - 48'd39);
    reg_write(counter_address(3, 0, FIELD_SELECT), {12'd0, 4'hF, 10'd0, EVENT_ACTIVE});
    set_profiling(1'b1);
    for (int i = 0; i < 3; i++) begin
      for (int s = 0; s < 4; s++) begin
        direct[s].event_bits[5] = 1'b1;
        direct[s].event_warp = 4'd2;
      end
      tick();
    end
    tick(30);
    direct[3].warp_active = 16'hFFFF;
    tick(25);
    direct[3].warp_active = 16'h0;
    wait_records(400);
    stop_and_check();

    // capture latency, from the PC of a warp that issues in every cycle
    clear_selects();
    configure(3, 2, 6'h22, 1);
    direct[3].warp_active = 16'h0200;
    direct[3].warp_stall = 64'h0000_0000_0000_00A0;
    probe_on[3] = 1'b1;
    probe_warp[3] = 4'd9;
    set_profiling(1'b1);
    tick(20);
    for (int i = 0; i < 20; i++) begin
      direct[3].event_bits[2] = 1'b1;
      direct[3].event_warp = 4'd9;
      tick();
      tick(25 + $urandom_range(10));
    end
    wait_records(200);
    stop_and_check();
    probe_on[3] = 1'b0;
    report_latency();

    shared_codes();
    same_cycle_writes();
    same_cycle_pending();
    select_windows();
    select_off(6'h00);
    select_off(6'h25);
  endtask

  // Every scheduler counter counts sets of warps in which whole pairs, fours and eights match
  // together, so that every input bit of its population count is used, and each COUNT is read
  // back against the model. Even counters count ACTIVE and odd ones a stall reason, then the two
  // trade places with every warp active and the warps outside the set stalled for another
  // reason. The slot masks admit every warp.
  task automatic pair_counts();
    localparam longint PERIOD = 64'h100_0000;
    logic [15:0] sets [$];
    logic [3:0] reasons [4];
    logic [47:0] driven;
    logic [47:0] value;
    bit active_code;
    sets = '{16'hFFFF, 16'hCCCC, 16'h3333, 16'h5555, 16'hAAAA, 16'h7777, 16'hEEEE, 16'h4444,
             16'h1111, 16'hF0F0, 16'h0F0F, 16'hFF00, 16'h00FF, 16'h0101, 16'h1010};
    all_direct();

    for (int round = 0; round < 2; round++) begin
      // Slots 0 to 3 in every four warps, then one slot for a whole scheduler
      for (int s = 0; s < 4; s++) begin
        reasons[s] = (round == 0) ? 4'(15 - s) : 4'(1 + s);
        direct[s].warp_ctx = (round == 0) ? 32'hE4E4_E4E4 : {16{2'(s)}};
        for (int n = 0; n < counters; n++)
          configure(s, n, ((n + round) % 2 == 0) ? EVENT_ACTIVE : 6'h10 + 6'(reasons[s]), PERIOD,
                    (round == 0) ? 4'hF : 4'(1 << s) | random_mask());
      end
      set_profiling(1'b1);

      // Each set held for a different number of cycles
      foreach (sets[i]) begin
        for (int s = 0; s < 4; s++)
          for (int w = 0; w < WARPS; w++) begin
            direct[s].warp_active[w] = sets[i][w] || round == 1;
            direct[s].warp_stall[4*w +: 4] = sets[i][w] ? reasons[s] : (round == 1) ? ~reasons[s] : 4'h0;
          end
        tick(8 + i);
      end
      for (int s = 0; s < 4; s++) begin
        direct[s].warp_active = '0;
        direct[s].warp_stall = '0;
      end

      set_profiling(1'b0);
      wait_drained(1000);
      check_lost_registers();
      for (int s = 0; s < 4; s++)
        for (int n = 0; n < counters; n++) begin
          active_code = (n + round) % 2 == 0;
          driven = 48'(-PERIOD);
          foreach (sets[i]) driven += 48'((8 + i) * ((active_code && round == 1) ? WARPS : $countones(sets[i])));
          if (model.count[s][n] != driven)
            fail($sformatf("bench: counter %0d of scheduler %0d in warp-set round %0d counted %0d warps in the model, %0d were driven",
                           n, s, round, 48'(model.count[s][n] + 48'(PERIOD)), 48'(driven + 48'(PERIOD))));
          read_count(s, n, value);
          if (value != model.count[s][n])
            fail($sformatf("counter %0d of scheduler %0d on event %02h, warp-set round %0d: COUNT %012h, expected %012h (%0d warps apart)",
                           n, s, model.event_code[s][n], round, value, model.count[s][n],
                           longint'($signed(value - model.count[s][n]))));
        end
    end
  endtask

  // Each shared counter takes every event code in turn, under sparse random events, so that
  // every counter's event select is seen with its bit both high and low
  task automatic shared_codes();
    all_direct();
    clear_selects();
    for (int n = 0; n < SHARED_COUNTERS; n++) begin
      write_pair(SHARED_SOURCE, n, FIELD_COUNT_LO, 48'(-4));
      write_pair(SHARED_SOURCE, n, FIELD_INTERVAL_LO, 48'(-4));
    end
    shared_mode = MODE_RANDOM;
    shared_rate = 60;
    shared_allow = 32'hFFFF_FFFF;
    ready_mode = READY_HIGH;
    for (int round = 0; round < SHARED_EVENTS; round++) begin
      for (int n = 0; n < SHARED_COUNTERS; n++)
        reg_write(counter_address(SHARED_SOURCE, n, FIELD_SELECT), 32'(6'h20 + 6'((n + round) % SHARED_EVENTS)));
      set_profiling(1'b1);
      tick(100);
      set_profiling(1'b0);
      wait_drained(1000);
    end
    shared_mode = MODE_DIRECT;
    check_lost_registers();
    check_counters();
  endtask

  //--------------------------------------------------------------------
  // test=blame

  task automatic test_blame();
    longint total;
    watchdog_cycles = 60000;
    all_direct();
    for (int s = 0; s < 4; s++) begin
      configure(s, 0, 6'h15, 16 * 20);
      configure(s, 1, 6'h15, 16 * 27 + 16 * s);
      direct[s].warp_ctx = $urandom();
      blame_pc_a[s] = 48'hA000_0000_0000 + 48'(s);
      blame_pc_b[s] = 48'hB000_0000_0000 + 48'(s);
    end
    set_profiling(1'b1);

    // warp 0 issues at PC A, warps 1 to 15 at PC B, then all stall for reason 5
    for (int s = 0; s < 4; s++) direct[s].warp_active = 16'hFFFF;
    tick();
    for (int w = 0; w < WARPS; w++) begin
      for (int s = 0; s < 4; s++) begin
        direct[s].issue_valid = 1'b1;
        direct[s].issue_warp = 4'(w);
        direct[s].issue_pc = (w == 0) ? blame_pc_a[s] : blame_pc_b[s];
      end
      tick();
    end
    for (int s = 0; s < 4; s++) direct[s].warp_stall = {16{4'h5}};
    tick(3200);
    for (int s = 0; s < 4; s++) direct[s].warp_stall = '0;
    wait_records(400);
    for (int s = 0; s < 4; s++) begin
      total = blame_a[s] + blame_b[s];
      $display("scheduler %0d: %0d of %0d samples at PC B", s, blame_b[s], total);
      if (total != source_records[s]) fail($sformatf("scheduler %0d: samples at neither PC", s));
      if (total < 200 || blame_a[s] < total / 16 - 2 || blame_a[s] > total / 16 + 2)
        fail($sformatf("scheduler %0d: %0d of %0d samples blame warp 0, expected one in 16", s, blame_a[s], total));
    end
    stop_and_check();

    // PC valid rules
    for (int s = 0; s < 4; s++) begin
      zero_pc_records[s] = 0;
      configure(s, 0, 6'h13, 16 * 24 + 16 * s);
      configure(s, 1, EVENT_ISSUE, 1);
    end
    set_profiling(1'b1);
    // scheduler 0: warps 8 to 15 never issue
    // scheduler 1: warp 4 ends and a new warp takes its place
    // scheduler 2: warp 6 ends, and a new warp issues in its place
    // scheduler 3: warp 5 changes slot (final revision), warp 7 changes slot and issues
    for (int s = 0; s < 4; s++) direct[s].warp_active = 16'hFFFF;
    tick();
    for (int w = 0; w < WARPS; w++) begin
      for (int s = 0; s < 4; s++)
        if (s != 0 || w < 8) begin
          direct[s].issue_valid = 1'b1;
          direct[s].issue_warp = 4'(w);
          direct[s].issue_pc = 48'hC000_0000_0000 + 48'(s << 8) + 48'(w);
        end
      tick();
    end
    for (int s = 0; s < 4; s++) direct[s].warp_stall = {16{4'h3}};
    tick(500);
    direct[1].warp_active[4] = 1'b0;
    direct[2].warp_active[6] = 1'b0;
    direct[1].warp_stall[19:16] = 4'h0;
    direct[2].warp_stall[27:24] = 4'h0;
    direct[3].warp_ctx[11:10] = direct[3].warp_ctx[11:10] + 2'd1;
    direct[3].warp_ctx[15:14] = direct[3].warp_ctx[15:14] + 2'd2;
    tick(3);
    direct[1].warp_active[4] = 1'b1;
    direct[2].warp_active[6] = 1'b1;
    direct[1].warp_stall[19:16] = 4'h3;
    direct[2].warp_stall[27:24] = 4'h3;
    tick(2);
    direct[2].issue_valid = 1'b1;
    direct[2].issue_warp = 4'd6;
    direct[2].issue_pc = 48'hD000_0000_0006;
    direct[3].issue_valid = 1'b1;
    direct[3].issue_warp = 4'd7;
    direct[3].issue_pc = 48'hD000_0000_0007;
    tick();
    tick(1600);
    for (int s = 0; s < 4; s++) direct[s].warp_stall = '0;
    wait_records(400);
    stop_and_check();
    if (zero_pc_records[0] < 20) fail("no sample of a warp that never issued");
    if (zero_pc_records[1] < 2) fail("no sample of a new warp before its first issue");
    if (final_revision && zero_pc_records[3] < 2) fail("no sample of a warp after a slot change");

    // slots changing between the event and the pick (final revision)
    if (final_revision) begin
      all_direct();
      clear_selects();
      for (int s = 0; s < 4; s++) begin
        configure(s, 0, 6'h14, 16 * 20, 4'b0011);
        configure(s, 1, EVENT_ACTIVE, 16 * 24, 4'b0100);
      end
      set_profiling(1'b1);
      for (int s = 0; s < 4; s++) begin
        direct[s].warp_active = 16'hFFFF;
        direct[s].warp_stall = {16{4'h4}};
      end
      repeat (2000) begin
        for (int s = 0; s < 4; s++)
          for (int w = 0; w < WARPS; w++) direct[s].warp_ctx[2*w +: 2] = 2'($urandom_range(1, 2));
        tick();
      end
      for (int s = 0; s < 4; s++) direct[s].warp_stall = '0;
      stop_and_check();
      $display("picks discarded for their slot: %0d %0d %0d %0d", model.slot_discards[0],
               model.slot_discards[1], model.slot_discards[2], model.slot_discards[3]);
      if (model.slot_discards[0] + model.slot_discards[1] + model.slot_discards[2] + model.slot_discards[3] == 0)
        fail("no pick was discarded for its slot");
    end

    enable_windows();
  endtask

  // Enables and clears with a pulse in every port cycle around them. Counter 0 of scheduler 0
  // overflows on each pulse, so its records give the counted port cycles, and the reference
  // counters of the other sources must have counted exactly as many. The span must start no
  // earlier than 4 cycles before the enable's handshake and no later than its response, and end
  // likewise at the clear. Schedulers 1 to 3 issue once from pulse_warp near the enable, and a
  // later overflow blames that warp. Its PC from the last enable must not survive, an issue more
  // than 2 cycles after the first counted cycle must, and one in between may.
  task automatic enable_windows();
    localparam int BLAME_BIT = 11;
    localparam int TRIALS = 24;
    logic [31:0] start_count [SOURCES];
    logic [31:0] end_count [SOURCES];
    logic [127:0] record;
    logic [127:0] wanted;
    logic [47:0] pc;
    logic [47:0] issued [4];
    bit flag_left [4];
    longint base;
    longint on_accept;
    longint on_answer;
    longint off_accept;
    longint off_answer;
    longint first_counted;
    longint last_counted;
    longint at;
    int source;
    int first;
    int counted;
    int blamed [4];
    int dropped_before;
    int kept_inside;
    int dropped_inside;
    int kept_after;
    int earliest_on;
    int latest_on;
    int earliest_off;
    int latest_off;
    dropped_before = 0;
    kept_inside = 0;
    dropped_inside = 0;
    kept_after = 0;
    earliest_on = 1000;
    latest_on = -1000;
    earliest_off = 1000;
    latest_off = -1000;
    if (!offset_known) fail("bench: timestamp offset unknown before the enable windows");
    all_direct();
    clear_selects();
    single_warps();
    ready_mode = READY_HIGH;
    for (int s = 0; s < SOURCES; s++) reg_write(lost_address(s), 32'd0);
    configure(0, 0, 6'h20 + 6'(PULSE_BIT), 1);
    for (int s = 1; s < SOURCES; s++) configure(s, 0, 6'h20 + 6'(PULSE_BIT), 64'h1_0000_0000);
    for (int s = 1; s < 4; s++) configure(s, 1, 6'h20 + 6'(BLAME_BIT), 1);

    // lost flags left by earlier scenarios go into each counter's first record
    flag_left[0] = model.lost_flag[0][0] | accumulated_lost[0][0];
    for (int s = 1; s < 4; s++) flag_left[s] = model.lost_flag[s][1] | accumulated_lost[s][1];
    observe_begin();

    for (int trial = 0; trial < TRIALS; trial++) begin
      for (int s = 1; s < SOURCES; s++) read_count_low(s, 0, start_count[s]);
      first = observed_record.size();
      base = cycle + 4;
      for (int s = 0; s < SOURCES; s++) begin
        pulse_from[s] = base;
        pulse_to[s] = base + 60;
        pulse_stride[s] = 1;
      end
      // Early and late issues alternate, so that a PC kept from the enable before shows.
      for (int s = 1; s < 4; s++) begin
        issued[s] = 48'hE000_0000_0000 | 48'(trial << 8) | 48'(s);
        issue_at[s] = base + 6 + ((trial % 2 == 0) ? trial / 2 : TRIALS - 1 - trial / 2);
        issue_at_pc[s] = issued[s];
      end
      sequence_clear();
      sequence_add(ADDR_CTRL, 32'd1, base + 12);
      sequence_add(ADDR_CTRL, 32'd0, base + 44);
      sequence_launch();
      while (cycle < base + 35) tick();
      for (int s = 1; s < 4; s++) begin
        direct[s].event_bits[BLAME_BIT] = 1'b1;
        direct[s].event_warp = pulse_warp[s];
      end
      tick();
      sequence_finish();
      while (cycle <= base + 60) tick();
      for (int s = 0; s < SOURCES; s++) pulse_to[s] = -1;
      on_accept = sequence_accepted[0];
      on_answer = sequence_answered[0];
      off_accept = sequence_accepted[1];
      off_answer = sequence_answered[1];
      poll_drained(off_accept + 1040, "after an enable window");
      for (int s = 1; s < SOURCES; s++) read_count_low(s, 0, end_count[s]);

      // counted span from scheduler 0
      counted = 0;
      first_counted = -1;
      last_counted = -1;
      for (int i = first; i < observed_record.size(); i++) begin
        record = observed_record[i];
        if (record[18:16] != 3'd0) continue;
        at = ts_difference(record[127:80], ts_offset);
        wanted = pulse_record(0, 0, 6'h20 + 6'(PULSE_BIT), record[127:80]);
        wanted[REC_LOST_BIT] = flag_left[0];
        flag_left[0] = 1'b0;
        if (record !== wanted)
          fail($sformatf("record in an enable window\n    seen     %s\n    expected %s", record_text(record), record_text(wanted)));
        else if (first_counted >= 0 && at != last_counted + 1)
          fail($sformatf("enable window: port cycle %0d counted after %0d", at, last_counted));
        if (first_counted < 0) first_counted = at;
        last_counted = at;
        counted++;
      end
      if (counted == 0) begin
        fail($sformatf("enable accepted at cycle %0d counted no pulse", on_accept));
        continue;
      end
      if (first_counted < on_accept - 4 || first_counted > on_answer)
        fail($sformatf("enable: first counted port cycle %0d, outside %0d to %0d", first_counted, on_accept - 4, on_answer));
      if (last_counted + 1 < off_accept - 4 || last_counted + 1 > off_answer)
        fail($sformatf("clear: first uncounted port cycle %0d, outside %0d to %0d", last_counted + 1, off_accept - 4, off_answer));
      if (int'(first_counted - on_accept) < earliest_on) earliest_on = int'(first_counted - on_accept);
      if (int'(first_counted - on_accept) > latest_on) latest_on = int'(first_counted - on_accept);
      if (int'(last_counted + 1 - off_accept) < earliest_off) earliest_off = int'(last_counted + 1 - off_accept);
      if (int'(last_counted + 1 - off_accept) > latest_off) latest_off = int'(last_counted + 1 - off_accept);
      for (int s = 1; s < SOURCES; s++)
        if (int'(end_count[s] - start_count[s]) != counted)
          fail($sformatf("source %0d counted %0d pulses of an enable in which scheduler 0 counted %0d",
                         s, end_count[s] - start_count[s], counted));

      // PC of the blamed warp
      blamed = '{default: 0};
      for (int i = first; i < observed_record.size(); i++) begin
        record = observed_record[i];
        source = int'(record[18:16]);
        if (source == 0) continue;
        if (source > 3 || record[23:19] != 5'd1) begin
          fail({"record of a counter not in use: ", record_text(record)});
          continue;
        end
        blamed[source]++;
        pc = record[79:32];
        wanted = pulse_record(source, 1, 6'h20 + 6'(BLAME_BIT), ts_offset + 48'(base + 36));
        wanted[79:32] = pc;
        wanted[REC_LOST_BIT] = flag_left[source];
        flag_left[source] = 1'b0;
        if (record !== wanted)
          fail($sformatf("blame after an enable\n    seen     %s\n    expected %s", record_text(record), record_text(wanted)));
        if (issue_at[source] < first_counted) begin
          if (pc != '0)
            fail($sformatf("scheduler %0d: PC %012h survived the enable, with the only issue at port cycle %0d before the first counted cycle %0d",
                           source, pc, issue_at[source], first_counted));
          else dropped_before++;
        end else if (issue_at[source] > first_counted + 2) begin
          if (pc != issued[source])
            fail($sformatf("scheduler %0d: PC %012h, expected %012h from the issue at port cycle %0d (first counted cycle %0d)",
                           source, pc, issued[source], issue_at[source], first_counted));
          else kept_after++;
        end else if (pc == issued[source]) kept_inside++;
        else if (pc == '0) dropped_inside++;
        else
          fail($sformatf("scheduler %0d: PC %012h after an issue at port cycle %0d in the invalidation window",
                         source, pc, issue_at[source]));
      end
      for (int s = 1; s < 4; s++) begin
        if (blamed[s] != 1) fail($sformatf("scheduler %0d: %0d records of one blamed overflow", s, blamed[s]));
        issue_at[s] = -1;
      end
    end

    $display("enable windows: first counted cycle %0d to %0d after the enable's handshake, first uncounted %0d to %0d after the clear's",
             earliest_on, latest_on, earliest_off, latest_off);
    $display("issues near an enable: %0d dropped before the first counted cycle, %0d dropped and %0d kept within 2 cycles after it, %0d kept later",
             dropped_before, dropped_inside, kept_inside, kept_after);
    if (dropped_before == 0 || kept_after == 0 || kept_inside + dropped_inside == 0)
      fail("bench: the issues did not fall on both sides of the PC invalidation");
    check_no_loss("after the enable windows");
  endtask

  //--------------------------------------------------------------------
  // test=burst

  task automatic test_burst();
    real ratio;
    real worst;
    longint span;
    longint baseline;
    watchdog_cycles = 60000;
    worst = 0.0;
    all_direct();
    for (int s = 0; s < 4; s++) begin
      for (int n = 0; n < counters; n++) configure(s, n, 6'h20 + 6'(s), 1);
      direct[s].warp_ctx = $urandom();
    end
    for (int n = 0; n < SHARED_COUNTERS; n++) configure(4, n, 6'h24, 1);
    ready_mode = READY_HIGH;
    set_profiling(1'b1);

    // every counter of one source overflows in one cycle
    for (int round = 0; round < 2; round++)
      for (int s = 0; s < SOURCES; s++) begin
        first_record_cycle[s] = -1;
        baseline = source_records[s];
        if (s < 4) begin
          direct[s].event_bits[s] = 1'b1;
          direct[s].event_warp = 4'($urandom_range(15));
        end else direct_shared[4] = 1'b1;
        tick();
        wait_records(500);
        tick(10);
        if (source_records[s] - baseline != longint'(counters_of(s)))
          fail($sformatf("burst of source %0d: %0d records, expected %0d", s, source_records[s] - baseline, counters_of(s)));
        span = final_record_cycle[s] - first_record_cycle[s] + 1;
        ratio = real'(span) / real'(counters_of(s));
        $display("source %0d: %0d records in %0d cycles", s, counters_of(s), span);
        if (s < 4 && ratio > worst) worst = ratio;
      end

    $display("FIGURE drain_cycles_per_counter %0.3f", worst);

    // every source at once
    for (int s = 0; s < 4; s++) begin
      direct[s].event_bits[s] = 1'b1;
      direct[s].event_warp = 4'($urandom_range(15));
    end
    direct_shared[4] = 1'b1;
    tick();
    wait_records(1000);
    stop_and_check();

    shared_losses();
  endtask

  //--------------------------------------------------------------------
  // Shared-unit losses

  localparam int FILL_BIT = 14;
  localparam int DROP_BIT = 20;
  localparam int KEEP_BIT = 21;
  localparam int ROTATE_BIT = 5;

  // As stop_and_check, without reading back every counter
  task automatic stop_and_check_lost();
    set_profiling(1'b0);
    wait_drained(1000);
    check_lost_registers();
  endtask

  task automatic pulse_shared(int index);
    direct_shared[index] = 1'b1;
    tick();
  endtask

  // Scheduler counters that fill the staging FIFO while trace_ready is low
  task automatic configure_fill();
    for (int s = 0; s < 4; s++)
      for (int n = 0; n < counters; n++) configure(s, n, 6'h20 + 6'(FILL_BIT), 1);
  endtask

  // Three bursts of every scheduler counter, more than the staging FIFO, its output stage and
  // the leave register hold. The merge then pops nothing, and the shared-unit queue keeps the
  // first samples that reach it, as many as it holds.
  task automatic block_trace();
    ready_mode = READY_LOW;
    repeat (3) begin
      for (int s = 0; s < 4; s++) begin
        direct[s].event_bits[FILL_BIT] = 1'b1;
        direct[s].event_warp = 4'($urandom_range(15));
      end
      tick();
      tick(counters + 8);
    end
    tick(200);
  endtask

  task automatic release_trace();
    ready_mode = READY_HIGH;
    while (scheduler_outstanding() > 0 || model.any_pending()) tick();
    tick(40);
  endtask

  task automatic select_shared(int n, int index);
    reg_write(counter_address(SHARED_SOURCE, n, FIELD_SELECT), 32'(6'h20 + 6'(index)));
  endtask

  // One overflow of every shared counter with the trace port free. The records carry the lost
  // flags that the drops before them set.
  task automatic shared_flag_check();
    set_profiling(1'b1);
    for (int n = 0; n < SHARED_COUNTERS; n++)
      if (model.event_code[SHARED_SOURCE][n] == 6'h20 + 6'(KEEP_BIT)) begin
        pulse_shared(KEEP_BIT);
        tick(SHARED_COUNTERS + 16);
        break;
      end
    pulse_shared(DROP_BIT);
    wait_records(SHARED_COUNTERS + 200);
    stop_and_check_lost();
  endtask

  // Every shared counter overflows in two consecutive cycles. All but the counter picked in
  // the cycle of its second overflow lose a sample, which LOST and the next records show.
  // Then drops at a full queue, first for the counters with one index bit set, so that each
  // counter's lost flag is checked against its neighbour's drop, and then in the drain, where
  // profiling is off before most of the drops.
  task automatic shared_losses();
    all_direct();
    clear_selects();
    for (int s = 0; s < SOURCES; s++) reg_write(lost_address(s), 32'd0);
    configure_fill();
    for (int n = 0; n < SHARED_COUNTERS; n++) configure(SHARED_SOURCE, n, 6'h20 + 6'(DROP_BIT), 1);
    set_profiling(1'b1);
    direct_shared[DROP_BIT] = 1'b1;
    tick();
    pulse_shared(DROP_BIT);
    wait_records(SHARED_COUNTERS + 200);
    stop_and_check_lost();
    if (model.lost_count[SHARED_SOURCE] != 32'(SHARED_COUNTERS - 1))
      fail($sformatf("bench: back-to-back overflows of the shared counters lost %0d samples, expected %0d",
                     model.lost_count[SHARED_SOURCE], SHARED_COUNTERS - 1));

    // drops at a full queue, by index bit
    for (int index_bit = 0; index_bit < 5; index_bit++) begin
      for (int n = 0; n < SHARED_COUNTERS; n++) select_shared(n, n[index_bit] ? DROP_BIT : KEEP_BIT);
      set_profiling(1'b1);
      block_trace();
      pulse_shared(DROP_BIT);
      tick(SHARED_COUNTERS + 16);
      pulse_shared(DROP_BIT);
      tick(SHARED_COUNTERS + 16);
      release_trace();
      stop_and_check_lost();
      shared_flag_check();
    end

    // drops after the clear of CTRL.ENABLE, in two passes that start the pick half way apart
    for (int n = 0; n < SHARED_COUNTERS; n++) select_shared(n, DROP_BIT);
    for (int pass = 0; pass < 2; pass++) begin
      int rotate;
      int rotate_sched;
      if (pass == 1) begin
        rotate = (model.last_pick[SHARED_SOURCE] + SHARED_COUNTERS / 2) % SHARED_COUNTERS;
        rotate_sched = (model.last_pick[0] + counters / 2) % counters;
        select_shared(rotate, KEEP_BIT);
        reg_write(counter_address(0, rotate_sched, FIELD_SELECT), all_slots(6'h20 + 6'(ROTATE_BIT)));
        set_profiling(1'b1);
        direct[0].event_bits[ROTATE_BIT] = 1'b1;
        pulse_shared(KEEP_BIT);
        wait_records(200);
        stop_and_check_lost();
        select_shared(rotate, DROP_BIT);
        reg_write(counter_address(0, rotate_sched, FIELD_SELECT), all_slots(6'h20 + 6'(FILL_BIT)));
      end
      set_profiling(1'b1);
      block_trace();
      pulse_shared(DROP_BIT);
      tick(SHARED_COUNTERS + 16);

      // The overflows are 5 cycles clear of the window in which the clear could still count
      // them. Every counter of scheduler 0 is pending at the clear as well.
      direct[0].event_bits[FILL_BIT] = 1'b1;
      direct[0].event_warp = pulse_warp[0];
      pulse_shared(DROP_BIT);
      sequence_clear();
      sequence_add(ADDR_CTRL, 32'd0, cycle + 5);
      sequence_run();
      tick(SHARED_COUNTERS + 16);
      release_trace();
      wait_drained(1000);
      check_lost_registers();
      shared_flag_check();
    end
    check_counters();
  endtask

  //--------------------------------------------------------------------
  // test=workload

  // Every counter takes all four slots. With random slot masks the final revision's counters
  // overflow about half as often, its scheduler sources no longer fill their buffers, and the
  // trace port waits on their bounds, which the rate of one record per cycle does not cover.
  task automatic configure_workload();
    for (int s = 0; s < 4; s++) begin
      for (int n = 0; n < counters; n++)
        case (n % 4)
          0, 1: configure(s, n, EVENT_ISSUE, counters + n % 3);
          2: configure(s, n, EVENT_ACTIVE, 16 * (counters + n % 5));
          default: configure(s, n, (n % 8 == 3) ? 6'h20 + 6'(n % 16) : 6'h08 + 6'(n % 8), counters);
        endcase
      set_random(s, 900, 600, 100, 20, final_revision ? 20 : 0);
    end
    for (int n = 0; n < SHARED_COUNTERS; n++) configure(4, n, 6'h20 + 6'(n), 24 + n % 4);
    shared_mode = MODE_RANDOM;
    shared_rate = 500;
    ready_mode = READY_HIGH;
  endtask

  task automatic test_workload();
    longint start_records;
    longint clear_cycle;
    real rate;
    watchdog_cycles = 60000;
    loss_allowed = 1'b1;
    configure_workload();
    set_profiling(1'b1);

    // every source backlogged, trace_ready held high
    tick(1000);
    start_records = records_seen;
    gap_cycles.delete();
    measuring = 1'b1;
    tick(4000);
    measuring = 1'b0;
    rate = real'(records_seen - start_records) / 4000.0;
    $display("FIGURE trace_records_per_cycle %0.4f", rate);
    if (gap_cycles.size() > 0)
      fail($sformatf("trace_valid low in %0d of 4000 cycles with every source backlogged, first at cycle %0d",
                     gap_cycles.size(), gap_cycles[0]));

    // the drain completes within 1,000 cycles of the clear
    set_profiling(1'b0);
    clear_cycle = result_b;
    wait_drained(int'(1000 - (cycle - clear_cycle)) + 30);
    check_lost_registers();
    check_counters();
    $display("records %0d, discarded at a full buffer %0d %0d %0d %0d %0d", records_seen,
             discards[0], discards[1], discards[2], discards[3], discards[4]);
    for (int s = 0; s < 4; s++)
      if (discards[s] == 0) fail($sformatf("bench: scheduler source %0d never filled its buffer, so the rate was measured without a backlog", s));
  endtask

  //--------------------------------------------------------------------
  // test=backpressure

  task automatic pulse_every_source();
    for (int s = 0; s < 4; s++) begin
      extra_event[s] = 16'h8000;
      extra_event_warp[s] = 4'($urandom_range(15));
    end
    extra_shared = 32'h8000_0000;
    tick();
  endtask

  task automatic test_backpressure();
    watchdog_cycles = 80000;
    configure_moderate(40);
    for (int s = 0; s < 4; s++) begin
      configure(s, 4, 6'h2F, 1, random_mask());
      event_allow[s] = 16'h7FFF;
      issue_rate[s] = 200;
    end
    configure(4, 0, 6'h3F, 1);
    shared_allow = 32'h7FFF_FFFF;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    set_profiling(1'b1);

    // random trace_ready with long stalls
    repeat (6) begin
      tick(150 + $urandom_range(100));
      ready_mode = READY_LOW;
      tick(20 + $urandom_range(80));
      ready_mode = READY_RANDOM;
    end
    ready_mode = READY_LOW;
    tick(200);
    ready_mode = READY_RANDOM;
    tick(400);

    // a 200-cycle stall with records waiting and the sources idle, then new samples
    all_direct();
    shared_allow = 32'h7FFF_FFFF;
    ready_mode = READY_HIGH;
    wait_records(2000);
    pulse_every_source();
    tick(12);
    ready_mode = READY_LOW;
    tick(200);
    for (int i = 0; i < 12; i++) begin
      pulse_every_source();
      tick(2);
    end
    tick(50);
    ready_mode = READY_RANDOM;
    wait_records(2000);
    stop_and_check();

    // buffer-full loss
    for (int s = 0; s < SOURCES; s++) reg_write(lost_address(s), 32'h0);
    loss_allowed = 1'b1;
    lost_records = 0;
    for (int s = 0; s < 4; s++) begin
      for (int n = 0; n < 8; n++) configure(s, n, EVENT_ISSUE, counters + n % 4);
      set_random(s, 900, 100, 40, 5, final_revision ? 5 : 0);
    end
    for (int n = 0; n < SHARED_COUNTERS; n++) configure(4, n, 6'h20 + 6'(n), 24);
    shared_mode = MODE_RANDOM;
    shared_rate = 600;
    ready_mode = READY_LOW;
    set_profiling(1'b1);
    tick(1500);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    tick(500);
    set_profiling(1'b0);
    wait_drained(5000);
    for (int s = 0; s < SOURCES; s++) reg_write(lost_address(s), 32'h0, 4'h3);
    check_lost_registers();
    $display("discarded at a full buffer: %0d %0d %0d %0d %0d, records with the lost flag %0d",
             discards[0], discards[1], discards[2], discards[3], discards[4], lost_records);
    for (int s = 0; s < 4; s++) if (discards[s] == 0) fail($sformatf("source %0d lost nothing to a full buffer", s));
    if (lost_records == 0) fail("no record carried the lost flag");
    check_counters();
    for (int s = 0; s < SOURCES; s++) begin
      reg_write(lost_address(s), 32'h1234_5678);
      reg_check(lost_address(s));
    end
  endtask

  //--------------------------------------------------------------------
  // test=order

  task automatic pulse_source(int s);
    if (s < 4) begin
      direct[s].event_bits[$urandom_range((counters < 16) ? counters - 1 : 15)] = 1'b1;
      direct[s].event_warp = 4'($urandom_range(15));
    end else direct_shared[$urandom_range(23)] = 1'b1;
  endtask

  task automatic test_order();
    int first;
    int second;
    int delta;
    longint seen;
    watchdog_cycles = 90000;
    all_direct();
    for (int s = 0; s < 4; s++) begin
      for (int n = 0; n < counters; n++) configure(s, n, 6'h20 + 6'(n % 16), 1);
      direct[s].warp_ctx = $urandom();
      direct[s].warp_stall = {$urandom(), $urandom()};
    end
    for (int n = 0; n < SHARED_COUNTERS; n++) configure(4, n, 6'h20 + 6'(n), 1);
    set_profiling(1'b1);

    // equal timestamps across the five sources
    for (int trial = 0; trial < 60; trial++) begin
      for (int s = 0; s < SOURCES; s++)
        if ($urandom_range(3) != 0) repeat (1 + $urandom_range(2)) pulse_source(s);
      ready_mode = (trial % 3 == 0) ? READY_RANDOM : READY_HIGH;
      ready_percent = 50;
      tick();
      tick(30 + $urandom_range(20));
    end
    ready_mode = READY_HIGH;
    wait_records(500);

    // one source waking within three cycles of another's record
    for (int trial = 0; trial < 48; trial++) begin
      first = $urandom_range(4);
      second = (first + 1 + $urandom_range(3)) % SOURCES;
      delta = $urandom_range(3);
      tick(100);
      pulse_source(first);
      if (trial % 2 == 0) begin
        tick();
        seen = records_seen;
        for (int wait_cycles = 0; records_seen == seen && wait_cycles < 300; wait_cycles++) tick();
        if (records_seen == seen) fail("no record within 300 cycles of an event");
        if (delta > 0) tick(delta);
      end else if (delta > 0) begin
        tick();
        if (delta > 1) tick(delta - 1);
      end
      pulse_source(second);
      tick();
      wait_records(300);
    end

    // random traffic, with a warp issuing in every cycle for the capture latency
    for (int s = 0; s < 4; s++) begin
      set_random(s, 300, 25, 40, 5, final_revision ? 5 : 0);
      event_warp_fixed[s] = 5;
    end
    generator_active[2][5] = 1'b1;
    probe_on[2] = 1'b1;
    probe_warp[2] = 4'd5;
    shared_mode = MODE_RANDOM;
    shared_rate = 3;
    shared_allow = 32'h00FF_FFFF;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    tick(2500);
    stop_and_check();
    report_latency();

    // order under rapid toggling and after TIME loads
    rapid_toggles();
    time_loads(18, 0);
  endtask

  //--------------------------------------------------------------------
  // test=wrap

  task automatic test_wrap();
    logic [47:0] value;
    longint first;
    longint last;
    longint elapsed;
    watchdog_cycles = 60000;
    configure_moderate();

    // TIME loaded just below 2^48 while drained
    time_check_value = FULL_SCALE - 48'd900;
    write_time(time_check_value);
    offset_known = 1'b0;
    prior_valid = 1'b0;
    time_check_pending = 1'b1;
    read_time(value, first, last);
    elapsed = ts_difference(value, time_check_value);
    if (elapsed < first - time_check_last || elapsed > last - time_check_first)
      fail($sformatf("TIME read %012h after loading %012h", value, time_check_value));

    ready_mode = READY_RANDOM;
    ready_percent = 80;
    set_profiling(1'b1);
    tick(600);
    // ignored while profiling is enabled
    write_time(48'h0000_1000_0000);
    tick(1000);
    check_time();
    stop_and_check();
    if (!wrap_seen) fail("no record crossed the timestamp wrap");
    check_time();

    count_carries();
  endtask

  // Counters started 3 events below a carry into one bit, a different bit for each counter
  // and phase (2n + phase for shared counter n, 4n + phase + 1 for counter n of scheduler 0),
  // and in the last phase 3 below their own overflow. Every count bit of every counter is then
  // seen counting both as 0 and as 1, and every carry of the incrementers is taken.
  task automatic count_carries();
    localparam int SHARED_BIT = 22;
    localparam int SCHED_BIT = 10;
    logic [47:0] start;
    int position;
    all_direct();
    clear_selects();
    single_warps();
    ready_mode = READY_HIGH;
    for (int n = 0; n < SHARED_COUNTERS; n++) begin
      write_pair(SHARED_SOURCE, n, FIELD_INTERVAL_LO, FULL_SCALE - 48'd999);
      reg_write(counter_address(SHARED_SOURCE, n, FIELD_SELECT), 32'(6'h20 + 6'(SHARED_BIT)));
    end
    for (int n = 0; n < counters; n++) begin
      write_pair(0, n, FIELD_INTERVAL_LO, FULL_SCALE - 48'd999);
      reg_write(counter_address(0, n, FIELD_SELECT), all_slots(6'h20 + 6'(SCHED_BIT)));
    end
    for (int phase = 0; phase < 5; phase++) begin
      for (int n = 0; n < SHARED_COUNTERS; n++) begin
        position = 2 * n + phase;
        start = (phase < 2 && position < 48) ? (48'd1 << position) - 48'd3 : FULL_SCALE - 48'd2;
        if (phase < 3) write_pair(SHARED_SOURCE, n, FIELD_COUNT_LO, start);
      end
      for (int n = 0; n < counters; n++) begin
        position = 4 * n + phase + 1;
        start = (phase < 4 && position < 48) ? (48'd1 << position) - 48'd3 : FULL_SCALE - 48'd2;
        write_pair(0, n, FIELD_COUNT_LO, start);
      end
      set_profiling(1'b1);
      repeat (6) begin
        direct_shared[SHARED_BIT] = 1'b1;
        direct[0].event_bits[SCHED_BIT] = 1'b1;
        direct[0].event_warp = pulse_warp[0];
        tick();
        tick(SHARED_COUNTERS + 8);
      end
      wait_records(200);
      stop_and_check_lost();
      for (int n = 0; n < SHARED_COUNTERS; n++) begin
        reg_check(counter_address(SHARED_SOURCE, n, FIELD_COUNT_LO));
        reg_check(counter_address(SHARED_SOURCE, n, FIELD_COUNT_HI));
      end
      for (int n = 0; n < counters; n++) begin
        reg_check(counter_address(0, n, FIELD_COUNT_LO));
        reg_check(counter_address(0, n, FIELD_COUNT_HI));
      end
    end
  endtask

  //--------------------------------------------------------------------
  // test=drain

  task automatic test_drain();
    bit drained;
    longint baseline;
    watchdog_cycles = 90000;
    for (int s = 0; s < 4; s++) begin
      // Scheduler 2 takes every slot, so that each of its counters overflows
      // on the last pulse and some are still pending at the clear.
      if (s == 2) for (int n = 0; n < counters; n++) configure(2, n, 6'h2F, 1);
      else begin
        for (int n = 0; n < 3; n++) configure(s, n, EVENT_ISSUE, 24 + n, random_mask());
        configure(s, 3, EVENT_ACTIVE, 16 * 24 + $urandom_range(100), random_mask());
        configure(s, 4, EVENT_ACTIVE, 16 * 30, random_mask());
        configure(s, 5, 6'h20 + 6'($urandom_range(14)), 24, random_mask());
      end
      set_random(s, 700, 150, 40, 8, final_revision ? 8 : 0);
      event_allow[s] = 16'h7FFF;
    end
    for (int n = 0; n < 4; n++) configure(4, n, 6'h20 + 6'(n), 1);
    ready_mode = READY_LOW;
    set_profiling(1'b1);

    // records fill the staging FIFO and wait in every buffer
    extra_shared = 32'hF;
    tick();
    tick(3);
    extra_shared = 32'hF;
    tick();
    for (int i = 0; i < 3; i++) begin
      tick(250);
      extra_event[2] = 16'h8000;
      extra_event_warp[2] = 4'($urandom_range(15));
      tick();
    end
    tick(150);
    extra_event[2] = 16'h8000;
    extra_event_warp[2] = 4'd3;
    extra_shared = 32'h7;
    tick();
    // A lead of 4 quiet cycles still keeps these events more than 4 cycles
    // ahead of the clear, which cannot take effect before its write is
    // accepted.
    set_profiling(1'b0, 4);
    $display("counters of scheduler 2 pending when the clear was accepted: %0d of %0d, when it was answered: %0d",
             pending_at_accept[2], counters, pending_at_switch[2]);
    if (pending_at_accept[2] == 0) fail("bench: no counter pending when profiling was turned off");
    baseline = valid_cycles;
    tick(300);
    read_status(drained);
    if (drained) fail("STATUS.DRAINED set while records wait at a stalled trace port");
    if (valid_cycles - baseline < 300) fail("trace_valid low while records wait");

    // release the trace port
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    wait_drained(6000);
    $display("records per source: %0d %0d %0d %0d %0d", source_records[0], source_records[1],
             source_records[2], source_records[3], source_records[4]);
    check_lost_registers();
    check_counters();

    // configuration while profiling is off
    all_direct();
    clear_selects();
    for (int s = 0; s < SOURCES; s++) begin
      configure(s, 0, 6'h21, 1);
      configure(s, 1, 6'h22, 1 + s);
      check_counter(s, 0);
      check_counter(s, 1);
    end

    // nothing stale at the next enable
    baseline = records_seen;
    set_profiling(1'b1);
    tick(300);
    if (records_seen != baseline) fail("record without an event after a new enable");
    for (int s = 0; s < 4; s++) direct[s].event_bits[1] = 1'b1;
    direct_shared[1] = 1'b1;
    tick();
    wait_records(300);
    stop_and_check();

    // short enables and TIME loads after long idle periods
    short_enables();
    time_loads(6, 3000);
  endtask

  //--------------------------------------------------------------------
  // test=idle

  task automatic test_idle();
    longint baseline;
    bit drained;
    watchdog_cycles = 40000;
    configure_moderate();
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    set_profiling(1'b1);
    tick(500);
    stop_and_check();

    // profiling off, event buses toggling
    baseline = valid_cycles;
    for (int s = 0; s < 4; s++) set_random(s, 900, 500, 200, 50, final_revision ? 50 : 0);
    shared_rate = 300;
    tick(4000);
    if (valid_cycles != baseline) fail("trace_valid high while profiling is off and drained");
    read_status(drained);
    if (!drained) fail("STATUS.DRAINED clear while idle");
    reg_check(ADDR_CTRL);
    check_lost_registers();
    check_counters();
    check_time();
  endtask

  //--------------------------------------------------------------------
  // test=idle_power

  // Marks the window that power analysis reads: 1 under full load, 2 while
  // profiling is off and drained
  int power_window = 0;

  task automatic test_idle_power();
    int window;
    longint from;
    longint baseline;
    bit drained;
    window = 2000;
    void'($value$plusargs("power_cycles=%d", window));
    watchdog_cycles = 20000 + 2 * longint'(window);
    loss_allowed = 1'b1;
    configure_workload();
    set_profiling(1'b1);
    tick(1000);

    // full load, as in the workload run
    from = cycle;
    power_window = 1;
    tick(window);
    power_window = 0;
    $display("power window full %0d %0d", from, cycle);

    // profiling off and drained, buses as under full load
    set_profiling(1'b0);
    wait_drained(1000);
    tick(32);
    baseline = valid_cycles;
    from = cycle;
    power_window = 2;
    tick(window);
    power_window = 0;
    $display("power window idle %0d %0d", from, cycle);
    if (valid_cycles != baseline) fail("trace_valid high in the idle window");
    read_status(drained);
    if (!drained) fail("STATUS.DRAINED clear after the idle window");
    check_lost_registers();
    check_counters();
  endtask

  //--------------------------------------------------------------------
  // test=core_reset

  task automatic wait_core_reset(int count);
    while (core_resets == count) @(posedge clk);
    while (!rst_n) @(posedge clk);
  endtask

  task automatic check_first_access(longint rise_cycle, logic [31:0] id);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(ADDR_ID, data, response);
    if (response !== 2'b00 || data !== id) fail($sformatf("first read after a reset: %08h %b", data, response));
    if (result_ar - rise_cycle > 20)
      fail($sformatf("first read after a reset accepted %0d cycles after it ended", result_ar - rise_cycle));
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [31:0] id;
    logic [15:0] target;
    bit drained;
    int count;
    watchdog_cycles = 120000;
    id = model.id_value();

    // core reset of exactly 16 cycles in mid-traffic
    configure_moderate();
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    set_profiling(1'b1);
    tick(600);
    count = core_resets;
    core_reset_length = 16;
    core_reset_at = cycle + 2;
    wait_core_reset(count);
    check_first_access(core_rise_cycle, id);
    reset_time_check_pending = 1'b1;
    reset_time_rise = core_rise_cycle;
    read_status(drained);
    if (!drained) fail("STATUS.DRAINED clear after a core reset");
    check_all_registers();
    configure_moderate();
    set_profiling(1'b1);
    tick(600);
    check_time();
    stop_and_check();

    // core reset in each cycle of a write
    all_direct();
    target = counter_address(0, 3, FIELD_SELECT);
    for (int offset = 0; offset < 24; offset++) begin
      reg_write(target, 32'h21);
      count = core_resets;
      request_write = 1'b1;
      request_read = 1'b0;
      request_waddr = target;
      request_wdata = 32'h3A;
      request_wstrb = 4'hF;
      request_aw_delay = 0;
      request_w_delay = 0;
      request_core_reset_offset = offset;
      axi_run();
      request_core_reset_offset = -1;
      if (result_bresp !== 2'b00) fail($sformatf("write hit by a core reset at offset %0d: response %b", offset, result_bresp));
      wait_core_reset(count);
      tick(2);
      reg_read(target, data);
      if (!result_core_reset && data !== 32'h0)
        fail($sformatf("register %08h after a core reset that followed its write", data));
      else if (result_aw < core_rise_cycle && result_w < core_rise_cycle && data !== 32'h0)
        fail($sformatf("write accepted before the core reset left %08h, expected 0 (offset %0d)", data, offset));
      else if (result_aw > core_rise_cycle && result_w > core_rise_cycle && data !== 32'h3A)
        fail($sformatf("write accepted after the core reset left %08h (offset %0d)", data, offset));
      else if (data !== 32'h0 && data !== 32'h3A)
        fail($sformatf("register %08h after a write hit by a core reset", data));
      void'(model.write(target, data, 4'hF));
    end

    // core reset in each cycle of a read
    for (int offset = 0; offset < 20; offset++) begin
      count = core_resets;
      request_write = 1'b0;
      request_read = 1'b1;
      request_raddr = ADDR_ID;
      request_ar_delay = 0;
      request_core_reset_offset = offset;
      axi_run();
      request_core_reset_offset = -1;
      if (result_rresp !== 2'b00 || (result_rdata !== id && result_rdata !== 32'h0))
        fail($sformatf("read hit by a core reset at offset %0d: %08h %b", offset, result_rdata, result_rresp));
      wait_core_reset(count);
    end

    // resets with profiling off clear the counters too
    check_all_registers();

    // both resets together at their minimum lengths, in mid-traffic
    configure_moderate();
    set_profiling(1'b1);
    tick(400);
    count = core_resets;
    reset_both = 1'b1;
    core_reset_length = 16;
    axi_reset_length = 8;
    axi_reset_at = axi_cycle + 2;
    wait_core_reset(count);
    reset_both = 1'b0;
    while (!axi_rst_n) @(posedge clk);
    check_first_access(core_rise_cycle, id);
    reset_time_check_pending = 1'b1;
    reset_time_rise = core_rise_cycle;
    check_all_registers();
    configure_moderate();
    set_profiling(1'b1);
    tick(500);
    stop_and_check();
    check_time();

    shared_flags_reset(id);
  endtask

  // Core reset while every shared counter holds its lost flag from a drop at a full queue and
  // the trace port is stalled. The first record of each counter after the reset has its flag
  // clear.
  task automatic shared_flags_reset(logic [31:0] id);
    int count;
    all_direct();
    clear_selects();
    configure_fill();
    for (int n = 0; n < SHARED_COUNTERS; n++) configure(SHARED_SOURCE, n, 6'h20 + 6'(DROP_BIT), 1);
    set_profiling(1'b1);
    block_trace();
    pulse_shared(DROP_BIT);
    tick(SHARED_COUNTERS + 16);
    pulse_shared(DROP_BIT);
    tick(SHARED_COUNTERS + 16);
    count = core_resets;
    core_reset_length = 16;
    core_reset_at = cycle + 2;
    wait_core_reset(count);
    ready_mode = READY_HIGH;
    check_first_access(core_rise_cycle, id);
    for (int n = 0; n < SHARED_COUNTERS; n++) configure(SHARED_SOURCE, n, 6'h20 + 6'(DROP_BIT), 1);
    set_profiling(1'b1);
    pulse_shared(DROP_BIT);
    wait_records(SHARED_COUNTERS + 200);
    stop_and_check_lost();
    if (source_records[SHARED_SOURCE] == 0) fail("bench: no shared-unit record after the reset");
  endtask

  //--------------------------------------------------------------------
  // test=axi_reset

  task automatic check_first_axi_access(logic [15:0] address);
    logic [31:0] data;
    logic [31:0] wanted;
    reg_read(address, data);
    wanted = model.read(address);
    if (data !== wanted) fail($sformatf("first read after an AXI reset: %08h, expected %08h", data, wanted));
    if (result_ar_axi - axi_rise_axi_cycle > 10)
      fail($sformatf("first read after an AXI reset accepted %0d axi_clk cycles after it ended",
                     result_ar_axi - axi_rise_axi_cycle));
  endtask

  task automatic test_axi_reset();
    string history;
    bit dropped;
    bit both_accepted;
    logic [1:0] response;
    logic [31:0] data;
    logic [15:0] target;
    int count;
    watchdog_cycles = 80000;
    configure_moderate();
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    set_profiling(1'b1);
    tick(400);

    // AXI reset alone in mid-traffic, with a read in progress
    for (int i = 0; i < 4; i++) begin
      count = axi_resets;
      request_write = 1'b0;
      request_read = 1'b1;
      request_raddr = counter_address(i, 0, FIELD_SELECT);
      request_ar_delay = 0;
      request_axi_reset_offset = i;
      axi_run();
      request_axi_reset_offset = -1;
      if (!result_dropped && result_rdata !== model.read(request_raddr))
        fail($sformatf("read completed before an AXI reset returned %08h", result_rdata));
      while (axi_resets == count) @(posedge clk);
      check_first_axi_access(ADDR_ID);
      tick(200);
    end
    tick(300);
    stop_and_check();

    // AXI reset in each cycle of a write
    target = counter_address(3, counters - 1, FIELD_SELECT);
    for (int offset = 0; offset < 12; offset++) begin
      reg_write(target, 32'h11);
      count = axi_resets;
      request_write = 1'b1;
      request_read = 1'b0;
      request_waddr = target;
      request_wdata = 32'h2A;
      request_wstrb = 4'hF;
      request_aw_delay = 0;
      request_w_delay = 0;
      request_axi_reset_offset = offset;
      axi_run();
      request_axi_reset_offset = -1;
      history = axi_history();
      dropped = result_dropped;
      both_accepted = result_aw_axi >= 0 && result_w_axi >= 0;
      response = result_bresp;
      while (axi_resets == count) @(posedge clk);
      history = {history, $sformatf(", AXI reset from %0d", axi_fall_axi_cycle)};
      reg_read(target, data);
      if (result_ar_axi - axi_rise_axi_cycle > 10 && axi_rise_axi_cycle > result_start_axi)
        fail("first read after an AXI reset accepted late");
      if (!dropped) begin
        if (response !== 2'b00 || data !== 32'h2A)
          fail($sformatf("write answered %b before an AXI reset reads back %08h, %s", response, data, history));
      end else if (both_accepted) begin
        if (data !== 32'h11 && data !== 32'h2A)
          fail($sformatf("write cut by an AXI reset left %08h", data));
      end else if (data !== 32'h11)
        fail($sformatf("write dropped before its address and data were accepted left %08h (offset %0d)", data, offset));
      void'(model.write(target, data, 4'hF));
    end

    // AXI reset in each cycle of a read
    for (int offset = 0; offset < 10; offset++) begin
      count = axi_resets;
      request_write = 1'b0;
      request_read = 1'b1;
      request_raddr = ADDR_ID;
      request_ar_delay = 0;
      request_axi_reset_offset = offset;
      axi_run();
      request_axi_reset_offset = -1;
      if (!result_dropped && (result_rresp !== 2'b00 || result_rdata !== model.id_value()))
        fail($sformatf("read completed before an AXI reset: %08h %b", result_rdata, result_rresp));
      while (axi_resets == count) @(posedge clk);
      check_first_axi_access(target);
    end
    check_counters();
  endtask

  //--------------------------------------------------------------------
  // test=axi_order

  localparam logic [15:0] ADDR_RESERVED = 16'h0FFC;
  localparam int STREAM_WRITES = 44;

  // Back-to-back writes to one address, with a read offered together with entry read_with.
  // Returns the entry whose data the read must show at the earliest, or -1 for the value
  // from before the stream.
  task automatic write_stream(input logic [15:0] address, input logic [15:0] read_address, input int read_with,
                              input logic [31:0] base_value, output int earliest, output int latest);
    sequence_clear();
    for (int i = 0; i < STREAM_WRITES; i++) sequence_add(address, base_value + 32'(i));
    sequence_add_read(read_address, read_with);
    sequence_run();

    if (sequence_read_answered < 0) begin
      fail($sformatf("read %04h offered with write %0d of a stream never answered", read_address, read_with));
      earliest = -1;
      latest = -1;
      return;
    end
    if (sequence_read_response !== 2'b00)
      fail($sformatf("read %04h beside a write stream answered %b", read_address, sequence_read_response));

    // A write answered before the read was taken has been performed, and so has a write
    // taken in the same edge as the read. Nothing answered after the read can show.
    earliest = -1;
    latest = -1;
    for (int entry = 0; entry < STREAM_WRITES; entry++) begin
      if (sequence_answered[entry] < sequence_read_accepted) earliest = entry;
      if (sequence_accepted[entry] == sequence_read_accepted && entry > earliest) earliest = entry;
      if (sequence_answered[entry] <= sequence_read_answered) latest = entry;
    end
    $display("read %04h offered with write %0d: taken at cycle %0d, answered %0d core cycles later, after %0d writes taken since",
             read_address, read_with, sequence_read_accepted, sequence_read_answered - sequence_read_accepted,
             sequence_writes_after_read());
  endtask

  task automatic test_axi_order();
    logic [15:0] select_address;
    logic [31:0] previous_value;
    logic [31:0] wanted;
    int earliest;
    int latest;
    bit matched;
    int read_entries [4] = '{0, 0, 1, 9};

    // ID read beside writes to a reserved address
    foreach (read_entries[trial]) begin
      write_stream(ADDR_RESERVED, ADDR_ID, read_entries[trial], 32'h5A00_0000, earliest, latest);
      if (sequence_read_answered >= 0 && sequence_read_data !== model.id_value())
        fail($sformatf("ID read beside a write stream returned %08h", sequence_read_data));
      tick(8);
    end

    // read of the register that the stream writes
    select_address = counter_address(0, 0, FIELD_SELECT);
    for (int trial = 0; trial < 3; trial++) begin
      previous_value = model.read(select_address);
      write_stream(select_address, select_address, read_entries[trial + 1], 32'(trial * 16 + 1), earliest, latest);
      if (sequence_read_answered < 0) continue;
      matched = 1'b0;
      for (int entry = earliest; entry <= latest; entry++) begin
        wanted = (entry < 0) ? previous_value : sequence_data[entry] & 32'h3F;
        if (sequence_read_data === wanted) matched = 1'b1;
      end
      if (!matched)
        fail($sformatf("SELECT read beside its own write stream returned %08h, expected the value of write %0d to %0d",
                       sequence_read_data, earliest, latest));
      tick(8);
    end
    reg_write(select_address, 32'd0);
    check_all_registers();
  endtask

  //--------------------------------------------------------------------
  // test=shared_enable

  localparam int HELD_BIT = 19;

  // CTRL.ENABLE set with the ports quiet only until its response, so that events start in the
  // first port cycle after it. The merge is then still learning the partitions' bounds.
  task automatic enable_at_response();
    quiet = 1'b1;
    tick(8);
    reg_write(ADDR_CTRL, 32'd1);
    quiet = 1'b0;
  endtask

  task automatic hold_shared_bit(int index);
    shared_mode = MODE_RANDOM;
    shared_rate = 1000;
    shared_allow = 32'(1) << index;
  endtask

  task automatic test_shared_enable();
    localparam logic [47:0] REFERENCE_PERIOD = 48'h1_0000_0000;
    localparam logic [5:0] HELD_CODE = 6'h20 + 6'(HELD_BIT);
    longint baseline;
    longint events;
    longint enable_accept;
    longint clear_answer;
    longint at;
    logic [31:0] start_count;
    logic [31:0] end_count;
    logic [127:0] record;
    logic [127:0] wanted;
    int gaps;
    int counter;
    longint period [SHARED_COUNTERS];
    longint records [SHARED_COUNTERS];

    all_direct();
    clear_selects();
    ready_mode = READY_HIGH;
    hold_shared_bit(HELD_BIT);

    // Every shared counter overflows in the first three counted cycles and again every 64
    // events, with no other source active. No sample may be lost.
    for (int trial = 0; trial < 3; trial++) begin
      reg_write(lost_address(SHARED_SOURCE), 32'd0);
      for (int n = 0; n < SHARED_COUNTERS; n++) begin
        write_pair(SHARED_SOURCE, n, FIELD_COUNT_LO, 48'(-((trial == 1) ? 1 : 1 + (n + trial) % 3)));
        write_pair(SHARED_SOURCE, n, FIELD_INTERVAL_LO, 48'(-64));
        select_shared(n, HELD_BIT);
      end
      baseline = source_records[SHARED_SOURCE];
      enable_at_response();
      tick(200);
      set_profiling(1'b0);
      wait_drained(1000);
      check_lost_registers();
      if (discards[SHARED_SOURCE] != 0)
        fail($sformatf("%0d shared-unit samples discarded after an enable with the trace port ready",
                       discards[SHARED_SOURCE]));
      check_no_loss("after every shared counter overflowed at the enable");
      $display("shared counters at the enable, trial %0d: %0d records", trial, source_records[SHARED_SOURCE] - baseline);
      if (source_records[SHARED_SOURCE] - baseline < 3 * SHARED_COUNTERS)
        fail($sformatf("bench: only %0d shared-unit records in trial %0d", source_records[SHARED_SOURCE] - baseline, trial));
    end
    check_counters();
    clear_selects();

    // Counter 9 overflows on every event, with its bit held through the enable. The records
    // are checked alone, since the bench cannot place the enable exactly. Counter 0 counts the
    // same bit as a reference.
    reg_write(lost_address(SHARED_SOURCE), 32'd0);
    configure(SHARED_SOURCE, 0, HELD_CODE, REFERENCE_PERIOD);
    configure(SHARED_SOURCE, 9, HELD_CODE, 1);
    read_count_low(SHARED_SOURCE, 0, start_count);
    observe_begin();
    tick(10);
    sequence_start();
    enable_accept = sequence_accepted[0];
    tick(2000);
    sequence_clear();
    sequence_add(ADDR_CTRL, 32'd0);
    sequence_run();
    clear_answer = sequence_answered[0];
    poll_drained(sequence_accepted[0] + 1040, "after counter 9 overflowed on every event");
    shared_mode = MODE_DIRECT;
    read_count_low(SHARED_SOURCE, 0, end_count);
    events = longint'(end_count - start_count);

    gaps = 0;
    for (int i = 0; i < observed_record.size(); i++) begin
      record = observed_record[i];
      wanted = pulse_record(SHARED_SOURCE, 9, HELD_CODE, record[127:80]);
      if (record !== wanted)
        fail($sformatf("record of counter 9\n    seen     %s\n    expected %s", record_text(record), record_text(wanted)));
      at = ts_difference(record[127:80], ts_offset);
      if (at < enable_accept - 4 || at > clear_answer + 4)
        fail($sformatf("record stamped with cycle %0d, outside the enable from %0d to %0d: %s",
                       at, enable_accept, clear_answer, record_text(record)));
      if (i > 0 && record[127:80] != observed_record[i - 1][127:80] + 48'd1) begin
        gaps++;
        if (gaps <= 3)
          fail($sformatf("timestamp %012h follows %012h: a sample of counter 9 is missing",
                         record[127:80], observed_record[i - 1][127:80]));
      end
    end
    $display("counter 9: %0d records for %0d events", observed_record.size(), events);
    if (events < 1900) fail($sformatf("bench: the reference counted only %0d events", events));
    if (longint'(observed_record.size()) != events)
      fail($sformatf("counter 9 overflowed on %0d events and gave %0d records", events, observed_record.size()));
    check_no_loss("after counter 9 overflowed on every event");

    // Every shared counter overflows within the first three counted cycles of an enable and
    // again every 64 events, with its bit pulsed through the enable. Counter 0 of scheduler 0
    // counts the same pulses as a reference.
    clear_selects();
    for (int trial = 0; trial < 2; trial++) begin
      reg_write(lost_address(SHARED_SOURCE), 32'd0);
      configure(0, 0, 6'h20 + 6'(PULSE_BIT), REFERENCE_PERIOD);
      for (int n = 0; n < SHARED_COUNTERS; n++) begin
        period[n] = (trial == 1) ? 1 : 1 + n % 3;
        write_pair(SHARED_SOURCE, n, FIELD_COUNT_LO, 48'(-period[n]));
        write_pair(SHARED_SOURCE, n, FIELD_INTERVAL_LO, 48'(-64));
        select_shared(n, PULSE_BIT);
        records[n] = 0;
      end
      read_count_low(0, 0, start_count);
      observe_begin();
      pulse_from[0] = cycle + 4;
      pulse_to[0] = cycle + 100000;
      pulse_from[SHARED_SOURCE] = cycle + 4;
      pulse_to[SHARED_SOURCE] = cycle + 100000;
      tick(12);
      sequence_start();
      enable_accept = sequence_accepted[0];
      tick(200);
      sequence_clear();
      sequence_add(ADDR_CTRL, 32'd0);
      sequence_run();
      clear_answer = sequence_answered[0];
      poll_drained(sequence_accepted[0] + 1040, "after every shared counter overflowed at the enable");
      pulse_to[0] = -1;
      pulse_to[SHARED_SOURCE] = -1;
      read_count_low(0, 0, end_count);
      events = longint'(end_count - start_count);

      foreach (observed_record[i]) begin
        record = observed_record[i];
        counter = int'(record[23:19]);
        wanted = pulse_record(SHARED_SOURCE, counter, 6'h20 + 6'(PULSE_BIT), record[127:80]);
        if (counter >= SHARED_COUNTERS) begin
          fail({"record of a shared counter not in use: ", record_text(record)});
          continue;
        end
        if (record !== wanted)
          fail($sformatf("record of a shared counter\n    seen     %s\n    expected %s", record_text(record), record_text(wanted)));
        at = ts_difference(record[127:80], ts_offset);
        if (at < enable_accept - 4 || at > clear_answer + 4)
          fail($sformatf("record stamped with cycle %0d, outside the enable from %0d to %0d: %s",
                         at, enable_accept, clear_answer, record_text(record)));
        records[counter]++;
      end
      if (events < 200) fail($sformatf("bench: the reference counted only %0d events", events));
      for (int n = 0; n < SHARED_COUNTERS; n++) begin
        longint overflows;
        overflows = (events >= period[n]) ? 1 + (events - period[n]) / 64 : 0;
        if (records[n] != overflows)
          fail($sformatf("shared counter %0d overflowed %0d times from the enable and gave %0d records",
                         n, overflows, records[n]));
      end
      $display("shared counters overflowing at the enable, trial %0d: %0d records for %0d events",
               trial, observed_record.size(), events);
      check_no_loss("after every shared counter overflowed at the enable");
    end
  endtask

  //--------------------------------------------------------------------
  // test=fifo_hold

  int bursts_sent = 0;

  // A new PC for every warp of every scheduler, so that the records' PC fields differ
  task automatic issue_every_warp();
    for (int w = 0; w < WARPS; w++) begin
      for (int s = 0; s < 4; s++) begin
        direct[s].issue_valid = 1'b1;
        direct[s].issue_warp = 4'(w);
        direct[s].issue_pc = {4'(s), 4'(w), 8'($urandom()), $urandom()};
        direct[s].issue_class = 3'($urandom_range(7));
      end
      tick();
    end
  endtask

  // Every scheduler counter overflows in one cycle
  task automatic burst_all();
    for (int s = 0; s < 4; s++) begin
      direct[s].event_bits = 16'hFFFF;
      direct[s].event_warp = 4'($urandom_range(15));
    end
    tick();
    bursts_sent++;
  endtask

  task automatic test_fifo_hold();
    longint baseline [4];

    all_direct();
    clear_selects();
    for (int s = 0; s < 4; s++) begin
      direct[s].warp_active = 16'hFFFF;
      for (int w = 0; w < WARPS; w++) direct[s].warp_stall[4*w +: 4] = 4'($urandom_range(1, 15));
      direct[s].warp_ctx = $urandom();
      for (int n = 0; n < counters; n++) configure(s, n, 6'h20 + 6'(n % 16), 1);
      baseline[s] = source_records[s];
    end
    ready_mode = READY_HIGH;
    set_profiling(1'b1);
    issue_every_warp();

    // bursts with the trace port ready
    repeat (3) begin
      burst_all();
      wait_records(1000);
      issue_every_warp();
    end

    // two bursts while the trace port is stopped
    repeat (3) begin
      ready_mode = READY_LOW;
      burst_all();
      tick(counters + 8);
      burst_all();
      tick(40 + $urandom_range(40));
      ready_mode = READY_HIGH;
      wait_records(1000);
      issue_every_warp();
    end

    // Bursts under a random trace_ready. Four bursts of every counter stay within a sample
    // buffer even if nothing leaves.
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    repeat (4) begin
      burst_all();
      tick(2 * counters + 8 + $urandom_range(20));
    end
    ready_mode = READY_HIGH;
    wait_records(2000);
    stop_and_check();

    for (int s = 0; s < 4; s++)
      if (source_records[s] - baseline[s] != longint'(bursts_sent * counters))
        fail($sformatf("source %0d: %0d records for %0d bursts of %0d counters",
                       s, source_records[s] - baseline[s], bursts_sent, counters));
  endtask

  // A run may name several tests, separated by commas, with both resets between them
  task automatic next_test();
    int core_count = core_resets;
    int axi_count = axi_resets;
    all_direct();
    ready_mode = READY_HIGH;
    tick(20);
    core_reset_length = 16;
    core_reset_at = cycle + 2;
    axi_reset_length = 8;
    axi_reset_at = axi_cycle + 2;
    while (core_resets == core_count || axi_resets == axi_count) @(posedge clk);
    monitor_on = 1'b0;
    setup();
  endtask

  initial begin : main
    int seed;
    string tests [$];
    string remaining;
    if (!$value$plusargs("test=%s", test_name)) test_name = "regs";
    show_records = $test$plusargs("show_records");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    remaining = test_name;
    for (int position = 0; position <= remaining.len(); position++) begin
      if (position == remaining.len() || remaining[position] == ",") begin
        tests.push_back(remaining.substr(0, position - 1));
        remaining = remaining.substr(position + 1, remaining.len() - 1);
        position = -1;
        if (remaining.len() == 0) break;
      end
    end
    setup();
    foreach (tests[index]) begin
      if (index > 0) next_test();
      test_name = tests[index];
      case (test_name)
        "regs": test_regs();
        "events": test_events();
        "blame": test_blame();
        "burst": test_burst();
        "workload": test_workload();
        "backpressure": test_backpressure();
        "order": test_order();
        "wrap": test_wrap();
        "drain": test_drain();
        "idle": test_idle();
        "idle_power": test_idle_power();
        "core_reset": test_core_reset();
        "axi_reset": test_axi_reset();
        "axi_order": test_axi_order();
        "shared_enable": test_shared_enable();
        "fifo_hold": test_fifo_hold();
        default: fail({"unknown test ", test_name});
      endcase
    end
    finish_run();
  end

endmodule
