module top_stall
  import wdec_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              eng_stall,
  output logic [SLICES-1:0] stall_slice,
  output logic              stall_north,
  output logic              stall_dispatch
);

  logic              pin_q;
  logic [SLICES-1:0] slice_q;
  logic              north_q;
  logic              dispatch_q;

  // pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_q <= 1'b0;
    end else begin
      pin_q <= eng_stall;
    end
  end

  // copies, all loaded from the pin register so that every unit halts on the same edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_q <= '0;
      north_q <= 1'b0;
      dispatch_q <= 1'b0;
    end else begin
      slice_q <= {SLICES{pin_q}};
      north_q <= pin_q;
      dispatch_q <= pin_q;
    end
  end

  assign stall_slice = slice_q;
  assign stall_north = north_q;
  assign stall_dispatch = dispatch_q;

endmodule
