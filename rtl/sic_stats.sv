// Statistics engine

module sic_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        link_down,
  input  logic        smp_valid,
  input  logic [31:0] smp_u,
  input  logic [31:0] smp_e,
  input  logic        smp_dec_last,
  input  logic        smp_blk_first,
  input  logic        smp_blk_last,
  input  logic [4:0]  smp_subband,
  input  logic [4:0]  smp_lagbase,
  input  logic        rb_release,
  input  logic        rb_req,
  input  logic [7:0]  rb_index,
  output logic        rb_ack,
  output logic [47:0] rb_data,
  output logic        blk_done,
  output logic        blk_overrun,
  output logic        held,
  output logic [4:0]  info_subband,
  output logic [4:0]  info_lagbase,
  output logic [15:0] info_count
);

  logic        dec_start;
  logic [4:0]  phase_next;
  logic [4:0]  phase_now;
  logic        restart_pending;
  logic        clear_pending;
  logic [4:0]  last_subband;
  logic        new_subband;
  logic        start_blk_first;
  logic        start_clear;
  logic        dec_blk_first;
  logic        dec_clear;
  logic        smp_blk_first_q;
  logic        smp_clear_q;
  logic        smp_blk_last_q;
  logic [4:0]  smp_subband_q;
  logic [4:0]  smp_lagbase_q;
  logic        track_clk;
  logic        burst_clk;
  logic        block_clk;

  logic        dump;
  logic [15:0] e_i;
  logic [15:0] e_q;
  logic [15:0] uk_i;
  logic [15:0] uk_q;
  logic [15:0] un_i;
  logic [15:0] un_q;

  logic        burst_shift;
  logic        burst_first;
  logic        burst_last;
  logic        burst_clear;
  logic [4:0]  burst_subband;
  logic [4:0]  burst_lagbase;
  logic [5:0]  fill;
  logic        rotate;
  logic [31:0] line_uk;
  logic [31:0] line_un;

  logic        seq_done;
  logic        ref_issue;
  logic        ref_second;
  logic        ref_subtract;
  logic [6:0]  ref_word;
  logic [15:0] ref_x;
  logic [15:0] ref_y;
  logic        cross_issue;
  logic [1:0]  cross_part;
  logic        cross_flip;
  logic [6:0]  cross_word;
  logic [15:0] cross_x;
  logic [15:0] cross_y;
  logic        ref_busy_next;
  logic        ref_active;
  logic        cross_busy_next;
  logic        cross_active;

  logic        acc_half;
  logic        held_free;
  logic [15:0] blk_count;

  logic        rb_busy;
  logic        rb_go;
  logic        rb_wait;
  logic        rb_from_ref;
  logic [3:0]  rb_stage;
  logic [7:0]  rb_addr;

  logic        cross_en;
  logic        cross_we;
  logic [7:0]  cross_addr;
  logic [47:0] cross_wdata;
  logic [47:0] cross_rdata;
  logic        ref_en;
  logic        ref_we;
  logic [7:0]  ref_addr;
  logic [47:0] ref_wdata;
  logic [47:0] ref_rdata;

  // a restart or a new subband at a block start clears the lines
  assign new_subband     = smp_blk_first && (smp_subband != last_subband);
  assign start_blk_first = smp_blk_first | restart_pending;
  assign start_clear     = clear_pending | new_subband;
  assign phase_now       = dec_start ? 5'd0 : phase_next;

  // Track the decimation and the block of the incoming samples. The gates of
  // reset registers are open in reset, because a reset that is low from the
  // start has no edge for simulation to act on.
  sic_clock_gate u_track_gate (
    .clk     (clk),
    .enable  (smp_valid || link_down || !rst_n),
    .scan_en (scan_en),
    .gclk    (track_clk)
  );

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_start       <= 1'b1;
      phase_next      <= '0;
      restart_pending <= 1'b1;
      clear_pending   <= 1'b1;
      last_subband    <= '0;
      dec_blk_first   <= 1'b0;
      dec_clear       <= 1'b0;
      smp_blk_first_q <= 1'b0;
      smp_clear_q     <= 1'b0;
      smp_blk_last_q  <= 1'b0;
      smp_subband_q   <= '0;
      smp_lagbase_q   <= '0;
    end else begin
      if (smp_valid) begin
        dec_start      <= smp_dec_last;
        phase_next     <= phase_now + smp_subband;
        smp_blk_last_q <= smp_blk_last;
        smp_subband_q  <= smp_subband;
        smp_lagbase_q  <= smp_lagbase;
        if (smp_blk_first) begin
          last_subband <= smp_subband;
        end
        if (dec_start) begin
          restart_pending <= 1'b0;
          clear_pending   <= 1'b0;
          dec_blk_first   <= start_blk_first;
          dec_clear       <= start_clear;
          smp_blk_first_q <= start_blk_first;
          smp_clear_q     <= start_clear;
        end else begin
          smp_blk_first_q <= dec_blk_first;
          smp_clear_q     <= dec_clear;
        end
      end
      if (link_down) begin
        dec_start       <= 1'b1;
        restart_pending <= 1'b1;
        clear_pending   <= 1'b1;
      end
    end
  end

  sic_stats_mixer u_mixer (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (smp_valid),
    .u       (smp_u),
    .e       (smp_e),
    .phase   (phase_now),
    .first   (dec_start),
    .last    (smp_dec_last),
    .dump    (dump),
    .e_i     (e_i),
    .e_q     (e_q),
    .uk_i    (uk_i),
    .uk_q    (uk_q),
    .un_i    (un_i),
    .un_q    (un_q)
  );

  // take the block state of the decimated sample
  sic_clock_gate u_burst_gate (
    .clk     (clk),
    .enable  (dump),
    .scan_en (scan_en),
    .gclk    (burst_clk)
  );

  always_ff @(posedge burst_clk) begin
    if (dump) begin
      burst_first   <= smp_blk_first_q;
      burst_last    <= smp_blk_last_q;
      burst_clear   <= smp_clear_q;
      burst_subband <= smp_subband_q;
      burst_lagbase <= smp_lagbase_q;
    end
  end

  // shift the new values into the lines, then start the products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_shift <= 1'b0;
      fill        <= '0;
    end else begin
      burst_shift <= dump;
      if (burst_shift) begin
        if (burst_clear) begin
          fill <= 6'd1;
        end else if (fill != 6'd34) begin
          fill <= fill + 6'd1;
        end
      end
    end
  end

  sic_stats_lines u_lines (
    .clk     (clk),
    .scan_en (scan_en),
    .shift   (burst_shift),
    .rotate  (rotate),
    .uk_in   ({uk_i, uk_q}),
    .un_in   ({un_i, un_q}),
    .uk_out  (line_uk),
    .un_out  (line_un)
  );

  sic_stats_seq u_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (burst_shift),
    .lagbase        (burst_lagbase),
    .fill           (fill),
    .ref_hold       (rb_wait && rb_index[7]),
    .cross_hold     (rb_wait && !rb_index[7]),
    .lanes_active   (cross_active | ref_active),
    .line_uk        (line_uk),
    .line_un        (line_un),
    .e_i            (e_i),
    .e_q            (e_q),
    .uk_i           (uk_i),
    .uk_q           (uk_q),
    .un_i           (un_i),
    .un_q           (un_q),
    .rotate         (rotate),
    .done           (seq_done),
    .ref_issue      (ref_issue),
    .ref_second     (ref_second),
    .ref_subtract   (ref_subtract),
    .ref_word       (ref_word),
    .ref_x          (ref_x),
    .ref_y          (ref_y),
    .cross_issue    (cross_issue),
    .cross_part     (cross_part),
    .cross_flip     (cross_flip),
    .cross_word     (cross_word),
    .cross_x        (cross_x),
    .cross_y        (cross_y)
  );

  // serve a readback in a free cycle of its memory, holding back one word if needed
  assign rb_go   = rb_req && !rb_busy && (rb_index[7] ? !ref_busy_next : !cross_busy_next);
  assign rb_wait = rb_req && !rb_busy && !rb_go;
  assign rb_addr = {~acc_half, rb_index[6:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_busy     <= 1'b0;
      rb_stage    <= '0;
      rb_from_ref <= 1'b0;
    end else begin
      rb_stage <= {rb_stage[2:0], rb_go};
      if (rb_go) begin
        rb_busy     <= 1'b1;
        rb_from_ref <= rb_index[7];
      end else if (rb_stage[3]) begin
        rb_busy <= 1'b0;
      end
    end
  end

  // the wrapper holds the word, so the ack cycle takes it directly
  assign rb_ack  = rb_stage[2];
  assign rb_data = rb_from_ref ? ref_rdata : cross_rdata;

  sic_stats_cross_lane u_cross_lane (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .issue     (cross_issue),
    .part      (cross_part),
    .flip      (cross_flip),
    .word      (cross_word),
    .x         (cross_x),
    .y         (cross_y),
    .first     (burst_first),
    .acc_half  (acc_half),
    .rb_go     (rb_go && !rb_index[7]),
    .rb_addr   (rb_addr),
    .busy_next (cross_busy_next),
    .active    (cross_active),
    .ram_en    (cross_en),
    .ram_we    (cross_we),
    .ram_addr  (cross_addr),
    .ram_wdata (cross_wdata),
    .ram_rdata (cross_rdata)
  );

  sic_stats_ref_lane u_ref_lane (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .issue     (ref_issue),
    .second    (ref_second),
    .subtract  (ref_subtract),
    .word      (ref_word),
    .x         (ref_x),
    .y         (ref_y),
    .first     (burst_first),
    .acc_half  (acc_half),
    .rb_go     (rb_go && rb_index[7]),
    .rb_addr   (rb_addr),
    .busy_next (ref_busy_next),
    .active    (ref_active),
    .ram_en    (ref_en),
    .ram_we    (ref_we),
    .ram_addr  (ref_addr),
    .ram_wdata (ref_wdata),
    .ram_rdata (ref_rdata)
  );

  sic_sram_256x48 u_cross (
    .clk   (clk),
    .en    (cross_en),
    .we    (cross_we),
    .addr  (cross_addr),
    .wdata (cross_wdata),
    .wmask ({48{1'b1}}),
    .rdata (cross_rdata)
  );

  sic_sram_256x48 u_ref (
    .clk   (clk),
    .en    (ref_en),
    .we    (ref_we),
    .addr  (ref_addr),
    .wdata (ref_wdata),
    .wmask ({48{1'b1}}),
    .rdata (ref_rdata)
  );

  // end the block once the last decimated sample is written
  assign held_free = !held || rb_release;

  // Keep the clock for one cycle after a block end, so that the done and
  // overrun pulses fall.
  sic_clock_gate u_block_gate (
    .clk     (clk),
    .enable  ((seq_done && burst_last) || rb_release || blk_done || blk_overrun || !rst_n),
    .scan_en (scan_en),
    .gclk    (block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_half     <= 1'b0;
      held         <= 1'b0;
      blk_count    <= '0;
      blk_done     <= 1'b0;
      blk_overrun  <= 1'b0;
      info_subband <= '0;
      info_lagbase <= '0;
      info_count   <= '0;
    end else begin
      blk_done    <= 1'b0;
      blk_overrun <= 1'b0;
      if (seq_done && burst_last) begin
        blk_count <= blk_count + 16'd1;
        if (held_free) begin
          acc_half     <= ~acc_half;
          held         <= 1'b1;
          blk_done     <= 1'b1;
          info_subband <= burst_subband;
          info_lagbase <= burst_lagbase;
          info_count   <= blk_count + 16'd1;
        end else begin
          blk_overrun <= 1'b1;
        end
      end else if (rb_release) begin
        held <= 1'b0;
      end
    end
  end

endmodule
