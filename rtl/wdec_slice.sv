module wdec_slice
  import wdec_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    stall,
  input  logic                    load_valid,
  input  logic                    load_beat,
  input  logic [BEAT_BITS-1:0]    load_data,
  input  logic                    start,
  input  logic [2:0]              start_port,
  input  logic                    cb_we,
  input  logic [7:0]              cb_addr,
  input  logic [63:0]             cb_wdata,
  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [ROW_BITS-1:0]     row_data,
  output logic [PORTS-1:0]        row_valid,
  output logic [SLICE_CHAINS-1:0] scan_out
);

  logic [CODE_BITS-1:0]  head_code;
  logic [ROW_BITS-1:0]   head_scales;
  logic [4*LANES+11:0]   taps;
  logic [15:0]           window_scale;
  logic                  window_valid;
  logic [2:0]            window_port;
  logic                  window_row_end;
  logic [8:1]            advance;
  logic [15:0]           read_scale;
  logic                  result_valid;
  logic [2:0]            result_port;
  logic                  result_row_end;
  logic                  codebook_write;
  logic [7:0]            codebook_address;
  logic [63:0]           codebook_data;
  logic [32*LANES-1:0]   products;

  // chains are stitched in layout
  assign scan_out = '0;

  slice_tile_buffer u_tile_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load_valid(load_valid),
    .load_beat(load_beat),
    .load_data(load_data),
    .start_taken(start && !stall),
    .head_code(head_code),
    .head_scales(head_scales)
  );

  slice_window u_window (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .stall(stall),
    .start(start),
    .start_port(start_port),
    .head_code(head_code),
    .head_scales(head_scales),
    .taps(taps),
    .scale(window_scale),
    .valid(window_valid),
    .port(window_port),
    .row_end(window_row_end)
  );

  slice_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .stall(stall),
    .window_valid(window_valid),
    .window_port(window_port),
    .window_row_end(window_row_end),
    .window_scale(window_scale),
    .advance(advance),
    .read_scale(read_scale),
    .result_valid(result_valid),
    .result_port(result_port),
    .result_row_end(result_row_end)
  );

  slice_codebook_input u_codebook_input (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cb_we(cb_we),
    .cb_addr(cb_addr),
    .cb_wdata(cb_wdata),
    .write(codebook_write),
    .address(codebook_address),
    .data(codebook_data)
  );

  // lane j decodes step LANES * c + j of issue cycle c
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    slice_lane u_lane (
      .clk(clk),
      .scan_en(scan_en),
      .advance(advance[7:1]),
      .state(taps[4*j +: 16]),
      .read_scale(read_scale),
      .codebook_write(codebook_write),
      .codebook_address(codebook_address),
      .codebook_data(codebook_data),
      .products(products[32*j +: 32])
    );
  end

  slice_row u_row (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .stall(stall),
    .advance(advance[8]),
    .result_valid(result_valid),
    .result_port(result_port),
    .result_row_end(result_row_end),
    .products(products),
    .row_data(row_data),
    .row_valid(row_valid)
  );

endmodule
