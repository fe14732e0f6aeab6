module slice_control
  import wdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall,
  input  logic        window_valid,
  input  logic [2:0]  window_port,
  input  logic        window_row_end,
  input  logic [15:0] window_scale,
  output logic [8:1]  advance,
  output logic [15:0] read_scale,
  output logic        result_valid,
  output logic [2:0]  result_port,
  output logic        result_row_end
);

  // stages 1 to 7: hash 1, hash 2, address, read, select, product, result
  localparam int TAGGED_STAGES = 7;
  localparam int SCALE_STAGES = 4;

  logic [TAGGED_STAGES:1] valid_q;
  logic [2:0]             port [TAGGED_STAGES+1];
  logic                   row_end [TAGGED_STAGES+1];
  logic [15:0]            scale [SCALE_STAGES+1];

  // stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (!stall) begin
      valid_q <= {valid_q[TAGGED_STAGES-1:1], window_valid};
    end
  end

  assign advance = {valid_q, window_valid} & {8{!stall}};

  // tags and row scale, clocked with their stage; the lanes keep their own
  // copy of the scale at the select stage to spare the multipliers its fanout
  assign port[0] = window_port;
  assign row_end[0] = window_row_end;
  assign scale[0] = window_scale;

  for (genvar k = 1; k <= TAGGED_STAGES; k++) begin : g_stage
    logic       stage_clk;
    logic [2:0] port_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(advance[k]),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      port_q <= port[k-1];
    end

    assign port[k] = port_q;

    if (ROW_PARTS > 1) begin : g_row_end
      logic row_end_q;

      always_ff @(posedge stage_clk) begin
        row_end_q <= row_end[k-1];
      end

      assign row_end[k] = row_end_q;
    end else begin : g_row_end_fixed
      assign row_end[k] = 1'b1;
    end

    if (k <= SCALE_STAGES) begin : g_scale
      logic [15:0] scale_q;

      always_ff @(posedge stage_clk) begin
        scale_q <= scale[k-1];
      end

      assign scale[k] = scale_q;
    end
  end

  assign read_scale = scale[SCALE_STAGES];
  assign result_valid = valid_q[TAGGED_STAGES];
  assign result_port = port[TAGGED_STAGES];
  assign result_row_end = row_end[TAGGED_STAGES];

endmodule
