// Core half of the register bridge: one register-bus access for each request of the AXI half
module crux_bridge_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  input  logic        request,
  input  logic        request_write,
  input  logic [15:2] request_address,
  input  logic [31:0] request_data,
  output logic        response,
  output logic [31:0] response_data,

  output logic        global_valid,
  output logic [3:0]  sched_valid,
  output logic        merge_valid,
  output logic        bus_write,
  output logic [9:0]  bus_address,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata,

  input  logic        scan_en
);

  // The AXI half's reset, seen one core cycle late, clears this half as well.
  logic axi_running;
  logic clear;

  always_ff @(posedge clk) begin
    axi_running <= axi_rst_n;
  end

  assign clear = !rst_n || !axi_running;

  // Window decode
  logic [3:0] window;
  logic       launch;
  logic       busy;
  logic [2:0] read_stage;

  assign window = request_address[15:12];
  assign launch = request && !busy && !response;

  always_ff @(posedge clk) begin
    if (clear) begin
      global_valid <= 1'b0;
      sched_valid <= '0;
      merge_valid <= 1'b0;
      busy <= 1'b0;
      read_stage <= '0;
      response <= 1'b0;
    end else begin
      global_valid <= launch && window == 4'd0;
      for (int i = 0; i < 4; i++) begin
        sched_valid[i] <= launch && window == 4'(i + 1);
      end
      merge_valid <= launch && window == 4'd5;
      read_stage <= {read_stage[1:0], launch};

      if (launch) begin
        busy <= 1'b1;
      end
      if (read_stage[2]) begin
        busy <= 1'b0;
        response <= 1'b1;
      end
      if (response && !request) begin
        response <= 1'b0;
      end
    end
  end

  // Access, then read data in its second cycle
  logic access_clk;
  logic read_clk;

  crux_clock_gate u_access_gate (
    .clk        (clk),
    .enable     (launch || clear),
    .test_enable(scan_en),
    .gated_clk  (access_clk)
  );

  crux_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_stage[2] || clear),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge access_clk) begin
    if (launch) begin
      bus_write <= request_write;
      bus_address <= request_address[11:2];
      bus_wdata <= request_data;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_stage[2]) begin
      response_data <= bus_rdata;
    end
  end

endmodule
