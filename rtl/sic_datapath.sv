// Sample datapath

module sic_datapath #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         link_down,

  input  logic         tx_avail,
  input  logic [27:0]  tx_data,
  output logic         tx_pop,
  input  logic         rx_avail,
  input  logic [31:0]  rx_data,
  output logic         rx_pop,
  input  logic         out_ready,
  output logic         out_push,
  output logic [31:0]  out_data,

  input  logic         cfg_en,
  input  logic [63:0]  cfg_tx_img,
  input  logic [63:0]  cfg_rx_img,
  input  logic [39:0]  cfg_delay,
  input  logic         cfg_bank,
  input  logic         swap_pending,
  input  logic         pend_valid,
  input  logic [1:0]   pend_cluster,
  input  logic [9:0]   pend_delay,
  input  logic         swap_req,
  input  logic [4:0]   cfg_subband,
  input  logic [11:0]  cfg_blklen,
  input  logic [4:0]   cfg_lagbase,
  output logic         swap_done,

  input  logic         cf_req,
  input  logic         cf_write,
  input  logic [7:0]   cf_addr,
  input  logic [31:0]  cf_wdata,
  input  logic [3:0]   cf_wstrb,
  output logic         cf_ack,
  output logic [31:0]  cf_rdata,

  output logic         smp_valid,
  output logic [31:0]  smp_u,
  output logic [31:0]  smp_e,
  output logic         smp_dec_last,
  output logic         smp_blk_first,
  output logic         smp_blk_last,
  output logic [4:0]   smp_subband,
  output logic [4:0]   smp_lagbase
);

  localparam int TAPS    = (14 * LANES) / 4;
  localparam int WINDOW  = (TAPS + 3) / 4;
  localparam int LENGTH0 = TAPS / 4 + ((TAPS % 4) > 0 ? 1 : 0);
  localparam int LENGTH1 = TAPS / 4 + ((TAPS % 4) > 1 ? 1 : 0);
  localparam int LENGTH2 = TAPS / 4 + ((TAPS % 4) > 2 ? 1 : 0);
  localparam int LENGTH3 = TAPS / 4;

  logic                   frame_start;
  logic [49:0]            start_delay;
  logic                   start_shadow;
  logic                   coef_read_next;
  logic [3:0]             coef_word_next;
  logic                   coef_bank_next;
  logic [127:0]           coef_word;
  logic                   sel_valid;
  logic [3:0]             sel_cycle;
  logic [13:0]            sel_hot;
  logic [2:0]             sel_fill;
  logic                   window_shift;
  logic [3:0]             window_copy;
  logic                   tag_en;
  logic                   tag_dec_last;
  logic                   tag_blk_first;
  logic                   tag_blk_last;
  logic [4:0]             tag_subband;
  logic [4:0]             tag_lagbase;

  logic [31:0]            u_data;
  logic [4:0]             head_load;
  logic [31:0]            head_data;
  logic [(WINDOW-1)*32-1:0] shadow_taps;
  logic [LENGTH0*32-1:0]  taps0;
  logic [LENGTH1*32-1:0]  taps1;
  logic [LENGTH2*32-1:0]  taps2;
  logic [LENGTH3*32-1:0]  taps3;
  logic [4*WINDOW*32-1:0] windows;

  logic                   est_valid;
  logic [21:0]            est_i;
  logic [21:0]            est_q;
  logic                   y_valid;
  logic [31:0]            y_data;
  logic                   y_taken;

  assign tx_pop = frame_start;

  // sequence the frames
  sic_frame_seq u_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .link_down      (link_down),
    .tx_avail       (tx_avail),
    .frame_start    (frame_start),
    .cfg_en         (cfg_en),
    .cfg_delay      (cfg_delay),
    .cfg_bank       (cfg_bank),
    .swap_pending   (swap_pending),
    .pend_valid     (pend_valid),
    .pend_cluster   (pend_cluster),
    .pend_delay     (pend_delay),
    .swap_req       (swap_req),
    .cfg_subband    (cfg_subband),
    .cfg_blklen     (cfg_blklen),
    .cfg_lagbase    (cfg_lagbase),
    .swap_done      (swap_done),
    .start_delay    (start_delay),
    .start_shadow   (start_shadow),
    .coef_read_next (coef_read_next),
    .coef_word_next (coef_word_next),
    .coef_bank_next (coef_bank_next),
    .sel_valid      (sel_valid),
    .sel_cycle      (sel_cycle),
    .sel_hot        (sel_hot),
    .sel_fill       (sel_fill),
    .window_shift   (window_shift),
    .window_copy    (window_copy),
    .tag_en         (tag_en),
    .tag_dec_last   (tag_dec_last),
    .tag_blk_first  (tag_blk_first),
    .tag_blk_last   (tag_blk_last),
    .tag_subband    (tag_subband),
    .tag_lagbase    (tag_lagbase)
  );

  // form and store u[n]
  sic_tx_image u_tx_image (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .link_down   (link_down),
    .frame_start (frame_start),
    .tx_data     (tx_data),
    .cfg_tx_img  (cfg_tx_img),
    .u_data      (u_data)
  );

  sic_history u_history (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .link_down    (link_down),
    .frame_start  (frame_start),
    .start_delay  (start_delay),
    .start_shadow (start_shadow),
    .u_data       (u_data),
    .head_load    (head_load),
    .head_data    (head_data)
  );

  // hold the tap windows
  sic_tap_window #(
    .LENGTH (WINDOW - 1)
  ) u_shadow_window (
    .clk       (clk),
    .scan_en   (scan_en),
    .shift     (window_shift),
    .copy      (1'b0),
    .copy_taps ('0),
    .head_load (head_load[4]),
    .head_data (head_data),
    .taps      (shadow_taps)
  );

  sic_tap_window #(
    .LENGTH (LENGTH0)
  ) u_window0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .shift     (window_shift),
    .copy      (window_copy[0]),
    .copy_taps (shadow_taps[(LENGTH0-1)*32-1:0]),
    .head_load (head_load[0]),
    .head_data (head_data),
    .taps      (taps0)
  );

  sic_tap_window #(
    .LENGTH (LENGTH1)
  ) u_window1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .shift     (window_shift),
    .copy      (window_copy[1]),
    .copy_taps (shadow_taps[(LENGTH1-1)*32-1:0]),
    .head_load (head_load[1]),
    .head_data (head_data),
    .taps      (taps1)
  );

  sic_tap_window #(
    .LENGTH (LENGTH2)
  ) u_window2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .shift     (window_shift),
    .copy      (window_copy[2]),
    .copy_taps (shadow_taps[(LENGTH2-1)*32-1:0]),
    .head_load (head_load[2]),
    .head_data (head_data),
    .taps      (taps2)
  );

  sic_tap_window #(
    .LENGTH (LENGTH3)
  ) u_window3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .shift     (window_shift),
    .copy      (window_copy[3]),
    .copy_taps (shadow_taps[(LENGTH3-1)*32-1:0]),
    .head_load (head_load[3]),
    .head_data (head_data),
    .taps      (taps3)
  );

  // pad short clusters with zeros
  assign windows[32*WINDOW*0 +: 32*WINDOW] = (32*WINDOW)'(taps0);
  assign windows[32*WINDOW*1 +: 32*WINDOW] = (32*WINDOW)'(taps1);
  assign windows[32*WINDOW*2 +: 32*WINDOW] = (32*WINDOW)'(taps2);
  assign windows[32*WINDOW*3 +: 32*WINDOW] = (32*WINDOW)'(taps3);

  // multiply and accumulate
  sic_mac_array #(
    .LANES (LANES)
  ) u_mac (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .link_down (link_down),
    .sel_valid (sel_valid),
    .sel_cycle (sel_cycle),
    .sel_hot   (sel_hot),
    .sel_fill  (sel_fill),
    .windows   (windows),
    .coef_word (coef_word[16*LANES-1:0]),
    .est_valid (est_valid),
    .est_i     (est_i),
    .est_q     (est_q)
  );

  sic_coef_bank u_coef (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .cfg_bank  (cfg_bank),
    .read_next (coef_read_next),
    .word_next (coef_word_next),
    .bank_next (coef_bank_next),
    .coef_word (coef_word),
    .cf_req    (cf_req),
    .cf_write  (cf_write),
    .cf_addr   (cf_addr),
    .cf_wdata  (cf_wdata),
    .cf_wstrb  (cf_wstrb),
    .cf_ack    (cf_ack),
    .cf_rdata  (cf_rdata)
  );

  if (LANES < 8) begin : g_narrow
    logic unused_coef;
    assign unused_coef = ^coef_word[127:16*LANES];
  end

  // correct and cancel the receive sample
  sic_rx_image u_rx_image (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .link_down   (link_down),
    .frame_start (frame_start),
    .rx_avail    (rx_avail),
    .rx_data     (rx_data),
    .rx_pop      (rx_pop),
    .cfg_rx_img  (cfg_rx_img),
    .y_valid     (y_valid),
    .y_data      (y_data),
    .y_taken     (y_taken)
  );

  sic_subtract u_subtract (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .link_down     (link_down),
    .est_valid     (est_valid),
    .est_i         (est_i),
    .est_q         (est_q),
    .u_data        (u_data),
    .tag_en        (tag_en),
    .tag_dec_last  (tag_dec_last),
    .tag_blk_first (tag_blk_first),
    .tag_blk_last  (tag_blk_last),
    .tag_subband   (tag_subband),
    .tag_lagbase   (tag_lagbase),
    .y_valid       (y_valid),
    .y_data        (y_data),
    .y_taken       (y_taken),
    .out_push      (out_push),
    .out_data      (out_data),
    .smp_u         (smp_u),
    .smp_dec_last  (smp_dec_last),
    .smp_blk_first (smp_blk_first),
    .smp_blk_last  (smp_blk_last),
    .smp_subband   (smp_subband),
    .smp_lagbase   (smp_lagbase)
  );

  assign smp_valid = out_push;
  assign smp_e     = out_data;

  // The output FIFO drains faster than frames can fill it, so out_ready is
  // only checked here and never holds a push.
  a_out_room: assert property (@(posedge clk) !(out_push && !out_ready));

endmodule
