// Transmit history

module sic_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        link_down,
  input  logic        frame_start,
  input  logic [49:0] start_delay,
  input  logic        start_shadow,
  input  logic [31:0] u_data,
  output logic [4:0]  head_load,
  output logic [31:0] head_data
);

  logic [9:0]  sample_index;
  logic        full;
  logic [9:1]  step;
  logic [49:0] delay_queue;
  logic [4:0]  read_queue;
  logic        count_clk;

  logic [9:0]  delay;
  logic [9:0]  sample;
  logic        masked;
  logic        zero_delay;
  logic        from_ram;
  logic [4:0]  target;

  logic        en0;
  logic        en1;
  logic        we0;
  logic        we1;
  logic [8:0]  addr0;
  logic [8:0]  addr1;
  logic [31:0] rdata0;
  logic [31:0] rdata1;

  logic [4:0]  load_d1;
  logic [4:0]  load_d2;
  logic [4:0]  load_d3;
  logic [2:0]  ram_d;
  logic [2:0]  bank_d;
  logic [4:0]  u_targets;

  // step through cycles 1 to 9
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (link_down) begin
      step <= '0;
    end else begin
      step <= {step[8:1], frame_start};
    end
  end

  // queue clusters 0 to 3, then the shadow
  always_ff @(posedge clk) begin
    if (frame_start) begin
      delay_queue <= start_delay;
      read_queue  <= {start_shadow, 4'b1111};
    end else begin
      delay_queue <= {10'd0, delay_queue[49:10]};
      read_queue  <= {1'b0, read_queue[4:1]};
    end
  end

  // mask samples before the restart
  assign delay      = delay_queue[9:0];
  assign sample     = sample_index - delay;
  assign masked     = !full && (delay > sample_index);
  assign zero_delay = (delay == 10'd0);
  assign target     = step[5:1] & {5{read_queue[0]}};
  assign from_ram   = (target != 5'd0) && !masked && !zero_delay;

  // Count samples since the restart. The gate is open in reset, because a
  // reset that is low from the start has no edge for simulation to act on.
  sic_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (link_down || step[6] || !rst_n),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= 10'd0;
      full         <= 1'b0;
    end else if (link_down) begin
      sample_index <= 10'd0;
      full         <= 1'b0;
    end else if (step[6]) begin
      sample_index <= sample_index + 10'd1;
      if (sample_index == 10'd1023) begin
        full <= 1'b1;
      end
    end
  end

  // read in cycles 2 to 6, write in 7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en0   <= 1'b0;
      en1   <= 1'b0;
      we0   <= 1'b0;
      we1   <= 1'b0;
      addr0 <= 9'd0;
      addr1 <= 9'd0;
    end else if (step[6]) begin
      en0   <= !sample_index[0];
      en1   <= sample_index[0];
      we0   <= !sample_index[0];
      we1   <= sample_index[0];
      addr0 <= sample_index[9:1];
      addr1 <= sample_index[9:1];
    end else begin
      en0 <= from_ram && !sample[0];
      en1 <= from_ram && sample[0];
      we0 <= 1'b0;
      we1 <= 1'b0;
      if (from_ram) begin
        addr0 <= sample[9:1];
        addr1 <= sample[9:1];
      end
    end
  end

  sic_sram_512x32 u_bank0 (
    .clk   (clk),
    .en    (en0),
    .we    (we0),
    .addr  (addr0),
    .wdata (u_data),
    .wmask ('1),
    .rdata (rdata0)
  );

  sic_sram_512x32 u_bank1 (
    .clk   (clk),
    .en    (en1),
    .we    (we1),
    .addr  (addr1),
    .wdata (u_data),
    .wmask ('1),
    .rdata (rdata1)
  );

  // load heads as data return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_d1   <= '0;
      load_d2   <= '0;
      load_d3   <= '0;
      ram_d     <= '0;
      bank_d    <= '0;
      u_targets <= '0;
    end else if (link_down) begin
      load_d1   <= '0;
      load_d2   <= '0;
      load_d3   <= '0;
      ram_d     <= '0;
      bank_d    <= '0;
      u_targets <= '0;
    end else begin
      load_d1 <= zero_delay ? 5'd0 : target;
      load_d2 <= load_d1;
      load_d3 <= load_d2;
      ram_d   <= {ram_d[1:0], from_ram};
      bank_d  <= {bank_d[1:0], sample[0]};
      if (frame_start) begin
        u_targets <= '0;
      end else if (zero_delay) begin
        u_targets <= u_targets | target;
      end
    end
  end

  assign head_load = step[9] ? u_targets : load_d3;

  always_comb begin
    if (step[9]) begin
      head_data = u_data;
    end else if (!ram_d[2]) begin
      head_data = '0;
    end else if (bank_d[2]) begin
      head_data = rdata1;
    end else begin
      head_data = rdata0;
    end
  end

endmodule
