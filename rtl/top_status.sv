module top_status
  import wdec_pkg::*;
#(
  parameter int EVENTS = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         rst_cross_n,
  input  logic                         stall,

  input  logic                         enable,
  input  logic                         ingress_empty,
  input  logic                         dispatch_busy,
  input  logic [SLICES-1:0][PORTS-1:0] row_valid,
  input  logic [PORTS-1:0]             port_valid,
  output logic                         idle,

  input  logic [EVENTS-1:0]            event_pulse,
  input  logic                         status_busy,
  output logic                         status_send,
  output logic [EVENTS:0]              status_word
);

  // unstalled cycles after the last issue cycle that cover the slice stages ahead of the row register
  localparam int DRAIN_CYCLES = 16;
  localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES + 1);

  logic                  active;
  logic [SLICES-1:0]     row_any_q;
  logic                  port_any_q;
  logic [DRAIN_BITS-1:0] drain_q;
  logic [EVENTS-1:0]     pending_q;

  // idle detection; the row and port valids are registered first, because they come from
  // across the whole block, and the drain count covers the extra cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_any_q <= '0;
      port_any_q <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        row_any_q[s] <= row_valid[s] != '0;
      end
      port_any_q <= port_valid != '0;
    end
  end

  assign active = enable
               || !ingress_empty
               || dispatch_busy
               || row_any_q != '0
               || port_any_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_q <= '0;
    end else if (active) begin
      drain_q <= '0;
    end else if (!stall && drain_q != DRAIN_BITS'(DRAIN_CYCLES)) begin
      drain_q <= drain_q + 1'b1;
    end
  end

  assign idle = drain_q == DRAIN_BITS'(DRAIN_CYCLES);

  // sticky events, held until a status word has carried them across
  assign status_send = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_cross_n) begin
      pending_q <= '0;
    end else if (!status_busy) begin
      pending_q <= event_pulse;
    end else begin
      pending_q <= pending_q | event_pulse;
    end
  end

  assign status_word = {idle, pending_q};

endmodule
