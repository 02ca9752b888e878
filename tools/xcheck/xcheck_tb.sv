`timescale 1ns/1ps

module tb;

  // PORTS OF THE BLOCK
  logic clk_core = 0;
  logic clk_pon_a = 0;
  logic clk_pon_b = 0;
  logic scan_clk = 0;
  logic rst_core_n;
  logic rst_pon_a_n;
  logic rst_pon_b_n;
  logic ing_ready;
  logic rsp_valid;
  logic [31:0] rsp_data;
  logic rsp_last;
  logic [7:0][63:0] pon_data;
  logic [7:0] pon_valid;
  logic [15:0] scan_out;

  melospiza_dqe dut (
    .clk_core(clk_core),
    .clk_pon_a(clk_pon_a),
    .clk_pon_b(clk_pon_b),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_pon_a_n(rst_pon_a_n),
    .rst_pon_b_n(rst_pon_b_n),
    .ing_valid(1'b0),
    .ing_ready(ing_ready),
    .ing_data(256'b0),
    .ing_sop(1'b0),
    .ing_eop(1'b0),
    .ing_mty(5'b0),
    .ing_cfg(1'b0),
    .ing_port(3'b0),
    .ing_onu(7'b0),
    .ing_pid(16'b0),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_last(rsp_last),
    .rsp_ready(1'b1),
    .pon0_data(pon_data[0]),
    .pon0_valid(pon_valid[0]),
    .pon0_ready(1'b1),
    .pon0_fs(1'b0),
    .pon1_data(pon_data[1]),
    .pon1_valid(pon_valid[1]),
    .pon1_ready(1'b1),
    .pon1_fs(1'b0),
    .pon2_data(pon_data[2]),
    .pon2_valid(pon_valid[2]),
    .pon2_ready(1'b1),
    .pon2_fs(1'b0),
    .pon3_data(pon_data[3]),
    .pon3_valid(pon_valid[3]),
    .pon3_ready(1'b1),
    .pon3_fs(1'b0),
    .pon4_data(pon_data[4]),
    .pon4_valid(pon_valid[4]),
    .pon4_ready(1'b1),
    .pon4_fs(1'b0),
    .pon5_data(pon_data[5]),
    .pon5_valid(pon_valid[5]),
    .pon5_ready(1'b1),
    .pon5_fs(1'b0),
    .pon6_data(pon_data[6]),
    .pon6_valid(pon_valid[6]),
    .pon6_ready(1'b1),
    .pon6_fs(1'b0),
    .pon7_data(pon_data[7]),
    .pon7_valid(pon_valid[7]),
    .pon7_ready(1'b1),
    .pon7_fs(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  // CLOCKS
  always #0.476 clk_core = ~clk_core;
  always #3.215 clk_pon_a = ~clk_pon_a;
  initial #1.3 forever #3.215 clk_pon_b = ~clk_pon_b;
  always #5.0 scan_clk = ~scan_clk;

  // CONTROL OUTPUTS
  bit checking;
  int samples;

  task automatic check_outputs();
    samples++;
    if ($isunknown({ing_ready, rsp_valid, rsp_last})) begin
      $error("ingress or response control unknown: ing_ready %b rsp_valid %b rsp_last %b", ing_ready, rsp_valid,
             rsp_last);
    end
    if ($isunknown(pon_valid)) $error("pon_valid unknown: %b", pon_valid);
    if ($isunknown(scan_out)) $error("scan_out unknown: %h", scan_out);
  endtask

  always @(posedge clk_core) if (checking) check_outputs();
  always @(posedge clk_pon_a) if (checking) check_outputs();
  always @(posedge clk_pon_b) if (checking) check_outputs();

  // The early variant samples before any reset has been applied, where unknown outputs are expected,
  // so that the check is seen to fail.
  initial begin
    rst_core_n = 0;
    rst_pon_a_n = 0;
    rst_pon_b_n = 0;
    if ($test$plusargs("early")) begin
      rst_core_n = 1;
      rst_pon_a_n = 1;
      rst_pon_b_n = 1;
      checking = 1;
      #20.0;
      rst_core_n = 0;
      rst_pon_a_n = 0;
      rst_pon_b_n = 0;
      checking = 0;
    end
    #104.0;
    checking = 1;
    #50.0;
    rst_core_n = 1;
    rst_pon_a_n = 1;
    rst_pon_b_n = 1;
    #3000.0;
    $display("XCHECK DONE after %0d samples", samples);
    $finish;
  end

endmodule
