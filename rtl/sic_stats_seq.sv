// Statistics product sequencer

module sic_stats_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [4:0]  lagbase,
  input  logic [5:0]  fill,
  input  logic        ref_hold,
  input  logic        cross_hold,
  input  logic        lanes_active,
  input  logic [31:0] line_uk,
  input  logic [31:0] line_un,
  input  logic [15:0] e_i,
  input  logic [15:0] e_q,
  input  logic [15:0] uk_i,
  input  logic [15:0] uk_q,
  input  logic [15:0] un_i,
  input  logic [15:0] un_q,
  output logic        rotate,
  output logic        done,
  output logic        ref_issue,
  output logic        ref_second,
  output logic        ref_subtract,
  output logic [6:0]  ref_word,
  output logic [15:0] ref_x,
  output logic [15:0] ref_y,
  output logic        cross_issue,
  output logic [1:0]  cross_part,
  output logic        cross_flip,
  output logic [6:0]  cross_word,
  output logic [15:0] cross_x,
  output logic [15:0] cross_y
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN
  } state_t;

  state_t      state;
  logic [5:0]  lag;
  logic        even;
  logic [2:0]  slot;
  logic        ref_started;
  logic        ref_done;
  logic [1:0]  cross_index;
  logic        cross_done;
  logic [5:0]  base_top;
  logic [5:0]  lag_top;
  logic [5:0]  lag_sum;
  logic        main_words;
  logic        q_words;
  logic        q_negative;
  logic        lag_valid;
  logic [2:0]  slot_now;
  logic        last_slot;
  logic        ref_issue_first;
  logic        ref_finish;
  logic        ref_clear;
  logic        cross_finish;
  logic        cross_clear;
  logic [4:0]  neg_index;
  logic [4:0]  pos_index;
  logic [3:0]  main_index;
  logic [31:0] ref_line;
  logic [31:0] cross_line;
  logic        ref_imag;
  logic        cross_imag;
  logic [15:0] ref_re;
  logic [15:0] ref_im;

  // lag ranges: main words b..b+15, Q at l >= 0 b-15..b+15, Q at -l for l 1..15-b
  assign base_top   = {1'b0, lagbase} + 6'd15;
  assign lag_top    = lag + 6'd15;
  assign lag_sum    = lag + {1'b0, lagbase};
  assign main_words = (lag >= {1'b0, lagbase}) && (lag <= base_top);
  assign q_words    = (lag_top >= {1'b0, lagbase}) && (lag <= base_top);
  assign q_negative = (lag != '0) && (lag_sum <= 6'd15);
  assign lag_valid  = (lag < fill);

  // ref slots: 0-1 Q at -l, 2-3 Q at l, 4-7 R1 and R2, two cycles each
  assign slot_now  = ref_started ? slot : (q_negative ? 3'd0 : 3'd2);
  assign last_slot = (slot_now == 3'd7) || (slot_now == 3'd3 && !main_words);

  assign ref_issue_first = (state == RUN) && q_words && !ref_done && !ref_second && even && !ref_hold;
  assign ref_issue       = ref_issue_first || ((state == RUN) && ref_second);
  assign ref_finish      = ref_second && last_slot;
  assign ref_clear       = !q_words || ref_done || ref_finish;

  // cross words X1 re, X1 im, X2 re, X2 im, four cycles each
  assign cross_issue  = (state == RUN) && main_words && !cross_done &&
                        ((cross_part != '0) || (even && !cross_hold));
  assign cross_finish = cross_issue && (cross_index == 2'd3) && (cross_part == 2'd3);
  assign cross_clear  = !main_words || cross_done || cross_finish;

  // a lag ends when both lanes have issued its words
  assign rotate = (state == RUN) && ref_clear && cross_clear;
  assign done   = (state == DRAIN) && !lanes_active;

  // walk the lags from 33 down to 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      lag         <= '0;
      slot        <= '0;
      ref_started <= 1'b0;
      ref_second  <= 1'b0;
      ref_done    <= 1'b0;
      cross_index <= '0;
      cross_part  <= '0;
      cross_done  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
            lag   <= 6'd33;
          end
        end
        RUN: begin
          if (ref_issue_first) begin
            ref_second  <= 1'b1;
            slot        <= slot_now;
            ref_started <= 1'b1;
          end
          if (ref_second) begin
            ref_second <= 1'b0;
            slot       <= slot + 3'd1;
            if (last_slot) begin
              ref_done <= 1'b1;
            end
          end
          if (cross_issue) begin
            cross_part <= cross_part + 2'd1;
            if (cross_part == 2'd3) begin
              cross_index <= cross_index + 2'd1;
              if (cross_index == 2'd3) begin
                cross_done <= 1'b1;
              end
            end
          end
          if (rotate) begin
            ref_started <= 1'b0;
            ref_done    <= 1'b0;
            cross_index <= '0;
            cross_part  <= '0;
            cross_done  <= 1'b0;
            if (lag == '0) begin
              state <= DRAIN;
            end else begin
              lag <= lag - 6'd1;
            end
          end
        end
        default: begin
          if (!lanes_active) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // first products only on even cycles, so reads and writes of a memory never meet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even <= 1'b0;
    end else begin
      even <= ~even;
    end
  end

  // word addresses
  assign neg_index  = 5'(6'd15 - lag_sum);
  assign pos_index  = 5'(lag_top - {1'b0, lagbase});
  assign main_index = 4'(lag - {1'b0, lagbase});

  always_comb begin
    if (slot_now[2]) begin
      ref_word = {1'b0, slot_now[1], main_index, slot_now[0]};
    end else if (slot_now[1]) begin
      ref_word = {1'b1, pos_index, slot_now[0]};
    end else begin
      ref_word = {1'b1, neg_index, slot_now[0]};
    end
  end

  assign cross_word = {1'b0, cross_index[1], main_index, cross_index[0]};

  // line operands, zero beyond the fill of the lines
  assign ref_line   = slot_now[1] ? line_un : line_uk;
  assign cross_line = cross_index[1] ? line_un : line_uk;

  always_comb begin
    if (!lag_valid) begin
      ref_y = '0;
    end else if (ref_second) begin
      ref_y = ref_line[15:0];
    end else begin
      ref_y = ref_line[31:16];
    end
  end

  always_comb begin
    if (!lag_valid) begin
      cross_y = '0;
    end else if (cross_part[1]) begin
      cross_y = cross_line[15:0];
    end else begin
      cross_y = cross_line[31:16];
    end
  end

  // re = Pr.Yr -+ Pi.Yi, im = Pi.Yr +- Pr.Yi, upper sign for a conjugate
  assign ref_imag     = slot_now[0] ^ ref_second;
  assign ref_re       = (slot_now[2] ^ slot_now[1]) ? uk_i : un_i;
  assign ref_im       = (slot_now[2] ^ slot_now[1]) ? uk_q : un_q;
  assign ref_x        = ref_imag ? ref_im : ref_re;
  assign ref_subtract = ~(slot_now[2] ^ slot_now[0]);

  assign cross_imag = cross_index[0] ^ cross_part[1];
  assign cross_x    = cross_imag ? e_q : e_i;
  assign cross_flip = cross_part[1] & (cross_index[1] ^ cross_index[0]);

endmodule
