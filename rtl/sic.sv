// Canceller block top level

module sic (
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        clk_conv,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,
  input  logic        rst_conv_n,

  input  logic        cv_tx_valid,
  input  logic [13:0] cv_tx_i,
  input  logic [13:0] cv_tx_q,
  input  logic        cv_rx_valid,
  input  logic [15:0] cv_rx_i,
  input  logic [15:0] cv_rx_q,
  output logic        cv_out_valid,
  output logic [15:0] cv_out_i,
  output logic [15:0] cv_out_q,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic rst_core_sync_n;
  logic rst_axi_sync_n;
  logic rst_conv_sync_n;
  logic conv_up_core;
  logic core_up_conv;
  logic fifo_core_rst_n;
  logic fifo_conv_rst_n;
  logic core_in_reset;

  // converter side
  logic        tx_push;
  logic [27:0] tx_wdata;
  logic        tx_full;
  logic        rx_push;
  logic [31:0] rx_wdata;
  logic        rx_full;
  logic        in_clear;
  logic        out_avail;
  logic [31:0] out_rdata;
  logic        out_pop;
  logic        flush_req;
  logic        cause_pair_err;
  logic        cause_overflow;

  // core side of the streams
  logic        flush_ack;
  logic        link_down;
  logic        evt_pair_err;
  logic        evt_overflow;
  logic        tx_avail;
  logic [27:0] tx_data;
  logic        tx_pop;
  logic        rx_avail;
  logic [31:0] rx_data;
  logic        rx_pop;
  logic        out_full;
  logic        out_ready;
  logic        out_push;
  logic [31:0] out_data;

  // bus request
  logic        req;
  logic        req_write;
  logic [11:2] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack;
  logic        ack_err;
  logic [31:0] ack_rdata;
  logic        busy;
  logic        irq_core;

  // configuration
  logic        cfg_en;
  logic [63:0] cfg_tx_img;
  logic [63:0] cfg_rx_img;
  logic [39:0] cfg_delay;
  logic        cfg_bank;
  logic        swap_pending;
  logic        pend_valid;
  logic [1:0]  pend_cluster;
  logic [9:0]  pend_delay;
  logic        swap_req;
  logic [4:0]  cfg_subband;
  logic [11:0] cfg_blklen;
  logic [4:0]  cfg_lagbase;
  logic        swap_done;

  // shadow bank access
  logic        cf_req;
  logic        cf_write;
  logic [7:0]  cf_addr;
  logic [31:0] cf_wdata;
  logic [3:0]  cf_wstrb;
  logic        cf_ack;
  logic [31:0] cf_rdata;

  // sample stream to the statistics
  logic        smp_valid;
  logic [31:0] smp_u;
  logic [31:0] smp_e;
  logic        smp_dec_last;
  logic        smp_blk_first;
  logic        smp_blk_last;
  logic [4:0]  smp_subband;
  logic [4:0]  smp_lagbase;

  // statistics readback
  logic        rb_release;
  logic        rb_req;
  logic [7:0]  rb_index;
  logic        rb_ack;
  logic [47:0] rb_data;
  logic        blk_done;
  logic        blk_overrun;
  logic        held;
  logic [4:0]  info_subband;
  logic [4:0]  info_lagbase;
  logic [15:0] info_count;

  // synchronize each reset in its own domain
  sic_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_en   (scan_en),
    .rst_out_n (rst_core_sync_n)
  );

  sic_reset_sync u_reset_axi (
    .clk       (clk_axi),
    .rst_in_n  (rst_axi_n),
    .scan_en   (scan_en),
    .rst_out_n (rst_axi_sync_n)
  );

  sic_reset_sync u_reset_conv (
    .clk       (clk_conv),
    .rst_in_n  (rst_conv_n),
    .scan_en   (scan_en),
    .rst_out_n (rst_conv_sync_n)
  );

  // copy each stream reset into the other domain
  sic_sync #(.WIDTH(1)) u_sync_conv_reset (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .d     (rst_conv_sync_n),
    .q     (conv_up_core)
  );

  sic_sync #(.WIDTH(1)) u_sync_core_reset (
    .clk   (clk_conv),
    .rst_n (rst_conv_sync_n),
    .d     (rst_core_sync_n),
    .q     (core_up_conv)
  );

  assign fifo_conv_rst_n = core_up_conv | scan_en;
  assign core_in_reset   = ~rst_core_sync_n;

  // converter side
  sic_pairing u_pairing (
    .clk            (clk_conv),
    .rst_n          (rst_conv_sync_n),
    .core_up        (core_up_conv),
    .cv_tx_valid    (cv_tx_valid),
    .cv_tx_i        (cv_tx_i),
    .cv_tx_q        (cv_tx_q),
    .cv_rx_valid    (cv_rx_valid),
    .cv_rx_i        (cv_rx_i),
    .cv_rx_q        (cv_rx_q),
    .cv_out_valid   (cv_out_valid),
    .cv_out_i       (cv_out_i),
    .cv_out_q       (cv_out_q),
    .tx_push        (tx_push),
    .tx_data        (tx_wdata),
    .tx_full        (tx_full),
    .rx_push        (rx_push),
    .rx_data        (rx_wdata),
    .rx_full        (rx_full),
    .in_clear       (in_clear),
    .out_avail      (out_avail),
    .out_data       (out_rdata),
    .out_pop        (out_pop),
    .flush_req      (flush_req),
    .cause_pair_err (cause_pair_err),
    .cause_overflow (cause_overflow),
    .flush_ack      (flush_ack)
  );

  // stream FIFOs
  sic_cdc_fifo #(.WIDTH(28), .DEPTH(8)) u_fifo_tx (
    .scan_en  (scan_en),
    .wr_clk   (clk_conv),
    .wr_rst_n (fifo_conv_rst_n),
    .wr_clear (in_clear),
    .wr_push  (tx_push),
    .wr_data  (tx_wdata),
    .wr_full  (tx_full),
    .rd_clk   (clk_core),
    .rd_rst_n (fifo_core_rst_n),
    .rd_clear (link_down),
    .rd_pop   (tx_pop),
    .rd_avail (tx_avail),
    .rd_data  (tx_data)
  );

  sic_cdc_fifo #(.WIDTH(32), .DEPTH(8)) u_fifo_rx (
    .scan_en  (scan_en),
    .wr_clk   (clk_conv),
    .wr_rst_n (fifo_conv_rst_n),
    .wr_clear (in_clear),
    .wr_push  (rx_push),
    .wr_data  (rx_wdata),
    .wr_full  (rx_full),
    .rd_clk   (clk_core),
    .rd_rst_n (fifo_core_rst_n),
    .rd_clear (link_down),
    .rd_pop   (rx_pop),
    .rd_avail (rx_avail),
    .rd_data  (rx_data)
  );

  sic_cdc_fifo #(.WIDTH(32), .DEPTH(4)) u_fifo_out (
    .scan_en  (scan_en),
    .wr_clk   (clk_core),
    .wr_rst_n (fifo_core_rst_n),
    .wr_clear (1'b0),
    .wr_push  (out_push),
    .wr_data  (out_data),
    .wr_full  (out_full),
    .rd_clk   (clk_conv),
    .rd_rst_n (fifo_conv_rst_n),
    .rd_clear (1'b0),
    .rd_pop   (out_pop),
    .rd_avail (out_avail),
    .rd_data  (out_rdata)
  );

  assign out_ready = ~out_full;

  // core half of the flush handshake
  sic_link u_link (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .scan_en        (scan_en),
    .flush_req      (flush_req),
    .cause_pair_err (cause_pair_err),
    .cause_overflow (cause_overflow),
    .conv_up        (conv_up_core),
    .flush_ack      (flush_ack),
    .link_down      (link_down),
    .evt_pair_err   (evt_pair_err),
    .evt_overflow   (evt_overflow),
    .fifo_rst_n     (fifo_core_rst_n)
  );

  // bus
  sic_axi_slave u_axi (
    .clk           (clk_axi),
    .rst_n         (rst_axi_sync_n),
    .core_in_reset (core_in_reset),
    .s_axi_awaddr  (s_axi_awaddr[11:2]),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr[11:2]),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .ack           (ack),
    .ack_err       (ack_err),
    .ack_rdata     (ack_rdata),
    .busy          (busy),
    .irq_core      (irq_core)
  );

  sic_regs u_regs (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .req          (req),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .req_wstrb    (req_wstrb),
    .ack          (ack),
    .ack_err      (ack_err),
    .ack_rdata    (ack_rdata),
    .busy         (busy),
    .cfg_en       (cfg_en),
    .cfg_tx_img   (cfg_tx_img),
    .cfg_rx_img   (cfg_rx_img),
    .cfg_delay    (cfg_delay),
    .cfg_bank     (cfg_bank),
    .swap_pending (swap_pending),
    .pend_valid   (pend_valid),
    .pend_cluster (pend_cluster),
    .pend_delay   (pend_delay),
    .swap_req     (swap_req),
    .cfg_subband  (cfg_subband),
    .cfg_blklen   (cfg_blklen),
    .cfg_lagbase  (cfg_lagbase),
    .swap_done    (swap_done),
    .cf_req       (cf_req),
    .cf_write     (cf_write),
    .cf_addr      (cf_addr),
    .cf_wdata     (cf_wdata),
    .cf_wstrb     (cf_wstrb),
    .cf_ack       (cf_ack),
    .cf_rdata     (cf_rdata),
    .rb_release   (rb_release),
    .rb_req       (rb_req),
    .rb_index     (rb_index),
    .rb_ack       (rb_ack),
    .rb_data      (rb_data),
    .blk_done     (blk_done),
    .blk_overrun  (blk_overrun),
    .held         (held),
    .info_subband (info_subband),
    .info_lagbase (info_lagbase),
    .info_count   (info_count),
    .evt_pair_err (evt_pair_err),
    .evt_overflow (evt_overflow),
    .irq_core     (irq_core)
  );

  // sample path
  sic_datapath u_datapath (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .scan_en       (scan_en),
    .link_down     (link_down),
    .tx_avail      (tx_avail),
    .tx_data       (tx_data),
    .tx_pop        (tx_pop),
    .rx_avail      (rx_avail),
    .rx_data       (rx_data),
    .rx_pop        (rx_pop),
    .out_ready     (out_ready),
    .out_push      (out_push),
    .out_data      (out_data),
    .cfg_en        (cfg_en),
    .cfg_tx_img    (cfg_tx_img),
    .cfg_rx_img    (cfg_rx_img),
    .cfg_delay     (cfg_delay),
    .cfg_bank      (cfg_bank),
    .swap_pending  (swap_pending),
    .pend_valid    (pend_valid),
    .pend_cluster  (pend_cluster),
    .pend_delay    (pend_delay),
    .swap_req      (swap_req),
    .cfg_subband   (cfg_subband),
    .cfg_blklen    (cfg_blklen),
    .cfg_lagbase   (cfg_lagbase),
    .swap_done     (swap_done),
    .cf_req        (cf_req),
    .cf_write      (cf_write),
    .cf_addr       (cf_addr),
    .cf_wdata      (cf_wdata),
    .cf_wstrb      (cf_wstrb),
    .cf_ack        (cf_ack),
    .cf_rdata      (cf_rdata),
    .smp_valid     (smp_valid),
    .smp_u         (smp_u),
    .smp_e         (smp_e),
    .smp_dec_last  (smp_dec_last),
    .smp_blk_first (smp_blk_first),
    .smp_blk_last  (smp_blk_last),
    .smp_subband   (smp_subband),
    .smp_lagbase   (smp_lagbase)
  );

  // statistics engine
  sic_stats u_stats (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .scan_en       (scan_en),
    .link_down     (link_down),
    .smp_valid     (smp_valid),
    .smp_u         (smp_u),
    .smp_e         (smp_e),
    .smp_dec_last  (smp_dec_last),
    .smp_blk_first (smp_blk_first),
    .smp_blk_last  (smp_blk_last),
    .smp_subband   (smp_subband),
    .smp_lagbase   (smp_lagbase),
    .rb_release    (rb_release),
    .rb_req        (rb_req),
    .rb_index      (rb_index),
    .rb_ack        (rb_ack),
    .rb_data       (rb_data),
    .blk_done      (blk_done),
    .blk_overrun   (blk_overrun),
    .held          (held),
    .info_subband  (info_subband),
    .info_lagbase  (info_lagbase),
    .info_count    (info_count)
  );

  // scan chains are stitched by the flow
  assign scan_out = 8'd0;

endmodule
