// Single-port 128x64 SRAM, disabled in test mode.
module dqe_sram_128x64 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [6:0]   addr,
  input  logic [63:0]  wd,
  output logic [63:0]  rd
);

  logic ce_gated;

  assign ce_gated = ce & ~test_mode;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (ce_gated),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  (rd)
  );

endmodule
