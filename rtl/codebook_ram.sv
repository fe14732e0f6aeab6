module codebook_ram (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        scan_en,
  input  logic [7:0]  address,
  input  logic        write_enable,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic sram_clk;

  // own gate, so the sram clock pin can take an earlier tap than the lane registers
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(sram_clk)
  );

  // chip enable tied high because the gated clock only runs in cycles that read or write
  fakeram_256x64 u_sram (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(sram_clk),
    .ce_in(1'b1)
  );

endmodule
