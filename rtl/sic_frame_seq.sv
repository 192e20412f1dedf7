// Frame sequencer

module sic_frame_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        link_down,

  input  logic        tx_avail,
  output logic        frame_start,

  input  logic        cfg_en,
  input  logic [39:0] cfg_delay,
  input  logic        cfg_bank,
  input  logic        swap_pending,
  input  logic        pend_valid,
  input  logic [1:0]  pend_cluster,
  input  logic [9:0]  pend_delay,
  input  logic        swap_req,
  input  logic [4:0]  cfg_subband,
  input  logic [11:0] cfg_blklen,
  input  logic [4:0]  cfg_lagbase,
  output logic        swap_done,

  output logic [49:0] start_delay,
  output logic        start_shadow,

  output logic        coef_read_next,
  output logic [3:0]  coef_word_next,
  output logic        coef_bank_next,

  output logic        sel_valid,
  output logic [3:0]  sel_cycle,
  output logic [13:0] sel_hot,
  output logic [2:0]  sel_fill,

  output logic        window_shift,
  output logic [3:0]  window_copy,

  output logic        tag_en,
  output logic        tag_dec_last,
  output logic        tag_blk_first,
  output logic        tag_blk_last,
  output logic [4:0]  tag_subband,
  output logic [4:0]  tag_lagbase
);

  localparam logic [3:0] LAST_WORD = 4'd13;
  localparam logic [3:0] TAG_WORD  = 4'd11;

  logic        read_on;
  logic [3:0]  read_index;
  logic        read_last;
  logic        frame_bank;
  logic [2:0]  fill_count;
  logic [2:0]  read_fill;
  logic        pick_valid;
  logic [3:0]  pick_cycle;
  logic [2:0]  pick_fill;
  logic        start_d;
  logic [3:0]  copy_d;

  logic [4:0]  dec_phase;
  logic [11:0] dec_count;
  logic [11:0] blklen_force;
  logic [4:0]  subband_force;
  logic [4:0]  lagbase_force;
  logic        block_start;
  logic        tag_step;
  logic [11:0] blklen_use;
  logic        dec_last;
  logic        blk_last;
  logic        tag_clk;
  logic        count_clk;

  logic        swap_wait;
  logic        swap_armed;
  logic [2:0]  swap_count;
  logic        swap_cluster_hit [4];

  // start when the last word is read
  assign read_last   = read_on && (read_index == LAST_WORD);
  assign frame_start = tx_avail && !link_down && (!read_on || read_last);

  // swap at a late enough block start
  assign block_start = (dec_phase == 5'd0) && (dec_count == 12'd0);
  assign swap_done   = frame_start && swap_pending && swap_armed && (swap_count == 3'd7) && block_start;

  // pick the delays of this frame
  always_comb begin
    for (int cluster = 0; cluster < 4; cluster++) begin
      swap_cluster_hit[cluster] = swap_done && pend_valid && (pend_cluster == 2'(cluster));
      if (swap_cluster_hit[cluster]) begin
        start_delay[10*cluster +: 10] = pend_delay;
      end else begin
        start_delay[10*cluster +: 10] = cfg_delay[10*cluster +: 10];
      end
    end
    start_delay[49:40] = pend_delay;
  end

  assign start_shadow = pend_valid;

  // read word c in cycle S + 1 + c
  assign coef_read_next = frame_start || (read_on && !read_last && !link_down);
  assign coef_word_next = frame_start ? 4'd0 : read_index + 4'd1;
  assign coef_bank_next = frame_start ? (cfg_bank ^ swap_done) : frame_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_on    <= 1'b0;
      read_index <= 4'd0;
      frame_bank <= 1'b0;
    end else begin
      read_on    <= coef_read_next;
      read_index <= coef_word_next;
      frame_bank <= coef_bank_next;
    end
  end

  // count frames since the restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= 3'd0;
      read_fill  <= 3'd0;
    end else if (link_down) begin
      fill_count <= 3'd0;
    end else if (frame_start) begin
      read_fill <= fill_count;
      if (fill_count != 3'd7) begin
        fill_count <= fill_count + 3'd1;
      end
    end
  end

  // follow the reads by two cycles, with a one-hot copy of the cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_cycle <= 4'd0;
      pick_fill  <= 3'd0;
      sel_valid  <= 1'b0;
      sel_cycle  <= 4'd0;
      sel_hot    <= 14'd0;
      sel_fill   <= 3'd0;
    end else begin
      pick_valid <= read_on && !link_down;
      pick_cycle <= read_index;
      pick_fill  <= read_fill;
      sel_valid  <= pick_valid && !link_down;
      sel_cycle  <= pick_cycle;
      sel_fill   <= pick_fill;
      for (int cycle = 0; cycle < 14; cycle++) begin
        sel_hot[cycle] <= pick_valid && !link_down && (pick_cycle == 4'(cycle));
      end
    end
  end

  // shift the windows two cycles after the start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_d      <= 1'b0;
      copy_d       <= 4'd0;
      window_shift <= 1'b0;
      window_copy  <= 4'd0;
    end else begin
      start_d      <= frame_start;
      window_shift <= start_d;
      window_copy  <= copy_d;
      for (int cluster = 0; cluster < 4; cluster++) begin
        copy_d[cluster] <= swap_cluster_hit[cluster];
      end
    end
  end

  // tag the frame in cycle S + 12
  assign tag_step   = read_on && (read_index == TAG_WORD) && !link_down;
  assign blklen_use = block_start ? cfg_blklen : blklen_force;
  assign dec_last   = (dec_phase == 5'd31);
  assign blk_last   = dec_last && (dec_count == blklen_use);

  // The gates are open in reset, because a reset that is low from the start
  // has no edge for simulation to act on.
  sic_clock_gate u_tag_gate (
    .clk     (clk),
    .enable  (tag_step || !rst_n),
    .scan_en (scan_en),
    .gclk    (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_en        <= 1'b0;
      tag_dec_last  <= 1'b0;
      tag_blk_first <= 1'b0;
      tag_blk_last  <= 1'b0;
      tag_subband   <= 5'd0;
      tag_lagbase   <= 5'd0;
    end else if (tag_step) begin
      tag_en        <= cfg_en;
      tag_dec_last  <= dec_last;
      tag_blk_first <= block_start;
      tag_blk_last  <= blk_last;
      tag_subband   <= block_start ? cfg_subband : subband_force;
      tag_lagbase   <= block_start ? cfg_lagbase : lagbase_force;
    end
  end

  // count decimated samples and blocks
  sic_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (link_down || tag_step || !rst_n),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_phase     <= 5'd0;
      dec_count     <= 12'd0;
      blklen_force  <= 12'd0;
      subband_force <= 5'd0;
      lagbase_force <= 5'd0;
    end else if (link_down) begin
      dec_phase <= 5'd0;
      dec_count <= 12'd0;
    end else if (tag_step) begin
      dec_phase <= dec_phase + 5'd1;
      if (blk_last) begin
        dec_count <= 12'd0;
      end else if (dec_last) begin
        dec_count <= dec_count + 12'd1;
      end
      if (block_start) begin
        blklen_force  <= cfg_blklen;
        subband_force <= cfg_subband;
        lagbase_force <= cfg_lagbase;
      end
    end
  end

  // wait for frame r, then count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_wait  <= 1'b0;
      swap_armed <= 1'b0;
      swap_count <= 3'd0;
    end else if (swap_req || (link_down && (swap_wait || swap_armed))) begin
      swap_wait  <= 1'b1;
      swap_armed <= 1'b0;
      swap_count <= 3'd0;
    end else if (frame_start) begin
      if (swap_wait) begin
        swap_wait  <= 1'b0;
        swap_armed <= 1'b1;
        swap_count <= 3'd1;
      end else if (swap_done) begin
        swap_armed <= 1'b0;
        swap_count <= 3'd0;
      end else if (swap_armed && (swap_count != 3'd7)) begin
        swap_count <= swap_count + 3'd1;
      end
    end
  end

endmodule
