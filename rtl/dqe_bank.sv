// Payload bank of 256 cells with lane read arbitration and the ingress write.
module dqe_bank #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,

  // Lane reads
  input  logic [LANES-1:0]      rd_req,
  input  logic [LANES-1:0][7:0] rd_row,
  output logic [LANES-1:0]      rd_grant,
  output logic [255:0]          rd_data,
  output logic [LANES-1:0]      rd_valid,

  // Ingress write
  input  logic                  wr_req,
  input  logic [7:0]            wr_row,
  input  logic [255:0]          wr_data,
  output logic                  wr_grant,
  output logic                  wr_avail
);

  // ARBITRATION
  logic [LANES-1:0] rr_above;          // lanes after the last one served
  logic [LANES-1:0] rd_masked;
  logic [LANES-1:0] rd_pick;
  logic             same_row;
  logic [7:0]       pick_row;

  always_comb begin
    same_row = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (rd_req[l] && rd_row[l] == wr_row) begin
        same_row = 1'b1;
      end
    end
  end

  assign rd_masked = rd_req & rr_above;
  assign rd_pick = (|rd_masked) ? (rd_masked & (~rd_masked + 1'b1)) : (rd_req & (~rd_req + 1'b1));

  // A write to a row that a lane is about to read goes first, so the lane never sees the old cell.
  assign wr_avail = ~(|rd_req) | same_row;
  assign wr_grant = wr_req & wr_avail;
  assign rd_grant = wr_grant ? '0 : rd_pick;

  always_comb begin
    pick_row = '0;
    for (int l = 0; l < LANES; l++) begin
      pick_row = pick_row | (rd_pick[l] ? rd_row[l] : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rr_above <= '1;
    end else if (|rd_grant) begin
      rr_above <= ~(rd_grant | (rd_grant - 1'b1));
    end
  end

  // SRAM INPUT REGISTERS
  // The address and write data load in every cycle, without an enable: the write word arrives late from
  // the ingress side, and the macro ignores both while its chip enable is low.
  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [255:0] sram_wd;
  logic [255:0] sram_rd;

  always_ff @(posedge clk) begin
    sram_ce <= wr_grant | (|rd_req);
    sram_we <= wr_grant;
    sram_addr <= wr_grant ? wr_row : pick_row;
    sram_wd <= wr_data;
  end

  // MACROS
  dqe_sram_256x128 u_low (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (sram_ce),
    .we        (sram_we),
    .addr      (sram_addr),
    .wd        (sram_wd[127:0]),
    .rd        (sram_rd[127:0])
  );

  dqe_sram_256x128 u_high (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (sram_ce),
    .we        (sram_we),
    .addr      (sram_addr),
    .wd        (sram_wd[255:128]),
    .rd        (sram_rd[255:128])
  );

  // READ PIPELINE
  logic [LANES-1:0] stage1;            // SRAM acting
  logic [LANES-1:0] stage2;            // SRAM output valid

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1 <= '0;
      stage2 <= '0;
      rd_valid <= '0;
    end else begin
      stage1 <= rd_grant;
      stage2 <= stage1;
      rd_valid <= stage2;
    end
  end

  // The read register loads in every cycle too, so it holds a cell only in the cycle of its rd_valid.
  always_ff @(posedge clk) begin
    rd_data <= sram_rd;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) (rd_grant & (rd_grant - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst) (rd_valid & (rd_valid - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst) !(wr_grant && (|rd_grant)));
  assert property (@(posedge clk) disable iff (rst) (rd_grant & ~rd_req) == '0);

endmodule
