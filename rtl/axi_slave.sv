module axi_slave (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        epoch,

  input  logic [15:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [15:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  input  logic        core_active,
  output logic        write_request,
  output logic [13:0] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  output logic        write_epoch,
  input  logic        core_write_busy,
  input  logic        write_response,
  input  logic        write_error,
  input  logic        write_response_epoch,
  output logic        read_request,
  output logic [13:0] read_address,
  output logic        read_epoch,
  input  logic        core_read_busy,
  input  logic        read_response,
  input  logic        read_error,
  input  logic [31:0] read_response_data,
  input  logic        read_response_epoch
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // valid inputs
  logic awvalid_pin;
  logic wvalid_pin;
  logic arvalid_pin;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      awvalid_pin <= 1'b0;
      wvalid_pin <= 1'b0;
      arvalid_pin <= 1'b0;
    end else begin
      awvalid_pin <= axi_awvalid;
      wvalid_pin <= axi_wvalid;
      arvalid_pin <= axi_arvalid;
    end
  end

  // write channel
  // The ready pulse lasts one cycle and the master holds its valids until it, so every pulse is a transfer.
  logic write_open;
  logic write_waiting;
  logic write_answer;

  assign write_answer = write_response && write_response_epoch == epoch;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      write_open <= 1'b0;
      write_request <= 1'b0;
      write_waiting <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
    end else begin
      write_request <= 1'b0;
      if (axi_awready) begin
        axi_awready <= 1'b0;
        axi_wready <= 1'b0;
        write_request <= 1'b1;
        write_waiting <= 1'b1;
      end else if (!write_open && awvalid_pin && wvalid_pin && core_active && !core_write_busy) begin
        axi_awready <= 1'b1;
        axi_wready <= 1'b1;
        write_open <= 1'b1;
      end

      if (write_waiting && (write_answer || !core_active)) begin
        write_waiting <= 1'b0;
        axi_bvalid <= 1'b1;
        axi_bresp <= (write_answer && !write_error) ? OKAY : SLVERR;
      end

      if (axi_bvalid && axi_bready) begin
        axi_bvalid <= 1'b0;
        write_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_awready) begin
      write_address <= axi_awaddr[15:2];
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
      write_epoch <= epoch;
    end
  end

  // read channel
  logic read_open;
  logic read_waiting;
  logic read_answer;

  assign read_answer = read_response && read_response_epoch == epoch;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      axi_arready <= 1'b0;
      read_open <= 1'b0;
      read_request <= 1'b0;
      read_waiting <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= OKAY;
      axi_rdata <= 32'd0;
    end else begin
      read_request <= 1'b0;
      if (axi_arready) begin
        axi_arready <= 1'b0;
        read_request <= 1'b1;
        read_waiting <= 1'b1;
      end else if (!read_open && arvalid_pin && core_active && !core_read_busy) begin
        axi_arready <= 1'b1;
        read_open <= 1'b1;
      end

      if (read_waiting && (read_answer || !core_active)) begin
        read_waiting <= 1'b0;
        axi_rvalid <= 1'b1;
        axi_rresp <= (read_answer && !read_error) ? OKAY : SLVERR;
        axi_rdata <= (read_answer && !read_error) ? read_response_data : 32'd0;
      end

      if (axi_rvalid && axi_rready) begin
        axi_rvalid <= 1'b0;
        read_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_arready) begin
      read_address <= axi_araddr[15:2];
      read_epoch <= epoch;
    end
  end

endmodule
