module slice_row
  import wdec_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    stall,
  input  logic                    advance,
  input  logic                    result_valid,
  input  logic [2:0]              result_port,
  input  logic                    result_row_end,
  input  logic [32*LANES-1:0]     products,
  output logic [ROW_BITS-1:0]     row_data,
  output logic [PORTS-1:0]        row_valid
);

  localparam int PART_BITS = 32 * LANES;

  // row register, filled in ROW_PARTS issue cycles
  for (genvar p = 0; p < ROW_PARTS; p++) begin : g_part
    logic part_clk;
    logic part_enable;
    logic [PART_BITS-1:0] part_q;

    if (ROW_PARTS == 1) begin : g_whole
      assign part_enable = advance;
    end else begin : g_half
      assign part_enable = advance && result_row_end == 1'(p);
    end

    clock_gate u_gate (
      .clk(clk),
      .enable(part_enable),
      .test_enable(scan_en),
      .gated_clk(part_clk)
    );

    always_ff @(posedge part_clk) begin
      part_q <= products;
    end

    assign row_data[p*PART_BITS +: PART_BITS] = part_q;
  end

  // port valid, held while stalled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= '0;
    end else if (!stall) begin
      for (int p = 0; p < PORTS; p++) begin
        row_valid[p] <= result_valid && result_row_end && result_port == 3'(p);
      end
    end
  end

endmodule
