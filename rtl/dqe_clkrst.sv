// Test clock muxes, reset synchronizers and reset status crossings.
module dqe_clkrst (
  input  logic clk_core,
  input  logic clk_pon_a,
  input  logic clk_pon_b,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_core_n,
  input  logic rst_pon_a_n,
  input  logic rst_pon_b_n,
  output logic clk_core_g,
  output logic clk_pon_a_g,
  output logic clk_pon_b_g,
  output logic core_rst,
  output logic pon_a_rst,
  output logic pon_b_rst,
  output logic core_rst_in_pon_a,
  output logic core_rst_in_pon_b,
  output logic pon_a_rst_in_core,
  output logic pon_b_rst_in_core
);

  logic [1:0] core_stages;
  logic [1:0] pon_a_stages;
  logic [1:0] pon_b_stages;

  // CLOCK MUXES
  assign clk_core_g = test_mode ? scan_clk : clk_core;
  assign clk_pon_a_g = test_mode ? scan_clk : clk_pon_a;
  assign clk_pon_b_g = test_mode ? scan_clk : clk_pon_b;

  // RESET SYNCHRONIZERS
  always_ff @(posedge clk_core_g or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_stages <= 2'b00;
    end else begin
      core_stages <= {core_stages[0], 1'b1};
    end
  end

  always_ff @(posedge clk_pon_a_g or negedge rst_pon_a_n) begin
    if (!rst_pon_a_n) begin
      pon_a_stages <= 2'b00;
    end else begin
      pon_a_stages <= {pon_a_stages[0], 1'b1};
    end
  end

  always_ff @(posedge clk_pon_b_g or negedge rst_pon_b_n) begin
    if (!rst_pon_b_n) begin
      pon_b_stages <= 2'b00;
    end else begin
      pon_b_stages <= {pon_b_stages[0], 1'b1};
    end
  end

  assign core_rst = ~core_stages[1];
  assign pon_a_rst = ~pon_a_stages[1];
  assign pon_b_rst = ~pon_b_stages[1];

  // RESET STATUS CROSSINGS
  dqe_sync #(.WIDTH(1)) u_core_in_pon_a (
    .clk (clk_pon_a_g),
    .d   (core_rst),
    .q   (core_rst_in_pon_a)
  );

  dqe_sync #(.WIDTH(1)) u_core_in_pon_b (
    .clk (clk_pon_b_g),
    .d   (core_rst),
    .q   (core_rst_in_pon_b)
  );

  dqe_sync #(.WIDTH(1)) u_pon_a_in_core (
    .clk (clk_core_g),
    .d   (pon_a_rst),
    .q   (pon_a_rst_in_core)
  );

  dqe_sync #(.WIDTH(1)) u_pon_b_in_core (
    .clk (clk_core_g),
    .d   (pon_b_rst),
    .q   (pon_b_rst_in_core)
  );

endmodule
