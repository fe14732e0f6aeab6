module slice_bf16_mul (
  input  logic        product_clk,
  input  logic        result_clk,
  input  logic [15:0] weight,
  input  logic [15:0] scale,
  output logic [15:0] result
);

  logic [7:0]  weight_exponent;
  logic [7:0]  scale_exponent;
  logic        weight_zero;
  logic        scale_zero;
  logic        weight_infinite;
  logic        scale_infinite;
  logic        weight_nan;
  logic        scale_nan;

  logic        sign_q;
  logic        nan_q;
  logic        infinite_q;
  logic        zero_q;
  logic [15:0] product_q;
  logic [9:0]  exponent_q;

  logic        high;
  logic [6:0]  fraction;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [16:0] rounded;
  logic [9:0]  final_exponent;
  logic        overflow;
  logic        underflow;

  // operand classes
  assign weight_exponent = weight[14:7];
  assign scale_exponent = scale[14:7];
  assign weight_zero = weight_exponent == 8'h00;
  assign scale_zero = scale_exponent == 8'h00;
  assign weight_infinite = weight_exponent == 8'hff && weight[6:0] == 7'h00;
  assign scale_infinite = scale_exponent == 8'hff && scale[6:0] == 7'h00;
  assign weight_nan = weight_exponent == 8'hff && weight[6:0] != 7'h00;
  assign scale_nan = scale_exponent == 8'hff && scale[6:0] != 7'h00;

  // significand product and exponent sum
  always_ff @(posedge product_clk) begin
    sign_q <= weight[15] ^ scale[15];
    nan_q <= weight_nan || scale_nan || (weight_infinite && scale_zero) || (scale_infinite && weight_zero);
    infinite_q <= weight_infinite || scale_infinite;
    zero_q <= weight_zero || scale_zero;
    product_q <= {1'b1, weight[6:0]} * {1'b1, scale[6:0]};
    exponent_q <= {2'b00, weight_exponent} + {2'b00, scale_exponent} - 10'd127;
  end

  // normalize and round to nearest even
  assign high = product_q[15];
  assign fraction = high ? product_q[14:8] : product_q[13:7];
  assign guard = high ? product_q[7] : product_q[6];
  assign sticky = high ? |product_q[6:0] : |product_q[5:0];
  assign round_up = guard && (sticky || fraction[0]);

  // a carry out of the fraction moves into the exponent field
  assign rounded = {exponent_q + {9'b0, high}, fraction} + {16'b0, round_up};
  assign final_exponent = rounded[16:7];
  assign overflow = !final_exponent[9] && final_exponent >= 10'd255;
  assign underflow = final_exponent[9] || final_exponent == 10'd0;

  // specials and pack
  always_ff @(posedge result_clk) begin
    if (nan_q) begin
      result <= 16'h7fc0;
    end else if (infinite_q) begin
      result <= {sign_q, 8'hff, 7'h00};
    end else if (zero_q || underflow) begin
      result <= {sign_q, 15'h0000};
    end else if (overflow) begin
      result <= {sign_q, 8'hff, 7'h00};
    end else begin
      result <= {sign_q, rounded[14:0]};
    end
  end

endmodule
