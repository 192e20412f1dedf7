// Register file

module sic_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // bus request
  input  logic        req,
  input  logic        req_write,
  input  logic [11:2] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        ack,
  output logic        ack_err,
  output logic [31:0] ack_rdata,
  output logic        busy,

  // configuration
  output logic        cfg_en,
  output logic [63:0] cfg_tx_img,
  output logic [63:0] cfg_rx_img,
  output logic [39:0] cfg_delay,
  output logic        cfg_bank,
  output logic        swap_pending,
  output logic        pend_valid,
  output logic [1:0]  pend_cluster,
  output logic [9:0]  pend_delay,
  output logic        swap_req,
  output logic [4:0]  cfg_subband,
  output logic [11:0] cfg_blklen,
  output logic [4:0]  cfg_lagbase,
  input  logic        swap_done,

  // shadow coefficient bank
  output logic        cf_req,
  output logic        cf_write,
  output logic [7:0]  cf_addr,
  output logic [31:0] cf_wdata,
  output logic [3:0]  cf_wstrb,
  input  logic        cf_ack,
  input  logic [31:0] cf_rdata,

  // statistics engine
  output logic        rb_release,
  output logic        rb_req,
  output logic [7:0]  rb_index,
  input  logic        rb_ack,
  input  logic [47:0] rb_data,
  input  logic        blk_done,
  input  logic        blk_overrun,
  input  logic        held,
  input  logic [4:0]  info_subband,
  input  logic [4:0]  info_lagbase,
  input  logic [15:0] info_count,

  // events and interrupt
  input  logic        evt_pair_err,
  input  logic        evt_overflow,
  output logic        irq_core
);

  // register index, byte offset divided by four
  localparam logic [7:0] REG_CTRL    = 8'h00;
  localparam logic [7:0] REG_SWAP    = 8'h01;
  localparam logic [7:0] REG_STATUS  = 8'h02;
  localparam logic [7:0] REG_IRQ_EN  = 8'h03;
  localparam logic [7:0] REG_RELEASE = 8'h04;
  localparam logic [7:0] REG_TX_IMG0 = 8'h05;
  localparam logic [7:0] REG_TX_IMG1 = 8'h06;
  localparam logic [7:0] REG_RX_IMG0 = 8'h07;
  localparam logic [7:0] REG_RX_IMG1 = 8'h08;
  localparam logic [7:0] REG_DELAY0  = 8'h09;
  localparam logic [7:0] REG_DELAY1  = 8'h0A;
  localparam logic [7:0] REG_DELAY2  = 8'h0B;
  localparam logic [7:0] REG_DELAY3  = 8'h0C;
  localparam logic [7:0] REG_PENDING = 8'h0D;
  localparam logic [7:0] REG_SUBBAND = 8'h0E;
  localparam logic [7:0] REG_BLKLEN  = 8'h0F;
  localparam logic [7:0] REG_LAGBASE = 8'h10;
  localparam logic [7:0] REG_BLKINFO = 8'h11;
  localparam logic [7:0] REG_CONFIG  = 8'h12;

  localparam logic [31:0] CONFIG_VALUE = 32'h0010_1C08;
  localparam logic [4:0]  LAGBASE_MAX  = 5'd18;

  typedef enum logic [1:0] {
    ACC_IDLE,
    ACC_COEF,
    ACC_STATS,
    ACC_DONE
  } access_state_t;

  access_state_t state;

  logic [31:0] tx_img0;
  logic [31:0] tx_img1;
  logic [31:0] rx_img0;
  logic [31:0] rx_img1;
  logic [9:0]  delay [4];
  logic [3:0]  status;
  logic [3:0]  irq_en;
  logic [15:0] rb_high;
  logic        irq_settle;
  logic        access_clk;
  logic        config_clk;
  logic        swap_clk;

  logic [7:0]  index;
  logic [1:0]  cluster;
  logic        start;
  logic        in_regs;
  logic        in_coef;
  logic        reg_write;
  logic        write_legal;
  logic        write_err;
  logic        commit;
  logic        read_legal;
  logic [31:0] read_data;
  logic        delay_write;
  logic        swap_write;
  logic        swap_take;
  logic [3:0]  status_clear;
  logic [3:0]  status_set;
  logic        irq_pending;

  // decode the request
  assign index     = req_addr[9:2];
  assign cluster   = 2'(index - REG_DELAY0);
  assign start     = req & (state == ACC_IDLE);
  assign in_regs   = req_addr[11:10] == 2'b00;
  assign in_coef   = req_addr[11:10] == 2'b01;
  assign reg_write = start & in_regs & req_write;

  always_comb begin
    case (index)
      REG_CTRL, REG_STATUS, REG_IRQ_EN, REG_RELEASE,
      REG_TX_IMG0, REG_TX_IMG1, REG_RX_IMG0, REG_RX_IMG1,
      REG_SUBBAND, REG_BLKLEN: begin
        write_legal = 1'b1;
      end
      REG_SWAP: begin
        write_legal = ~(req_wdata[0] & swap_pending);
      end
      REG_DELAY0, REG_DELAY1, REG_DELAY2, REG_DELAY3: begin
        write_legal = ~swap_pending & (~cfg_en | ~pend_valid | (pend_cluster == cluster));
      end
      REG_LAGBASE: begin
        write_legal = req_wdata[4:0] <= LAGBASE_MAX;
      end
      default: begin
        write_legal = 1'b0;
      end
    endcase
  end

  assign write_err = ~write_legal | (req_wstrb != 4'hF);
  assign commit    = reg_write & ~write_err;

  always_comb begin
    read_legal = 1'b1;
    read_data  = 32'd0;
    case (index)
      REG_CTRL:    read_data[0]     = cfg_en;
      REG_SWAP:    read_data[1:0]   = {cfg_bank, swap_pending};
      REG_STATUS:  read_data        = {23'd0, held, 4'd0, status};
      REG_IRQ_EN:  read_data[3:0]   = irq_en;
      REG_RELEASE: read_data        = 32'd0;
      REG_TX_IMG0: read_data        = tx_img0;
      REG_TX_IMG1: read_data        = tx_img1;
      REG_RX_IMG0: read_data        = rx_img0;
      REG_RX_IMG1: read_data        = rx_img1;
      REG_DELAY0:  read_data[9:0]   = delay[0];
      REG_DELAY1:  read_data[9:0]   = delay[1];
      REG_DELAY2:  read_data[9:0]   = delay[2];
      REG_DELAY3:  read_data[9:0]   = delay[3];
      REG_PENDING: read_data[16:0]  = pend_valid ? {1'b1, 2'd0, pend_cluster, 2'd0, pend_delay} : 17'd0;
      REG_SUBBAND: read_data[4:0]   = cfg_subband;
      REG_BLKLEN:  read_data[11:0]  = cfg_blklen;
      REG_LAGBASE: read_data[4:0]   = cfg_lagbase;
      REG_BLKINFO: read_data        = {info_count, 3'd0, info_lagbase, 3'd0, info_subband};
      REG_CONFIG:  read_data        = CONFIG_VALUE;
      default:     read_legal       = 1'b0;
    endcase
  end

  // A reset that is low from the start has no falling edge, and simulation
  // then applies it only on a clock edge, so every gate here is open in reset.

  // sequence one access
  sic_clock_gate u_access_gate (
    .clk     (clk),
    .enable  (req | busy | ~rst_n),
    .scan_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= ACC_IDLE;
      ack_err   <= 1'b0;
      ack_rdata <= 32'd0;
      cf_req    <= 1'b0;
      rb_req    <= 1'b0;
      rb_high   <= 16'd0;
    end else begin
      case (state)
        ACC_IDLE: begin
          if (req) begin
            if (in_regs) begin
              state     <= ACC_DONE;
              ack_err   <= req_write ? write_err : ~read_legal;
              ack_rdata <= (req_write | ~read_legal) ? 32'd0 : read_data;
            end else if (in_coef) begin
              if (req_write & swap_pending) begin
                state     <= ACC_DONE;
                ack_err   <= 1'b1;
                ack_rdata <= 32'd0;
              end else begin
                state  <= ACC_COEF;
                cf_req <= 1'b1;
              end
            end else if (req_write) begin
              state     <= ACC_DONE;
              ack_err   <= 1'b1;
              ack_rdata <= 32'd0;
            end else if (req_addr[2]) begin
              state     <= ACC_DONE;
              ack_err   <= 1'b0;
              ack_rdata <= {{16{rb_high[15]}}, rb_high};
            end else begin
              state  <= ACC_STATS;
              rb_req <= 1'b1;
            end
          end
        end
        // A request dropped by a bus reset is finished here but not acknowledged.
        ACC_COEF: begin
          if (cf_ack) begin
            state     <= req ? ACC_DONE : ACC_IDLE;
            cf_req    <= 1'b0;
            ack_err   <= 1'b0;
            ack_rdata <= cf_write ? 32'd0 : cf_rdata;
          end
        end
        ACC_STATS: begin
          if (rb_ack) begin
            state     <= req ? ACC_DONE : ACC_IDLE;
            rb_req    <= 1'b0;
            ack_err   <= 1'b0;
            ack_rdata <= rb_data[31:0];
            rb_high   <= rb_data[47:32];
          end
        end
        ACC_DONE: begin
          if (!req) begin
            state     <= ACC_IDLE;
            ack_err   <= 1'b0;
            ack_rdata <= 32'd0;
          end
        end
        default: begin
          state <= ACC_IDLE;
        end
      endcase
    end
  end

  assign ack  = state == ACC_DONE;
  assign busy = state != ACC_IDLE;

  // The request fields stay unchanged until this side is idle again.
  assign cf_write = req_write;
  assign cf_addr  = req_addr[9:2];
  assign cf_wdata = req_wdata;
  assign cf_wstrb = req_wstrb;
  assign rb_index = req_addr[10:3];

  // plain configuration registers
  sic_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (commit | ~rst_n),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_en      <= 1'b0;
      irq_en      <= 4'd0;
      tx_img0     <= 32'h0000_4000;
      tx_img1     <= 32'h4000_0000;
      rx_img0     <= 32'h0000_4000;
      rx_img1     <= 32'h4000_0000;
      cfg_subband <= 5'd0;
      cfg_blklen  <= 12'h0FF;
      cfg_lagbase <= 5'd0;
    end else if (commit) begin
      case (index)
        REG_CTRL:    cfg_en      <= req_wdata[0];
        REG_IRQ_EN:  irq_en      <= req_wdata[3:0];
        REG_TX_IMG0: tx_img0     <= req_wdata;
        REG_TX_IMG1: tx_img1     <= req_wdata;
        REG_RX_IMG0: rx_img0     <= req_wdata;
        REG_RX_IMG1: rx_img1     <= req_wdata;
        REG_SUBBAND: cfg_subband <= req_wdata[4:0];
        REG_BLKLEN:  cfg_blklen  <= req_wdata[11:0];
        REG_LAGBASE: cfg_lagbase <= req_wdata[4:0];
        default: begin
        end
      endcase
    end
  end

  assign cfg_tx_img = {tx_img1, tx_img0};
  assign cfg_rx_img = {rx_img1, rx_img0};
  assign cfg_delay  = {delay[3], delay[2], delay[1], delay[0]};

  // swap, bank and delays
  assign swap_write  = commit & (index == REG_SWAP) & req_wdata[0];
  assign delay_write = commit & (index >= REG_DELAY0) & (index <= REG_DELAY3);
  assign swap_take   = swap_done & swap_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_req <= 1'b0;
    end else begin
      swap_req <= swap_write;
    end
  end

  // clock the swap state only on a swap or a delay write
  sic_clock_gate u_swap_gate (
    .clk     (clk),
    .enable  (swap_take | swap_write | delay_write | ~rst_n),
    .scan_en (scan_en),
    .gclk    (swap_clk)
  );

  always_ff @(posedge swap_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_bank     <= 1'b0;
      swap_pending <= 1'b0;
      pend_valid   <= 1'b0;
      pend_cluster <= 2'd0;
      pend_delay   <= 10'd0;
      delay[0]     <= 10'd0;
      delay[1]     <= 10'd7;
      delay[2]     <= 10'd14;
      delay[3]     <= 10'd21;
    end else begin
      if (swap_take) begin
        cfg_bank     <= ~cfg_bank;
        swap_pending <= 1'b0;
        pend_valid   <= 1'b0;
        if (pend_valid) begin
          delay[pend_cluster] <= pend_delay;
        end
      end else if (swap_write) begin
        swap_pending <= 1'b1;
      end else if (delay_write) begin
        if (cfg_en) begin
          pend_valid   <= 1'b1;
          pend_cluster <= cluster;
          pend_delay   <= req_wdata[9:0];
        end else begin
          pend_valid     <= 1'b0;
          delay[cluster] <= req_wdata[9:0];
        end
      end
    end
  end

  // release pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_release <= 1'b0;
    end else begin
      rb_release <= commit & (index == REG_RELEASE) & req_wdata[0];
    end
  end

  // sticky status, a new event wins over a clear
  assign status_set   = {evt_overflow, evt_pair_err, blk_overrun, blk_done};
  assign status_clear = (commit & (index == REG_STATUS)) ? req_wdata[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 4'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // Hold every level of the interrupt for at least two core cycles, so the
  // AXI side, which samples on every other core edge, never misses one.
  assign irq_pending = |(status & irq_en);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_core   <= 1'b0;
      irq_settle <= 1'b0;
    end else if (irq_settle) begin
      irq_settle <= 1'b0;
    end else if (irq_pending != irq_core) begin
      irq_core   <= irq_pending;
      irq_settle <= 1'b1;
    end
  end

endmodule
