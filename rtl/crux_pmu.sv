// Crux-PMU top level: four counter partitions, the merge partition, the register file and the
// AXI4-Lite slave. The scheduler buses reach the partitions with no register on the way, and the
// timestamp reaches every partition 3 cycles after its port cycle. The profiling enable goes out
// as the value that CTRL.ENABLE takes at the next edge, for a register at each partition's edge.
// Register accesses cross between axi_clk and clk through a level handshake on plain timed
// paths, since the two clocks are synchronous.
module crux_pmu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  input  logic         sched0_issue_valid,
  input  logic [3:0]   sched0_issue_warp,
  input  logic [47:0]  sched0_issue_pc,
  input  logic [2:0]   sched0_issue_class,
  input  logic [15:0]  sched0_warp_active,
  input  logic [63:0]  sched0_warp_stall,
  input  logic [31:0]  sched0_warp_ctx,
  input  logic [15:0]  sched0_event,
  input  logic [3:0]   sched0_event_warp,

  input  logic         sched1_issue_valid,
  input  logic [3:0]   sched1_issue_warp,
  input  logic [47:0]  sched1_issue_pc,
  input  logic [2:0]   sched1_issue_class,
  input  logic [15:0]  sched1_warp_active,
  input  logic [63:0]  sched1_warp_stall,
  input  logic [31:0]  sched1_warp_ctx,
  input  logic [15:0]  sched1_event,
  input  logic [3:0]   sched1_event_warp,

  input  logic         sched2_issue_valid,
  input  logic [3:0]   sched2_issue_warp,
  input  logic [47:0]  sched2_issue_pc,
  input  logic [2:0]   sched2_issue_class,
  input  logic [15:0]  sched2_warp_active,
  input  logic [63:0]  sched2_warp_stall,
  input  logic [31:0]  sched2_warp_ctx,
  input  logic [15:0]  sched2_event,
  input  logic [3:0]   sched2_event_warp,

  input  logic         sched3_issue_valid,
  input  logic [3:0]   sched3_issue_warp,
  input  logic [47:0]  sched3_issue_pc,
  input  logic [2:0]   sched3_issue_class,
  input  logic [15:0]  sched3_warp_active,
  input  logic [63:0]  sched3_warp_stall,
  input  logic [31:0]  sched3_warp_ctx,
  input  logic [15:0]  sched3_event,
  input  logic [3:0]   sched3_event_warp,

  input  logic [31:0]  shared_event,

  output logic         trace_valid,
  input  logic         trace_ready,
  output logic [127:0] trace_data,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         scan_en,
  input  logic [117:0] scan_in,
  output logic [117:0] scan_out
);

  // Reset pipelines
  logic core_rst_n;
  logic axi_rst_n_delayed;

  crux_delay #(
    .STAGES(2)
  ) u_core_reset (
    .clk(clk),
    .in (rst_n),
    .out(core_rst_n)
  );

  crux_delay #(
    .STAGES(2)
  ) u_axi_reset (
    .clk(axi_clk),
    .in (axi_rst_n),
    .out(axi_rst_n_delayed)
  );

  // AXI half of the bridge
  logic        request;
  logic        request_write;
  logic [15:2] request_address;
  logic [31:0] request_data;
  logic        response;
  logic [31:0] response_data;

  crux_axi_slave u_axi_slave (
    .clk            (axi_clk),
    .rst_n          (axi_rst_n),
    .rst_n_delayed  (axi_rst_n_delayed),
    .core_rst_n     (core_rst_n),
    .awvalid        (axi_awvalid),
    .awready        (axi_awready),
    .awaddr         (axi_awaddr[15:2]),
    .wvalid         (axi_wvalid),
    .wready         (axi_wready),
    .wdata          (axi_wdata),
    .wstrb          (axi_wstrb),
    .bvalid         (axi_bvalid),
    .bready         (axi_bready),
    .bresp          (axi_bresp),
    .arvalid        (axi_arvalid),
    .arready        (axi_arready),
    .araddr         (axi_araddr[15:2]),
    .rvalid         (axi_rvalid),
    .rready         (axi_rready),
    .rdata          (axi_rdata),
    .rresp          (axi_rresp),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .response       (response),
    .response_data  (response_data),
    .scan_en        (scan_en)
  );

  // Core half of the bridge
  logic        global_valid;
  logic [3:0]  sched_valid;
  logic        merge_valid;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic [31:0] global_rdata;
  logic [31:0] sched_rdata [4];
  logic [31:0] merge_rdata;

  crux_bridge_core u_bridge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .axi_rst_n      (axi_rst_n_delayed),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .response       (response),
    .response_data  (response_data),
    .global_valid   (global_valid),
    .sched_valid    (sched_valid),
    .merge_valid    (merge_valid),
    .bus_write      (reg_write),
    .bus_address    (reg_addr),
    .bus_wdata      (reg_wdata),
    .bus_rdata      (reg_rdata),
    .scan_en        (scan_en)
  );

  assign reg_rdata = global_rdata | sched_rdata[0] | sched_rdata[1] | sched_rdata[2] | sched_rdata[3] | merge_rdata;

  // Global registers and timestamp
  logic [47:0] time_value;
  logic        time_load;
  logic [47:0] time_load_value;
  logic [47:0] ts_value;
  logic        reg_enable;
  logic        ctrl_enable;
  logic        merge_drained;
  logic        reg_drained;

  crux_regfile u_regfile (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .access_valid   (global_valid),
    .access_write   (reg_write),
    .access_address (reg_addr),
    .access_wdata   (reg_wdata),
    .read_data      (global_rdata),
    .time_value     (time_value),
    .time_load      (time_load),
    .time_load_value(time_load_value),
    .reg_enable     (reg_enable),
    .ctrl_enable    (ctrl_enable),
    .merge_drained  (merge_drained),
    .drained        (reg_drained),
    .scan_en        (scan_en)
  );

  crux_timestamp u_timestamp (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .load      (time_load),
    .load_value(time_load_value),
    .enable    (ctrl_enable),
    .drained   (reg_drained),
    .scan_en   (scan_en),
    .time_value(time_value),
    .ts_value  (ts_value)
  );

  // Stale timestamp check
  // The pick stages use ts_value while the count stage is enabled (CTRL.ENABLE 3 cycles back) or
  // a drain flag is clear. The delay line's gate must have refilled it by then. The reset port
  // holds the check off as well, since the reset pipeline's own registers start unknown.
  timestamp_fresh: assert property (
    @(posedge clk) disable iff (!rst_n || !core_rst_n)
    !($past(ctrl_enable, 3) || !reg_drained || !merge_drained) || ts_value == $past(time_value, 3)
  ) else $error("ts_value is not the timestamp of 3 cycles before");

  // Shared events get the partitions' north-edge register here, so the merge's count stage
  // lines up with the schedulers' (port, top, merge input, select, count). This register takes
  // port cycle c at edge c+1, and CTRL.ENABLE holds the enable of port cycle c during cycle c,
  // so the gate's latch opens exactly the edges whose events can be counted.
  logic        shared_event_enable;
  logic        shared_event_clk;
  logic [31:0] shared_event_registered;

  assign shared_event_enable = ctrl_enable || !core_rst_n;

  crux_clock_gate u_shared_event_gate (
    .clk        (clk),
    .enable     (shared_event_enable),
    .test_enable(scan_en),
    .gated_clk  (shared_event_clk)
  );

  always_ff @(posedge shared_event_clk) begin
    shared_event_registered <= shared_event;
  end

  // Counter partition 0
  logic         rec0_valid;
  logic         rec0_null;
  logic         rec0_idle;
  logic [127:0] rec0_data;
  logic         rec0_credit;

  crux_sched u_sched0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .sched_issue_valid(sched0_issue_valid),
    .sched_issue_warp (sched0_issue_warp),
    .sched_issue_pc   (sched0_issue_pc),
    .sched_issue_class(sched0_issue_class),
    .sched_warp_active(sched0_warp_active),
    .sched_warp_stall (sched0_warp_stall),
    .sched_warp_ctx   (sched0_warp_ctx),
    .sched_event      (sched0_event),
    .sched_event_warp (sched0_event_warp),
    .ts_value         (ts_value),
    .reg_valid        (sched_valid[0]),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (sched_rdata[0]),
    .reg_enable       (reg_enable),
    .reg_drained      (reg_drained),
    .rec_valid        (rec0_valid),
    .rec_null         (rec0_null),
    .rec_idle         (rec0_idle),
    .rec_data         (rec0_data),
    .rec_credit       (rec0_credit),
    .scan_en          (scan_en),
    .scan_in          (scan_in[21:0]),
    .scan_out         (scan_out[21:0])
  );

  // Counter partition 1
  logic         rec1_valid;
  logic         rec1_null;
  logic         rec1_idle;
  logic [127:0] rec1_data;
  logic         rec1_credit;

  crux_sched u_sched1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .sched_issue_valid(sched1_issue_valid),
    .sched_issue_warp (sched1_issue_warp),
    .sched_issue_pc   (sched1_issue_pc),
    .sched_issue_class(sched1_issue_class),
    .sched_warp_active(sched1_warp_active),
    .sched_warp_stall (sched1_warp_stall),
    .sched_warp_ctx   (sched1_warp_ctx),
    .sched_event      (sched1_event),
    .sched_event_warp (sched1_event_warp),
    .ts_value         (ts_value),
    .reg_valid        (sched_valid[1]),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (sched_rdata[1]),
    .reg_enable       (reg_enable),
    .reg_drained      (reg_drained),
    .rec_valid        (rec1_valid),
    .rec_null         (rec1_null),
    .rec_idle         (rec1_idle),
    .rec_data         (rec1_data),
    .rec_credit       (rec1_credit),
    .scan_en          (scan_en),
    .scan_in          (scan_in[43:22]),
    .scan_out         (scan_out[43:22])
  );

  // Counter partition 2
  logic         rec2_valid;
  logic         rec2_null;
  logic         rec2_idle;
  logic [127:0] rec2_data;
  logic         rec2_credit;

  crux_sched u_sched2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .sched_issue_valid(sched2_issue_valid),
    .sched_issue_warp (sched2_issue_warp),
    .sched_issue_pc   (sched2_issue_pc),
    .sched_issue_class(sched2_issue_class),
    .sched_warp_active(sched2_warp_active),
    .sched_warp_stall (sched2_warp_stall),
    .sched_warp_ctx   (sched2_warp_ctx),
    .sched_event      (sched2_event),
    .sched_event_warp (sched2_event_warp),
    .ts_value         (ts_value),
    .reg_valid        (sched_valid[2]),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (sched_rdata[2]),
    .reg_enable       (reg_enable),
    .reg_drained      (reg_drained),
    .rec_valid        (rec2_valid),
    .rec_null         (rec2_null),
    .rec_idle         (rec2_idle),
    .rec_data         (rec2_data),
    .rec_credit       (rec2_credit),
    .scan_en          (scan_en),
    .scan_in          (scan_in[87:66]),
    .scan_out         (scan_out[87:66])
  );

  // Counter partition 3
  logic         rec3_valid;
  logic         rec3_null;
  logic         rec3_idle;
  logic [127:0] rec3_data;
  logic         rec3_credit;

  crux_sched u_sched3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .sched_issue_valid(sched3_issue_valid),
    .sched_issue_warp (sched3_issue_warp),
    .sched_issue_pc   (sched3_issue_pc),
    .sched_issue_class(sched3_issue_class),
    .sched_warp_active(sched3_warp_active),
    .sched_warp_stall (sched3_warp_stall),
    .sched_warp_ctx   (sched3_warp_ctx),
    .sched_event      (sched3_event),
    .sched_event_warp (sched3_event_warp),
    .ts_value         (ts_value),
    .reg_valid        (sched_valid[3]),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (sched_rdata[3]),
    .reg_enable       (reg_enable),
    .reg_drained      (reg_drained),
    .rec_valid        (rec3_valid),
    .rec_null         (rec3_null),
    .rec_idle         (rec3_idle),
    .rec_data         (rec3_data),
    .rec_credit       (rec3_credit),
    .scan_en          (scan_en),
    .scan_in          (scan_in[109:88]),
    .scan_out         (scan_out[109:88])
  );

  // Merge partition
  crux_merge u_merge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .src0_valid  (rec0_valid),
    .src0_null   (rec0_null),
    .src0_idle   (rec0_idle),
    .src0_data   (rec0_data),
    .src0_credit (rec0_credit),
    .src1_valid  (rec1_valid),
    .src1_null   (rec1_null),
    .src1_idle   (rec1_idle),
    .src1_data   (rec1_data),
    .src1_credit (rec1_credit),
    .src2_valid  (rec2_valid),
    .src2_null   (rec2_null),
    .src2_idle   (rec2_idle),
    .src2_data   (rec2_data),
    .src2_credit (rec2_credit),
    .src3_valid  (rec3_valid),
    .src3_null   (rec3_null),
    .src3_idle   (rec3_idle),
    .src3_data   (rec3_data),
    .src3_credit (rec3_credit),
    .shared_event(shared_event_registered),
    .trace_valid (trace_valid),
    .trace_ready (trace_ready),
    .trace_data  (trace_data),
    .reg_valid   (merge_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (merge_rdata),
    .reg_enable  (reg_enable),
    .reg_drained (merge_drained),
    .ts_value    (ts_value),
    .scan_en     (scan_en),
    .scan_in     (scan_in[65:44]),
    .scan_out    (scan_out[65:44])
  );

  // The top's own chains (6 core, 2 AXI) are stitched in the layout
  assign scan_out[117:110] = '0;

  // Unread inputs
  logic unused;
  assign unused = &{1'b0, axi_awaddr[1:0], axi_araddr[1:0], axi_awprot, axi_arprot, scan_in[117:110]};

endmodule
