`timescale 1ns/1ps

module scan_shift_tb;

  // chain count and lengths of the level, written from the flow's chain lists
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int HEADER = 13;
  localparam int TRAILER = 32;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire  [CHAINS-1:0] first_flop;
  wire  [CHAINS-1:0] last_flop;

  // first and last flop of each chain
  `include "scan_probes.svh"

`ifdef SCAN_TOP
  logic hclk;
  assign hclk = clk;

  wdec dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .wb_valid  (1'b0),
    .wb_data   ('0),
    .wb_last   (1'b0),
    .wb_ready  (),
    .eng_valid (),
    .eng_row   (),
    .eng_stall (1'b0),
    .hclk      (hclk),
    .hresetn   (rst_n),
    .hsel      (1'b0),
    .htrans    (2'b00),
    .hwrite    (1'b0),
    .hsize     (3'b010),
    .haddr     ('0),
    .hwdata    ('0),
    .hready    (1'b1),
    .hreadyout (),
    .hrdata    (),
    .hresp     (),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  wdec_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .stall      (1'b0),
    .load_valid (1'b0),
    .load_beat  (1'b0),
    .load_data  ('0),
    .start      (1'b0),
    .start_port (3'd0),
    .cb_we      (1'b0),
    .cb_addr    (8'd0),
    .cb_wdata   ('0),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .row_data   (),
    .row_valid  (),
    .scan_out   (scan_out)
  );
`endif

  // marker 111110, the chain index in six bits, a zero, then 0011 repeated from a phase that
  // differs between neighbouring chains, so that crossed chains show in many bits
  function automatic logic pattern(int chain, int step);
    if (step < 5) begin
      return 1'b1;
    end
    if (step == 5 || step == 12) begin
      return 1'b0;
    end
    if (step < 12) begin
      return chain[11 - step];
    end
    return (step - HEADER + chain) % 4 >= 2;
  endfunction

  int longest;
  int cycles;
  int failures;
  int first_known [CHAINS];
  int wrong_bits [CHAINS];
  int wrong_first [CHAINS];
  int wrong_last [CHAINS];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTHS[chain] > longest ? LENGTHS[chain] : longest;
      first_known[chain] = -1;
      wrong_bits[chain] = 0;
      wrong_first[chain] = 0;
      wrong_last[chain] = 0;
    end
    cycles = longest + HEADER + TRAILER;

    clk = 1'b0;
    rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    // with the clock low, observe the outputs of the last edge, then present the next bit
    for (int step = 0; step <= cycles; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        int length;
        length = LENGTHS[chain];
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = step;
        end
        if (step >= length) begin
          expected = pattern(chain, step - length) ^ length[0];
          if (scan_out[chain] !== expected) begin
            wrong_bits[chain]++;
          end
        end
        if (step > 0 && first_flop[chain] !== ~pattern(chain, step - 1)) begin
          wrong_first[chain]++;
        end
        if (last_flop[chain] !== scan_out[chain]) begin
          wrong_last[chain]++;
        end
        scan_in[chain] = pattern(chain, step);
      end
      #(PERIOD_NS / 2) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic good;
      good = first_known[chain] == LENGTHS[chain] && wrong_bits[chain] == 0
          && wrong_first[chain] == 0 && wrong_last[chain] == 0;
      $display("chain %0d: length %0d expected %0d, wrong bits %0d of %0d, first flop off %0d, last flop off %0d: %s",
               chain, first_known[chain], LENGTHS[chain], wrong_bits[chain],
               cycles + 1 - LENGTHS[chain], wrong_first[chain], wrong_last[chain], good ? "pass" : "FAIL");
      failures += good ? 0 : 1;
    end
    if (failures != 0) begin
      $error("scan shift: %0d of %0d chains failed", failures, CHAINS);
    end else begin
      $display("scan shift: all %0d chains pass, %0d shift cycles", CHAINS, cycles + 1);
    end
    $finish;
  end

endmodule
