`timescale 1ns/1ps

module reset_skew (
  input logic clk,
  input logic rst_n,
  input logic port_rst_n,
  input logic main_rst_n,
  input logic wb_valid,
  input logic ingress_accept,
  input logic ingress_rst_n
);

  int extra_edges = 0;
  int edges_apart = 0;
  int offers_apart = 0;

  initial begin
    void'($value$plusargs("main_release_skew=%d", extra_edges));
  end

  // hold the main synchronizer's first stage low for extra clk edges after rst_n rises, as a
  // first stage that resolves late would, so that the ingress port's copy releases first
  always @(posedge rst_n) begin
    if (extra_edges > 0) begin
      force u_reset_main.meta_q = 1'b0;
      repeat (extra_edges) @(posedge clk);
      #0.01;
      release u_reset_main.meta_q;
    end
  end

  // edges with the port's copy released and the main reset still held
  always @(negedge rst_n) begin
    edges_apart = 0;
    offers_apart = 0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && port_rst_n === 1'b1 && main_rst_n === 1'b0) begin
      edges_apart++;
      if (wb_valid === 1'b1)
        offers_apart++;
    end
  end

  // no beat taken while the ingress registers are held
  always @(posedge clk) begin
    if (ingress_accept === 1'b1 && ingress_rst_n !== 1'b1)
      $error("ingress took a beat at %0t with its registers in reset (rst_n %b, port reset copy %b)",
             $realtime, ingress_rst_n, port_rst_n);
  end

  always @(posedge main_rst_n) begin
    if (extra_edges > 0 && rst_n === 1'b1) begin
      if (edges_apart == extra_edges)
        $display("reset skew: main reset released %0d clk edge(s) after the ingress port's copy, wb_valid high at %0d of them",
                 edges_apart, offers_apart);
      else
        $error("reset skew: main reset released %0d clk edge(s) after the ingress port's copy, expected %0d",
               edges_apart, extra_edges);
    end
  end

endmodule

bind wdec reset_skew u_reset_skew (
  .clk            (clk),
  .rst_n          (rst_n),
  .port_rst_n     (rst_ingress_port_n),
  .main_rst_n     (rst_main_n),
  .wb_valid       (wb_valid),
  .ingress_accept (u_ingress.accept),
  .ingress_rst_n  (u_ingress.rst_n)
);
