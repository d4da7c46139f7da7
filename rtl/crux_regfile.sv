// Global registers: ID, CTRL, STATUS and the timestamp window, with the enable and drain signals
module crux_regfile (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_address,
  input  logic [31:0] access_wdata,
  output logic [31:0] read_data,

  input  logic [47:0] time_value,
  output logic        time_load,
  output logic [47:0] time_load_value,

  output logic        reg_enable,
  output logic        ctrl_enable,
  input  logic        merge_drained,
  output logic        drained,

  input  logic        scan_en
);

  // Register decode
  logic write;
  logic read;
  logic select_id;
  logic select_ctrl;
  logic select_status;
  logic select_time_low;
  logic select_time_high;

  assign write = access_valid && access_write;
  assign read = access_valid && !access_write;
  assign select_id = access_address == crux_pkg::REG_ID[11:2];
  assign select_ctrl = access_address == crux_pkg::REG_CTRL[11:2];
  assign select_status = access_address == crux_pkg::REG_STATUS[11:2];
  assign select_time_low = access_address == crux_pkg::REG_TIME_LO[11:2];
  assign select_time_high = access_address == crux_pkg::REG_TIME_HI[11:2];

  // Enable
  logic       enable;
  logic       enable_next;
  logic [3:0] enable_delay;
  logic       status_drained;

  assign enable_next = (write && select_ctrl) ? access_wdata[0] : enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      enable_delay <= '0;
      drained <= 1'b1;
    end else begin
      enable <= enable_next;
      enable_delay <= {enable_delay[2:0], enable};
      drained <= merge_drained;
    end
  end

  // The partitions get the value that ENABLE takes at the next edge. Each registers it at its
  // edge, so that its copy changes at the same edge as ENABLE, and delays it from there.
  assign reg_enable = rst_n && enable_next;
  assign ctrl_enable = enable;

  // The merge's drain logic sees a new enable 3 cycles late and the drain flag returns 2 cycles
  // after that. Masking with the enable and its four delays clears DRAINED in the cycle ENABLE
  // is set.
  assign status_drained = drained && !enable && enable_delay == 4'd0;

  // Timestamp halves
  logic        time_enable;
  logic        time_clk;
  logic [31:0] time_low_stage;
  logic [15:0] time_high_hold;

  assign time_enable = !rst_n || (access_valid && select_time_low);

  crux_clock_gate u_time_gate (
    .clk        (clk),
    .enable     (time_enable),
    .test_enable(scan_en),
    .gated_clk  (time_clk)
  );

  always_ff @(posedge time_clk) begin
    if (!rst_n) begin
      time_low_stage <= '0;
      time_high_hold <= '0;
    end else begin
      if (write && select_time_low) begin
        time_low_stage <= access_wdata;
      end
      if (read && select_time_low) begin
        time_high_hold <= time_value[47:32];
      end
    end
  end

  assign time_load = write && select_time_high && status_drained;
  assign time_load_value = {access_wdata[15:0], time_low_stage};

  // Read data, two cycles after the access
  logic [31:0] read_value;
  logic [31:0] read_stage;
  logic [31:0] time_low;

  assign time_low = time_value[31:0];

  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = {crux_pkg::ID_VERSION, 8'(crux_pkg::COUNTERS_PER_SCHED), crux_rev_pkg::REVISION};
    end
    if (select_ctrl) begin
      read_value = {31'd0, enable};
    end
    if (select_status) begin
      read_value = {31'd0, status_drained};
    end
    if (select_time_low) begin
      read_value = time_low;
    end
    if (select_time_high) begin
      read_value = {16'd0, time_high_hold};
    end
  end

  // The read stages load zero in the cycle after a read, so they only need edges for 2 cycles
  // after it. The reset opens the gate as well and clears them, since they have no reset.
  logic [1:0] read_pending;
  logic       read_enable;
  logic       read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[0], read};
    end
  end

  assign read_enable = !rst_n || read || read_pending != 2'd0;

  crux_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_enable),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_stage <= read ? read_value : 32'd0;
    read_data <= read_stage;
  end

endmodule
