// Asynchronous FIFO

module sic_cdc_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8
) (
  input  logic             scan_en,

  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_clear,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  input  logic             rd_pop,
  output logic             rd_avail,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ADDR = $clog2(DEPTH);
  localparam int PTR  = ADDR + 1;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [PTR-1:0] wr_bin;
  logic [PTR-1:0] wr_bin_next;
  logic [PTR-1:0] wr_gray;
  logic [PTR-1:0] rd_gray_sync;
  logic           write_enable;

  logic [PTR-1:0] rd_bin;
  logic [PTR-1:0] rd_bin_next;
  logic [PTR-1:0] rd_gray;
  logic [PTR-1:0] wr_gray_sync;
  logic           read_enable;

  // write side
  sic_sync #(.WIDTH(PTR)) u_sync_rd_ptr (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  // full when the pointers differ only in the two top Gray bits
  assign wr_full      = wr_gray == {~rd_gray_sync[PTR-1:PTR-2], rd_gray_sync[PTR-3:0]};
  assign write_enable = wr_push & ~wr_full & ~wr_clear;
  assign wr_bin_next  = wr_bin + PTR'(1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_clear) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (write_enable) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // gate the clock of each entry instead of holding it with a mux
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_write;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    assign entry_write = write_enable & (wr_bin[ADDR-1:0] == ADDR'(entry));

    sic_clock_gate u_gate (
      .clk     (wr_clk),
      .enable  (entry_write),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= wr_data;
    end

    assign storage[entry] = entry_data;
  end

  // read side
  sic_sync #(.WIDTH(PTR)) u_sync_wr_ptr (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  assign rd_avail    = (rd_gray != wr_gray_sync) & ~rd_clear;
  assign read_enable = rd_pop & rd_avail;
  assign rd_bin_next = rd_bin + PTR'(1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_clear) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (read_enable) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // The head is read straight from the write-domain registers. It was written
  // at least two read clocks before its pointer arrived, so the read mux only
  // needs the one-period bound of the crossing constraints.
  assign rd_data = storage[rd_bin[ADDR-1:0]];

endmodule
