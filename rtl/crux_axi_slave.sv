// AXI4-Lite slave on axi_clk, the AXI half of the register bridge.
// It holds one write address, one write data and one read address, and hands one transfer at a
// time to the core half as a level request that stays up until the core half answers. The two
// clocks are synchronous, so every signal between the halves is a plain timed path.
module crux_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_delayed,
  input  logic        core_rst_n,

  input  logic        awvalid,
  output logic        awready,
  input  logic [15:2] awaddr,
  input  logic        wvalid,
  output logic        wready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,
  input  logic        arvalid,
  output logic        arready,
  input  logic [15:2] araddr,
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,

  output logic        request,
  output logic        request_write,
  output logic [15:2] request_address,
  output logic [31:0] request_data,
  input  logic        response,
  input  logic [31:0] response_data,

  input  logic        scan_en
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // The raw port starts the reset at its first edge so that bvalid and rvalid fall at once.
  // The delayed copy holds it for two more cycles.
  logic reset;
  assign reset = !rst_n || !rst_n_delayed;

  // Reset state
  logic running;
  logic core_running;

  always_ff @(posedge clk) begin
    core_running <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Held address and data
  logic        write_address_held;
  logic [15:2] write_address;
  logic        write_data_held;
  logic [31:0] write_data;
  logic        write_strobe_full;
  logic        read_address_held;
  logic [15:2] read_address;

  logic accepting;
  assign accepting = running && core_running;
  assign awready = accepting && !write_address_held;
  assign wready = accepting && !write_data_held;
  assign arready = accepting && !read_address_held;

  // Transfer sequencing
  logic write_waiting;
  logic read_overtaken;
  logic write_first;
  logic idle;
  logic waiting;
  logic strobe_error;
  logic local_answer;
  logic launch;
  logic finish;
  logic answer;
  logic answer_write;

  assign write_waiting = write_address_held && write_data_held;
  assign idle = !request && !response && !bvalid && !rvalid;
  assign waiting = write_waiting || read_address_held;

  // A held write goes first, but it passes a held read at most once. The write channel reopens in
  // the cycle a write is answered, so back-to-back writes would otherwise keep a read waiting.
  assign write_first = write_waiting && !read_overtaken;
  assign strobe_error = write_first && !write_strobe_full;

  // While the core is in reset a held transfer is answered here, a read with zero.
  assign local_answer = idle && waiting && (strobe_error || !core_running);
  assign launch = idle && waiting && !local_answer;
  assign finish = request && (response || !core_running);
  assign answer = local_answer || finish;
  assign answer_write = finish ? request_write : write_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      read_overtaken <= 1'b0;
      request <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      if (awvalid && awready) begin
        write_address_held <= 1'b1;
      end
      if (wvalid && wready) begin
        write_data_held <= 1'b1;
      end
      if (arvalid && arready) begin
        read_address_held <= 1'b1;
      end

      if (launch) begin
        request <= 1'b1;
      end
      if (finish) begin
        request <= 1'b0;
      end

      if (answer && answer_write) begin
        write_address_held <= 1'b0;
        write_data_held <= 1'b0;
        bvalid <= 1'b1;
      end
      if (answer && !answer_write) begin
        read_address_held <= 1'b0;
        rvalid <= 1'b1;
      end

      // A read taken in the same cycle as a write's answer counts as waiting, because the next
      // write can be taken one cycle later and would otherwise pass it.
      if (answer && answer_write && (read_address_held || (arvalid && arready))) begin
        read_overtaken <= 1'b1;
      end
      if (answer && !answer_write) begin
        read_overtaken <= 1'b0;
      end

      if (bvalid && bready) begin
        bvalid <= 1'b0;
      end
      if (rvalid && rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  // Held values
  logic write_accept;
  logic read_accept;
  logic read_answer;
  logic write_clk;
  logic read_address_clk;
  logic read_data_clk;

  assign write_accept = (awvalid && awready) || (wvalid && wready);
  assign read_accept = arvalid && arready;
  assign read_answer = answer && !answer_write;

  crux_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_accept || reset),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  crux_clock_gate u_read_address_gate (
    .clk        (clk),
    .enable     (read_accept || reset),
    .test_enable(scan_en),
    .gated_clk  (read_address_clk)
  );

  crux_clock_gate u_read_data_gate (
    .clk        (clk),
    .enable     (read_answer || reset),
    .test_enable(scan_en),
    .gated_clk  (read_data_clk)
  );

  always_ff @(posedge write_clk) begin
    if (awvalid && awready) begin
      write_address <= awaddr;
    end
    if (wvalid && wready) begin
      write_data <= wdata;
      write_strobe_full <= &wstrb;
    end
  end

  always_ff @(posedge read_address_clk) begin
    if (read_accept) begin
      read_address <= araddr;
    end
  end

  always_ff @(posedge read_data_clk) begin
    if (read_answer) begin
      rdata <= response ? response_data : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      request_write <= write_first;
    end
  end

  // Write response
  // bresp is reset as well, so that no handshake output of the port is unknown after reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      bresp <= OKAY;
    end else if (answer && answer_write) begin
      bresp <= strobe_error ? SLVERR : OKAY;
    end
  end

  assign rresp = OKAY;
  assign request_address = request_write ? write_address : read_address;
  assign request_data = write_data;

endmodule
