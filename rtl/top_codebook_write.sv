module top_codebook_write
  import wdec_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_cross_n,
  input  logic [SLICES-1:0] slice_rst_n,
  input  logic              word_valid,
  input  logic [71:0]       word,
  input  logic              idle,
  input  logic              enable,
  input  logic              status_busy,
  output logic              cb_we,
  output logic [7:0]        cb_addr,
  output logic [63:0]       cb_wdata,
  output logic              drop,
  output logic              done
);

  logic       we_q;
  logic       drop_q;
  logic       written_q;
  logic [1:0] report_q;

  // the single SRAM port must never see a write while decoding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      we_q <= 1'b0;
      drop_q <= 1'b0;
    end else begin
      we_q <= word_valid && idle && !enable;
      drop_q <= word_valid && !(idle && !enable);
    end
  end

  assign cb_we = we_q;
  assign cb_addr = word[71:64];
  assign cb_wdata = word[63:0];
  assign drop = drop_q;

  // written_q rises at the edge at which every slice's codebook input register takes cb_we,
  // judged by the same reset copies that those registers see, and the SRAMs write at the next
  // edge, where the acknowledge leaves. once written_q is set no reset can stop that write, and
  // a reset that stops it clears we_q or a slice's copy first, so no word is acknowledged and lost
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_cross_n) begin
      written_q <= 1'b0;
    end else begin
      written_q <= we_q && slice_rst_n == '1;
    end
  end

  // a dropped word is acknowledged once the status word that carries the drop has crossed:
  // state 1 while the drop waits among the pending events, 2 while its status word is in flight
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_cross_n) begin
      report_q <= 2'd0;
    end else if (drop_q) begin
      report_q <= 2'd1;
    end else if (report_q != 2'd0 && !status_busy) begin
      report_q <= report_q == 2'd1 ? 2'd2 : 2'd0;
    end
  end

  assign done = written_q || (report_q == 2'd2 && !status_busy);

endmodule
