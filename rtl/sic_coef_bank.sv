// Coefficient banks

module sic_coef_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_bank,

  input  logic         read_next,
  input  logic [3:0]   word_next,
  input  logic         bank_next,
  output logic [127:0] coef_word,

  input  logic         cf_req,
  input  logic         cf_write,
  input  logic [7:0]   cf_addr,
  input  logic [31:0]  cf_wdata,
  input  logic [3:0]   cf_wstrb,
  output logic         cf_ack,
  output logic [31:0]  cf_rdata
);

  logic [5:0]  addr_a;
  logic [5:0]  addr_b;
  logic        en_a_lo;
  logic        en_a_hi;
  logic        en_b_lo;
  logic        en_b_hi;
  logic        we_a;
  logic        we_b;
  logic [31:0] bus_wdata;
  logic [7:0]  bus_mask;
  logic [63:0] wdata;
  logic [63:0] wmask;
  logic [63:0] rdata_a_lo;
  logic [63:0] rdata_a_hi;
  logic [63:0] rdata_b_lo;
  logic [63:0] rdata_b_hi;

  logic        read_bank;
  logic        read_bank_d1;
  logic        read_bank_d2;

  logic        bus_start;
  logic        bus_bank;
  logic        bus_bank_next;
  logic        bus_high;
  logic [2:0]  bus_step;
  logic        bus_hold;
  logic [1:0]  bus_slice;
  logic [63:0] bus_rdata;
  logic        bus_clk;

  // give the bus the idle bank
  assign bus_bank_next = !(read_next ? bank_next : cfg_bank);
  assign bus_start     = cf_req && (bus_step == 3'd0) && !bus_hold;
  assign bus_high      = cf_addr[1];

  // register the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_a  <= 6'd0;
      addr_b  <= 6'd0;
      en_a_lo <= 1'b0;
      en_a_hi <= 1'b0;
      en_b_lo <= 1'b0;
      en_b_hi <= 1'b0;
      we_a    <= 1'b0;
      we_b    <= 1'b0;
    end else begin
      en_a_lo <= (read_next && !bank_next) || (bus_start && !bus_bank_next && !bus_high);
      en_a_hi <= (read_next && !bank_next) || (bus_start && !bus_bank_next && bus_high);
      en_b_lo <= (read_next && bank_next) || (bus_start && bus_bank_next && !bus_high);
      en_b_hi <= (read_next && bank_next) || (bus_start && bus_bank_next && bus_high);
      we_a    <= bus_start && !bus_bank_next && cf_write;
      we_b    <= bus_start && bus_bank_next && cf_write;
      if (read_next && !bank_next) begin
        addr_a <= {2'b00, word_next};
      end else if (bus_start && !bus_bank_next) begin
        addr_a <= cf_addr[7:2];
      end
      if (read_next && bank_next) begin
        addr_b <= {2'b00, word_next};
      end else if (bus_start && bus_bank_next) begin
        addr_b <= cf_addr[7:2];
      end
    end
  end

  // register write data and mask
  sic_clock_gate u_bus_gate (
    .clk     (clk),
    .enable  (bus_start),
    .scan_en (scan_en),
    .gclk    (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (bus_start) begin
      bus_wdata <= cf_wdata;
      bus_mask  <= cf_addr[0] ? {cf_wstrb, 4'b0000} : {4'b0000, cf_wstrb};
    end
  end

  assign wdata = {bus_wdata, bus_wdata};

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      wmask[8*byte_index +: 8] = {8{bus_mask[byte_index]}};
    end
  end

  // instantiate the banks
  sic_sram_64x64 u_bank_a_lo (
    .clk   (clk),
    .en    (en_a_lo),
    .we    (we_a),
    .addr  (addr_a),
    .wdata (wdata),
    .wmask (wmask),
    .rdata (rdata_a_lo)
  );

  sic_sram_64x64 u_bank_a_hi (
    .clk   (clk),
    .en    (en_a_hi),
    .we    (we_a),
    .addr  (addr_a),
    .wdata (wdata),
    .wmask (wmask),
    .rdata (rdata_a_hi)
  );

  sic_sram_64x64 u_bank_b_lo (
    .clk   (clk),
    .en    (en_b_lo),
    .we    (we_b),
    .addr  (addr_b),
    .wdata (wdata),
    .wmask (wmask),
    .rdata (rdata_b_lo)
  );

  sic_sram_64x64 u_bank_b_hi (
    .clk   (clk),
    .en    (en_b_hi),
    .we    (we_b),
    .addr  (addr_b),
    .wdata (wdata),
    .wmask (wmask),
    .rdata (rdata_b_hi)
  );

  // register the active word for the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank    <= 1'b0;
      read_bank_d1 <= 1'b0;
      read_bank_d2 <= 1'b0;
    end else begin
      read_bank    <= bank_next;
      read_bank_d1 <= read_bank;
      read_bank_d2 <= read_bank_d1;
    end
  end

  always_ff @(posedge clk) begin
    coef_word <= read_bank_d2 ? {rdata_b_hi, rdata_b_lo} : {rdata_a_hi, rdata_a_lo};
  end

  // acknowledge two cycles after access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_step      <= 3'd0;
      bus_hold      <= 1'b0;
      bus_bank      <= 1'b0;
      bus_slice     <= 2'd0;
    end else begin
      bus_hold <= cf_ack;
      if (bus_start) begin
        bus_step  <= 3'd1;
        bus_bank  <= bus_bank_next;
        bus_slice <= cf_addr[1:0];
      end else if (bus_step == 3'd3) begin
        bus_step <= 3'd0;
      end else if (bus_step != 3'd0) begin
        bus_step <= bus_step + 3'd1;
      end
    end
  end

  assign cf_ack = (bus_step == 3'd3);

  always_comb begin
    if (bus_slice[1]) begin
      bus_rdata = bus_bank ? rdata_b_hi : rdata_a_hi;
    end else begin
      bus_rdata = bus_bank ? rdata_b_lo : rdata_a_lo;
    end
  end

  assign cf_rdata = bus_slice[0] ? bus_rdata[63:32] : bus_rdata[31:0];

endmodule
