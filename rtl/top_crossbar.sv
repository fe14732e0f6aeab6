module top_crossbar
  import wdec_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                stall,
  input  logic [SLICES-1:0][PORTS-1:0]        row_valid,
  input  logic [SLICES-1:0][ROW_BITS-1:0]     row_data,
  output logic [PORTS-1:0]                    port_valid,
  output logic [PORTS-1:0][ROW_BITS-1:0]      port_row
);

  logic [PORTS-1:0] valid_q;

  // port valid bits clear during a stall, because a row is taken whenever eng_valid is high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        valid_q[p] <= 1'b0;
        for (int s = 0; s < SLICES; s++) begin
          if (row_valid[s][p] && !stall) begin
            valid_q[p] <= 1'b1;
          end
        end
      end
    end
  end

  assign port_valid = valid_q;

  // word groups, one per weight column of the north edge
  for (genvar w = 0; w < ROW_WORDS; w++) begin : g_group
    logic [SLICES-1:0][15:0] row_word;
    logic [PORTS-1:0][15:0]  port_word;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      assign row_word[s] = row_data[s][16*w +: 16];
    end

    top_word_group u_group (
      .clk       (clk),
      .scan_en   (scan_en),
      .stall     (stall),
      .row_valid (row_valid),
      .row_word  (row_word),
      .port_word (port_word)
    );

    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign port_row[p][16*w +: 16] = port_word[p];
    end
  end

endmodule
