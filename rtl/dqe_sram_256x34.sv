// Single-port 256x34 SRAM, disabled in test mode.
module dqe_sram_256x34 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [33:0]  wd,
  output logic [33:0]  rd
);

  logic ce_gated;

  assign ce_gated = ce & ~test_mode;

  fakeram7_256x34 u_macro (
    .clk     (clk),
    .ce_in   (ce_gated),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  (rd)
  );

endmodule
