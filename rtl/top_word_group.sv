module top_word_group
  import wdec_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          stall,
  input  logic [SLICES-1:0][PORTS-1:0]  row_valid,
  input  logic [SLICES-1:0][15:0]       row_word,
  output logic [PORTS-1:0][15:0]        port_word
);

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [15:0] select;
    logic        take;
    logic        port_clk;
    logic [15:0] word_q;

    // row_valid is one-hot over the slices for each port
    always_comb begin
      select = '0;
      take = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        select = select | ({16{row_valid[s][p]}} & row_word[s]);
        take = take | row_valid[s][p];
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (take && !stall),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      word_q <= select;
    end

    assign port_word[p] = word_q;
  end

endmodule
