module slice_codebook_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cb_we,
  input  logic [7:0]  cb_addr,
  input  logic [63:0] cb_wdata,
  output logic        write,
  output logic [7:0]  address,
  output logic [63:0] data
);

  logic word_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= 1'b0;
    end else begin
      write <= cb_we;
    end
  end

  clock_gate u_gate (
    .clk(clk),
    .enable(cb_we),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    address <= cb_addr;
    data <= cb_wdata;
  end

endmodule
