`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_NS = 0.68;
  localparam real HCLK_NS = 2.0;
  localparam int SETTLE_HCLK = 4;
  localparam int WATCH_HCLK = 64;

  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  string order;
  real main_reset_ns;
  real fabric_reset_ns;
  int fabric_hclk_cycles;
  bit apply_main;
  bit apply_fabric;
  bit seen_main;
  bit seen_fabric;
  bit watching;
  int samples;
  int unknown_step;
  int unknown_total;
  int steps;

  initial begin
    clk = 1'b0;
    forever #(CLK_NS / 2) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(0.37);
    forever #(HCLK_NS / 2) hclk = ~hclk;
  end

`ifdef RESET_TOP
  localparam int OUTPUTS = 4;

  logic wb_ready;
  logic [5:0] eng_valid;
  logic hreadyout;
  logic hresp;
  logic hsel;
  logic [1:0] htrans;
  logic hwrite;
  logic [11:0] haddr;
  logic [31:0] hwdata;

  wdec dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .wb_valid  (1'b0),
    .wb_data   ('0),
    .wb_last   (1'b0),
    .wb_ready  (wb_ready),
    .eng_valid (eng_valid),
    .eng_row   (),
    .eng_stall (1'b0),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (3'b010),
    .haddr     (haddr),
    .hwdata    (hwdata),
    .hready    (1'b1),
    .hreadyout (hreadyout),
    .hrdata    (),
    .hresp     (hresp),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  ()
  );

  // wb_ready also depends on the fabric's CTRL, which crosses after every reset
  string names [OUTPUTS] = '{"wb_ready", "eng_valid", "hreadyout", "hresp"};
  bit needs_main [OUTPUTS] = '{1'b1, 1'b1, 1'b0, 1'b0};
  bit needs_fabric [OUTPUTS] = '{1'b1, 1'b0, 1'b1, 1'b1};
  int unknown [OUTPUTS];
  bit judged [OUTPUTS];

  always @(negedge clk) begin
    if (watching) begin
      unknown[0] += $isunknown(wb_ready) ? 1 : 0;
      unknown[1] += $isunknown(eng_valid) ? 1 : 0;
      samples++;
    end
  end

  always @(negedge hclk) begin
    if (watching) begin
      unknown[2] += $isunknown(hreadyout) ? 1 : 0;
      unknown[3] += $isunknown(hresp) ? 1 : 0;
    end
  end

  // a read of STATUS and a write of CTRL.ENABLE after the reset, so that the slave answers
  // transfers and the ingress leaves its disabled state
  task automatic transfer(logic write, logic [11:0] address, logic [31:0] data);
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    @(posedge hclk);
  endtask
`else
  localparam int OUTPUTS = 1;

  logic [5:0] row_valid;
  logic slice_rst_n;

  wdec_slice dut (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .stall      (1'b0),
    .load_valid (1'b0),
    .load_beat  (1'b0),
    .load_data  ('0),
    .start      (1'b0),
    .start_port (3'd0),
    .cb_we      (1'b0),
    .cb_addr    (8'd0),
    .cb_wdata   ('0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .row_data   (),
    .row_valid  (row_valid),
    .scan_out   ()
  );

  // the slice takes the top's synchronized reset, which rises on a clk edge
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_rst_n <= 1'b0;
    end else begin
      slice_rst_n <= 1'b1;
    end
  end

  string names [OUTPUTS] = '{"row_valid"};
  bit needs_main [OUTPUTS] = '{1'b1};
  bit needs_fabric [OUTPUTS] = '{1'b0};
  int unknown [OUTPUTS];
  bit judged [OUTPUTS];

  always @(negedge clk) begin
    if (watching) begin
      unknown[0] += $isunknown(row_valid) ? 1 : 0;
      samples++;
    end
  end
`endif

  // one reset of the order at its minimum length, then a watch of the outputs
  task automatic apply_reset(string name);
    apply_main = name == "both" || name == "main";
    apply_fabric = name == "both" || name == "fabric";
    if (!apply_main && !apply_fabric) begin
      $fatal(1, "reset x: no reset named %s", name);
    end
    seen_main |= apply_main;
    seen_fabric |= apply_fabric;

    // an output is judged once every domain behind it has been reset
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      judged[index] = (seen_main || !needs_main[index]) && (seen_fabric || !needs_fabric[index]);
    end
    samples = 0;

    // hresetn falls and rises just after an hclk edge, rst_n between edges
    @(posedge hclk);
    #0.1;
    fork
      if (apply_fabric) begin
        hresetn = 1'b0;
        repeat (fabric_hclk_cycles) @(posedge hclk);
        #0.1;
        hresetn = 1'b1;
      end
      if (apply_main) begin
        #(HCLK_NS / 3);
        rst_n = 1'b0;
        #(main_reset_ns);
        rst_n = 1'b1;
      end
    join
    watching = 1'b1;
`ifdef RESET_TOP
    repeat (WATCH_HCLK / 4) @(posedge hclk);
    transfer(1'b0, 12'h004, 32'd0);
    transfer(1'b1, 12'h000, 32'd1);
    repeat (WATCH_HCLK * 3 / 4) @(posedge hclk);
`else
    repeat (WATCH_HCLK) @(posedge hclk);
`endif
    watching = 1'b0;

    unknown_step = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("reset %0d (%s): %s unknown in %0d samples%s", steps, name, names[index], unknown[index],
               judged[index] ? "" : ", not judged: a domain behind it has not been reset yet");
      unknown_step += judged[index] ? unknown[index] : 0;
    end
    $display("reset %0d (%s): %0d unknown samples of judged outputs in %0d clk cycles after release",
             steps, name, unknown_step, samples);
`ifdef RESET_TOP
    $display("reset %0d (%s): wb_ready %b at the end, with ENABLE written 1", steps, name, wb_ready);
`endif
    unknown_total += unknown_step;
    steps++;
  endtask

  initial begin
    if (!$value$plusargs("resets=%s", order)) begin
      $fatal(1, "reset x: +resets is not given");
    end
    if (!$value$plusargs("main_reset_ns=%f", main_reset_ns)
        || !$value$plusargs("fabric_reset_ns=%f", fabric_reset_ns)) begin
      $fatal(1, "reset x: +main_reset_ns and +fabric_reset_ns are needed");
    end

    // hresetn is released on an hclk edge, so its length is rounded up to whole cycles
    fabric_hclk_cycles = $rtoi($ceil(fabric_reset_ns / HCLK_NS - 0.001));

`ifdef RESET_TOP
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = '0;
    hwdata = '0;
`endif
    watching = 1'b0;
    seen_main = 1'b0;
    seen_fabric = 1'b0;
    unknown_total = 0;
    steps = 0;
    rst_n = 1'b1;
    hresetn = 1'b1;

    // every register starts unknown; the clocks run a few cycles before the first reset
    repeat (SETTLE_HCLK) @(posedge hclk);

    // resets in the order given, names separated by commas
    begin
      int from;
      from = 0;
      for (int index = 0; index <= order.len(); index++) begin
        if (index == order.len() || order[index] == ",") begin
          apply_reset(order.substr(from, index - 1));
          from = index + 1;
        end
      end
    end

    if (unknown_total != 0) begin
      $error("reset x: %0d unknown samples of control outputs after the resets %s (rst_n %.1f ns, hresetn %0d hclk cycles)",
             unknown_total, order, main_reset_ns, fabric_hclk_cycles);
    end else begin
      $display("reset x: the resets %s (rst_n %.1f ns, hresetn %0d hclk cycles) leave no control output unknown",
               order, main_reset_ns, fabric_hclk_cycles);
    end
    $finish;
  end

endmodule
