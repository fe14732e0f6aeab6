module slice_hash (
  input  logic        square_clk,
  input  logic        sum_clk,
  input  logic [15:0] state,
  output logic [8:0]  index,
  output logic        sign
);

  logic [7:0]  low;
  logic [7:0]  high;
  logic [15:0] low_square;
  logic [15:0] high_square;
  logic [6:0]  low_square_q;
  logic [15:0] cross_q;
  logic [7:0]  high_square_q;
  logic [15:0] sum;

  // partial products of s * s = (h * 256 + l)^2
  assign low = state[7:0];
  assign high = state[15:8];
  assign low_square = low * low;
  assign high_square = high * high;

  // only product bits 24:15 are used; bits 8:0 of l * l cannot carry into them,
  // and bit 1 of a square is always zero, so neither is registered
  always_ff @(posedge square_clk) begin
    low_square_q <= low_square[15:9];
    cross_q <= low * high;
    high_square_q <= {high_square[8:2], high_square[0]};
  end

  // product bits 24:9
  assign sum = {high_square_q[7:1], 1'b0, high_square_q[0], 7'b0} + cross_q + {9'b0, low_square_q};

  always_ff @(posedge sum_clk) begin
    index <= sum[15:7];
    sign <= sum[6];
  end

endmodule
