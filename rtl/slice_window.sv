module slice_window
  import wdec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   stall,
  input  logic                   start,
  input  logic [2:0]             start_port,
  input  logic [CODE_BITS-1:0]   head_code,
  input  logic [ROW_BITS-1:0]    head_scales,
  output logic [4*LANES+11:0]    taps,
  output logic [15:0]            scale,
  output logic                   valid,
  output logic [2:0]             port,
  output logic                   row_end
);

  localparam int COUNT_BITS = $clog2(ISSUE_CYCLES);
  localparam int SHIFT = 4 * LANES;

  logic [COUNT_BITS-1:0] count;
  logic                  last_issue;
  logic                  code_clk;
  logic                  scale_clk;
  logic [CODE_BITS-1:0]  code_q;
  logic [ROW_BITS-1:0]   scales_q;

  // issue counter
  assign last_issue = count == COUNT_BITS'(ISSUE_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      count <= '0;
    end else if (!stall) begin
      if (start) begin
        valid <= 1'b1;
        count <= '0;
      end else if (valid) begin
        valid <= !last_issue;
        count <= count + 1'b1;
      end
    end
  end

  if (ROW_PARTS == 1) begin : g_full_rows
    assign row_end = 1'b1;
  end else begin : g_split_rows
    assign row_end = count[0];
  end

  // rotating code register
  clock_gate u_code_gate (
    .clk(clk),
    .enable((start || valid) && !stall),
    .test_enable(scan_en),
    .gated_clk(code_clk)
  );

  always_ff @(posedge code_clk) begin
    if (start) begin
      code_q <= head_code;
      port <= start_port;
    end else begin
      code_q <= {code_q[SHIFT-1:0], code_q[CODE_BITS-1:SHIFT]};
    end
  end

  assign taps = code_q[4*LANES+11:0];

  // row scales, one per row
  clock_gate u_scale_gate (
    .clk(clk),
    .enable((start || (valid && row_end)) && !stall),
    .test_enable(scan_en),
    .gated_clk(scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (start) begin
      scales_q <= head_scales;
    end else begin
      scales_q <= {scales_q[15:0], scales_q[ROW_BITS-1:16]};
    end
  end

  assign scale = scales_q[15:0];

endmodule
