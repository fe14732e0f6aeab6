module slice_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [7:1]  advance,
  input  logic [15:0] state,
  input  logic [15:0] read_scale,
  input  logic        codebook_write,
  input  logic [7:0]  codebook_address,
  input  logic [63:0] codebook_data,
  output logic [31:0] products
);

  logic [7:1]  stage_clk;
  logic [8:0]  index;
  logic        sign;
  logic [7:0]  address_q;
  logic        pair_q;
  logic        negate_q;
  logic        read_pair;
  logic        read_negate;
  logic [63:0] read_data;
  logic [15:0] first_weight;
  logic [15:0] second_weight;
  logic [15:0] select_scale;

  // stage clocks: hash 1, hash 2, address, read, select, product, result
  for (genvar k = 1; k <= 7; k++) begin : g_gate
    clock_gate u_gate (
      .clk(clk),
      .enable(advance[k]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[k])
    );
  end

  slice_hash u_hash (
    .square_clk(stage_clk[1]),
    .sum_clk(stage_clk[2]),
    .state(state),
    .index(index),
    .sign(sign)
  );

  // address register beside the sram
  always_ff @(posedge stage_clk[3]) begin
    address_q <= index[8:1];
    pair_q <= index[0];
    negate_q <= sign;
  end

  // codebook read, or broadcast write while idle
  codebook_ram u_codebook (
    .clk(clk),
    .clock_enable(advance[4] || codebook_write),
    .scan_en(scan_en),
    .address(codebook_write ? codebook_address : address_q),
    .write_enable(codebook_write),
    .write_data(codebook_data),
    .read_data(read_data)
  );

  always_ff @(posedge stage_clk[4]) begin
    read_pair <= pair_q;
    read_negate <= negate_q;
  end

  always_ff @(posedge stage_clk[5]) begin
    select_scale <= read_scale;
  end

  slice_select u_select (
    .clk(stage_clk[5]),
    .read_data(read_data),
    .pair(read_pair),
    .negate(read_negate),
    .first_weight(first_weight),
    .second_weight(second_weight)
  );

  // weight times row scale
  slice_bf16_mul u_first_mul (
    .product_clk(stage_clk[6]),
    .result_clk(stage_clk[7]),
    .weight(first_weight),
    .scale(select_scale),
    .result(products[15:0])
  );

  slice_bf16_mul u_second_mul (
    .product_clk(stage_clk[6]),
    .result_clk(stage_clk[7]),
    .weight(second_weight),
    .scale(select_scale),
    .result(products[31:16])
  );

endmodule
