module top_codebook_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [71:0] word,
  input  logic        idle,
  input  logic        enable,
  output logic        cb_we,
  output logic [7:0]  cb_addr,
  output logic [63:0] cb_wdata,
  output logic        drop
);

  logic we_q;
  logic drop_q;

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

endmodule
