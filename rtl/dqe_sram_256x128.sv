// Single-port 256x128 SRAM, disabled in test mode.
module dqe_sram_256x128 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0]  wd,
  output logic [127:0]  rd
);

  logic ce_gated;

  assign ce_gated = ce & ~test_mode;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce_gated),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  (rd)
  );

endmodule
