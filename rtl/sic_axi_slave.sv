// AXI4-Lite slave

module sic_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,

  input  logic [11:2] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:2] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  output logic        req,
  output logic        req_write,
  output logic [11:2] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack,
  input  logic        ack_err,
  input  logic [31:0] ack_rdata,
  input  logic        busy,
  input  logic        irq_core
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic write_ready;
  logic read_ready;
  logic idle;
  logic write_pair;
  logic finish;
  logic failed;

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;
  assign s_axi_arready = read_ready;

  // The core must have finished the previous access, including one that was
  // abandoned by a reset of this side, before a new request is raised.
  assign idle = ~req & ~s_axi_bvalid & ~s_axi_rvalid & ~write_ready & ~read_ready
              & ~core_in_reset & ~ack & ~busy;

  assign write_pair = s_axi_awvalid & s_axi_wvalid;
  assign finish     = req & (ack | core_in_reset);
  assign failed     = core_in_reset | ack_err;

  // accept one transaction, writes first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
    end else begin
      write_ready <= idle & write_pair;
      read_ready  <= idle & ~write_pair & s_axi_arvalid;
    end
  end

  // raise and drop the core request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (write_ready | read_ready) begin
      req <= 1'b1;
    end else if (finish) begin
      req <= 1'b0;
    end
  end

  // Hold the request fields through a reset of this side, so an access that
  // the core is still working on sees them unchanged.
  always_ff @(posedge clk) begin
    if (write_ready) begin
      req_write <= 1'b1;
      req_addr  <= s_axi_awaddr;
      req_wdata <= s_axi_wdata;
      req_wstrb <= s_axi_wstrb;
    end else if (read_ready) begin
      req_write <= 1'b0;
      req_addr  <= s_axi_araddr;
    end
  end

  // write response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= RESP_OKAY;
    end else if (finish & req_write) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp  <= failed ? RESP_SLVERR : RESP_OKAY;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= RESP_OKAY;
    end
  end

  // read response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= RESP_OKAY;
      s_axi_rdata  <= 32'd0;
    end else if (finish & ~req_write) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp  <= failed ? RESP_SLVERR : RESP_OKAY;
      s_axi_rdata  <= failed ? 32'd0 : ack_rdata;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= RESP_OKAY;
      s_axi_rdata  <= 32'd0;
    end
  end

  // interrupt output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_core;
    end
  end

endmodule
