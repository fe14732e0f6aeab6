module slice_tile_buffer
  import wdec_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 load_valid,
  input  logic                 load_beat,
  input  logic [BEAT_BITS-1:0] load_data,
  input  logic                 start_taken,
  output logic [CODE_BITS-1:0] head_code,
  output logic [ROW_BITS-1:0]  head_scales
);

  localparam int HIGH_BITS = CODE_BITS - BEAT_BITS;

  logic fill;
  logic head;
  logic bypass;

  logic [BEAT_BITS-1:0] low_code [2];
  logic [HIGH_BITS-1:0] high_code [2];
  logic [ROW_BITS-1:0]  scales [2];

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 1'b0;
    end else if (load_valid && load_beat) begin
      fill <= !fill;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
    end else if (start_taken) begin
      head <= !head;
    end
  end

  // two tile buffers
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic low_clk;
    logic high_clk;
    logic [BEAT_BITS-1:0] low_q;
    logic [HIGH_BITS-1:0] high_q;
    logic [ROW_BITS-1:0]  scales_q;

    clock_gate u_low_gate (
      .clk(clk),
      .enable(load_valid && !load_beat && fill == 1'(b)),
      .test_enable(scan_en),
      .gated_clk(low_clk)
    );

    clock_gate u_high_gate (
      .clk(clk),
      .enable(load_valid && load_beat && fill == 1'(b)),
      .test_enable(scan_en),
      .gated_clk(high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_q <= load_data;
    end

    always_ff @(posedge high_clk) begin
      high_q <= load_data[HIGH_BITS-1:0];
      scales_q <= load_data[HIGH_BITS +: ROW_BITS];
    end

    assign low_code[b] = low_q;
    assign high_code[b] = high_q;
    assign scales[b] = scales_q;
  end

  // head tile, with beat 1 taken from the bus while it is being loaded
  assign bypass = load_valid && load_beat && fill == head;
  assign head_code[BEAT_BITS-1:0] = low_code[head];
  assign head_code[CODE_BITS-1:BEAT_BITS] = bypass ? load_data[HIGH_BITS-1:0] : high_code[head];
  assign head_scales = bypass ? load_data[HIGH_BITS +: ROW_BITS] : scales[head];

endmodule
