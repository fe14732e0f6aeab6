module slice_select (
  input  logic        clk,
  input  logic [63:0] read_data,
  input  logic        pair,
  input  logic        negate,
  output logic [15:0] first_weight,
  output logic [15:0] second_weight
);

  // pair select and sign, kept to two gate levels after the sram output
  always_ff @(posedge clk) begin
    first_weight <= pair ? read_data[47:32] : read_data[15:0];
    second_weight[14:0] <= pair ? read_data[62:48] : read_data[30:16];
    second_weight[15] <= (pair ? read_data[63] : read_data[31]) ^ negate;
  end

endmodule
