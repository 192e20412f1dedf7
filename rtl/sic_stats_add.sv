// Statistics carry-select adder

module sic_stats_add #(
  parameter int WIDTH = 48,
  parameter int BLOCK = 12
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int BLOCKS = (WIDTH + BLOCK - 1) / BLOCK;

  logic [BLOCKS-1:0] carry;

  assign carry[0] = carry_in;

  // each block adds both ways, and the incoming carry selects
  for (genvar k = 0; k < BLOCKS; k++) begin : g_block
    localparam int LOW  = k * BLOCK;
    localparam int SIZE = (WIDTH - LOW < BLOCK) ? WIDTH - LOW : BLOCK;

    if (k < BLOCKS - 1) begin : g_inner
      logic [SIZE:0] sum_zero;
      logic [SIZE:0] sum_one;

      assign sum_zero = {1'b0, a[LOW +: SIZE]} + {1'b0, b[LOW +: SIZE]};
      assign sum_one  = {1'b0, a[LOW +: SIZE]} + {1'b0, b[LOW +: SIZE]} + {{SIZE{1'b0}}, 1'b1};

      assign sum[LOW +: SIZE] = carry[k] ? sum_one[SIZE-1:0] : sum_zero[SIZE-1:0];
      assign carry[k+1]       = carry[k] ? sum_one[SIZE] : sum_zero[SIZE];
    end else begin : g_top
      logic [SIZE-1:0] sum_zero;
      logic [SIZE-1:0] sum_one;

      assign sum_zero = a[LOW +: SIZE] + b[LOW +: SIZE];
      assign sum_one  = a[LOW +: SIZE] + b[LOW +: SIZE] + {{(SIZE-1){1'b0}}, 1'b1};

      assign sum[LOW +: SIZE] = carry[k] ? sum_one : sum_zero;
    end
  end

endmodule
