// Core side of the stream link

module sic_link (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic flush_req,
  input  logic cause_pair_err,
  input  logic cause_overflow,
  input  logic conv_up,

  output logic flush_ack,
  output logic link_down,
  output logic evt_pair_err,
  output logic evt_overflow,
  output logic fifo_rst_n
);

  logic       flush_seen;
  logic [1:0] cause_seen;
  logic       cause_sample;
  logic       fifo_rst_q;

  // bring the converter request and its cause across
  sic_sync #(.WIDTH(3)) u_sync_flush (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({cause_overflow, cause_pair_err, flush_req}),
    .q     ({cause_seen, flush_seen})
  );

  // run the handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_down    <= 1'b1;
      flush_ack    <= 1'b0;
      cause_sample <= 1'b0;
    end else begin
      cause_sample <= 1'b0;
      if (!link_down) begin
        if (flush_seen) begin
          link_down    <= 1'b1;
          cause_sample <= 1'b1;
        end
      end else if (!flush_ack) begin
        if (flush_seen) begin
          flush_ack <= 1'b1;
        end
      end else if (!flush_seen) begin
        flush_ack <= 1'b0;
        link_down <= 1'b0;
      end
    end
  end

  // The cause bits are read one cycle after the request was seen. They change
  // on the same converter edge as the request, and a bit whose first stage
  // resolved late has settled by then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_pair_err <= 1'b0;
      evt_overflow <= 1'b0;
    end else begin
      evt_pair_err <= cause_sample & cause_seen[0];
      evt_overflow <= cause_sample & cause_seen[1];
    end
  end

  // Release and assert the core side of the FIFOs one cycle after the copy of
  // both resets. A core reset then reaches the converter side no later than
  // the cleared output write pointer, so no stale entry is read out.
  always_ff @(posedge clk) begin
    fifo_rst_q <= conv_up;
  end

  assign fifo_rst_n = fifo_rst_q | scan_en;

endmodule
