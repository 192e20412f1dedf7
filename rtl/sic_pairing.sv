// Converter-side pairing

module sic_pairing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_up,

  input  logic        cv_tx_valid,
  input  logic [13:0] cv_tx_i,
  input  logic [13:0] cv_tx_q,
  input  logic        cv_rx_valid,
  input  logic [15:0] cv_rx_i,
  input  logic [15:0] cv_rx_q,
  output logic        cv_out_valid,
  output logic [15:0] cv_out_i,
  output logic [15:0] cv_out_q,

  output logic        tx_push,
  output logic [27:0] tx_data,
  input  logic        tx_full,
  output logic        rx_push,
  output logic [31:0] rx_data,
  input  logic        rx_full,
  output logic        in_clear,

  input  logic        out_avail,
  input  logic [31:0] out_data,
  output logic        out_pop,

  output logic        flush_req,
  output logic        cause_pair_err,
  output logic        cause_overflow,
  input  logic        flush_ack
);

  typedef enum logic [2:0] {
    IDLE,
    WAITING,
    PAIRED,
    FLUSH_REQ,
    FLUSH_DONE
  } pair_state_t;

  pair_state_t state;
  logic [2:0]  lag;
  logic        flush_ack_seen;

  logic tx_valid_q;
  logic rx_valid_q;
  logic pairing;
  logic timeout;
  logic tx_accept;
  logic rx_accept;
  logic pair_error;
  logic overflow;
  logic fault;

  // register the port samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid_q <= 1'b0;
      rx_valid_q <= 1'b0;
    end else begin
      tx_valid_q <= cv_tx_valid;
      rx_valid_q <= cv_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    tx_data <= {cv_tx_i, cv_tx_q};
    rx_data <= {cv_rx_i, cv_rx_q};
  end

  // classify the valids of this cycle
  assign pairing   = (state == IDLE) | (state == WAITING) | (state == PAIRED);
  assign timeout   = (state == WAITING) & (lag == 3'd7);
  assign tx_accept = tx_valid_q & ((state == IDLE) | (state == PAIRED));
  assign rx_accept = rx_valid_q & (((state == WAITING) & ~timeout) | tx_accept);

  assign pair_error = ((state == WAITING) & (tx_valid_q | timeout))
                    | ((state == PAIRED) & rx_valid_q & ~tx_valid_q);
  assign overflow   = (tx_accept & tx_full) | (rx_accept & rx_full);
  assign fault      = pair_error | overflow;

  assign tx_push  = tx_accept & ~fault & core_up;
  assign rx_push  = rx_accept & ~fault & core_up;
  assign in_clear = ~pairing;

  // sample the core acknowledge
  sic_sync #(.WIDTH(1)) u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (flush_ack),
    .q     (flush_ack_seen)
  );

  // step the pairing and flush states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= FLUSH_REQ;
      lag            <= 3'd0;
      flush_req      <= 1'b1;
      cause_pair_err <= 1'b0;
      cause_overflow <= 1'b0;
    end else if (!core_up) begin
      state          <= FLUSH_REQ;
      flush_req      <= 1'b1;
      cause_pair_err <= 1'b0;
      cause_overflow <= 1'b0;
    end else begin
      case (state)
        IDLE, WAITING, PAIRED: begin
          if (fault) begin
            state          <= FLUSH_REQ;
            flush_req      <= 1'b1;
            cause_pair_err <= pair_error;
            cause_overflow <= overflow;
          end else if (tx_push) begin
            state <= rx_push ? PAIRED : WAITING;
            lag   <= 3'd0;
          end else if (rx_push) begin
            state <= PAIRED;
          end else if (state == WAITING) begin
            lag <= lag + 3'd1;
          end
        end
        FLUSH_REQ: begin
          if (flush_ack_seen) begin
            state     <= FLUSH_DONE;
            flush_req <= 1'b0;
          end
        end
        FLUSH_DONE: begin
          if (!flush_ack_seen) begin
            state <= IDLE;
          end
        end
        default: begin
          state     <= FLUSH_REQ;
          flush_req <= 1'b1;
        end
      endcase
    end
  end

  // drain the output FIFO into the port register
  assign out_pop = out_avail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cv_out_valid <= 1'b0;
      cv_out_i     <= 16'd0;
      cv_out_q     <= 16'd0;
    end else begin
      cv_out_valid <= out_avail;
      if (out_avail) begin
        cv_out_i <= out_data[31:16];
        cv_out_q <= out_data[15:0];
      end
    end
  end

endmodule
