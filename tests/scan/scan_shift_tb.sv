`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real HALF_PERIOD = 5.0;    // scan_clk at 100 MHz
  localparam int SEARCH = 16;           // delays tried around a broken chain's length

  // PORTS OF THE BLOCK
  logic scan_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire ing_ready;
  wire rsp_valid;
  wire [31:0] rsp_data;
  wire rsp_last;
  wire [7:0][63:0] pon_data;
  wire [7:0] pon_valid;

  melospiza_dqe dut (
    .clk_core    (1'b0),
    .clk_pon_a   (1'b0),
    .clk_pon_b   (1'b0),
    .scan_clk    (scan_clk),
    .rst_core_n  (1'b1),
    .rst_pon_a_n (1'b1),
    .rst_pon_b_n (1'b1),
    .ing_valid   (1'b0),
    .ing_ready   (ing_ready),
    .ing_data    (256'b0),
    .ing_sop     (1'b0),
    .ing_eop     (1'b0),
    .ing_mty     (5'b0),
    .ing_cfg     (1'b0),
    .ing_port    (3'b0),
    .ing_onu     (7'b0),
    .ing_pid     (16'b0),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .rsp_last    (rsp_last),
    .rsp_ready   (1'b1),
    .pon0_data   (pon_data[0]),
    .pon0_valid  (pon_valid[0]),
    .pon0_ready  (1'b1),
    .pon0_fs     (1'b0),
    .pon1_data   (pon_data[1]),
    .pon1_valid  (pon_valid[1]),
    .pon1_ready  (1'b1),
    .pon1_fs     (1'b0),
    .pon2_data   (pon_data[2]),
    .pon2_valid  (pon_valid[2]),
    .pon2_ready  (1'b1),
    .pon2_fs     (1'b0),
    .pon3_data   (pon_data[3]),
    .pon3_valid  (pon_valid[3]),
    .pon3_ready  (1'b1),
    .pon3_fs     (1'b0),
    .pon4_data   (pon_data[4]),
    .pon4_valid  (pon_valid[4]),
    .pon4_ready  (1'b1),
    .pon4_fs     (1'b0),
    .pon5_data   (pon_data[5]),
    .pon5_valid  (pon_valid[5]),
    .pon5_ready  (1'b1),
    .pon5_fs     (1'b0),
    .pon6_data   (pon_data[6]),
    .pon6_valid  (pon_valid[6]),
    .pon6_ready  (1'b1),
    .pon6_fs     (1'b0),
    .pon7_data   (pon_data[7]),
    .pon7_valid  (pon_valid[7]),
    .pon7_ready  (1'b1),
    .pon7_fs     (1'b0),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // PATTERN
  longint unsigned state;

  function automatic logic [CHAINS-1:0] next_pattern();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[CHAINS-1:0];
  endfunction

  // LOCKUP LATCHES
  // A lockup latch must hold while scan_clk is high and pass the launching flop's bit on the falling edge.
  bit shifting;
  // One spare entry lets a layout without lockup latches elaborate.
  int lockup_moves [LOCKUPS + 1];
  int lockup_early [LOCKUPS + 1];

  function automatic void lockup_moved(int number);
    if (!shifting) return;
    lockup_moves[number]++;
    if (scan_clk !== 1'b0) lockup_early[number]++;
  endfunction

  // CHECK OF ONE CHAIN
  logic [CHAINS-1:0] applied [];
  logic [CHAINS-1:0] observed [];
  int bits;
  int cycles;

  function automatic int errors_at(int chain, int delay, bit invert);
    int errors = 0;
    for (int j = 0; j < bits; j++) begin
      int cycle = LENGTH[chain] - 1 + j;
      int source = cycle - delay + 1;
      if (source < 0 || observed[cycle][chain] !== (applied[source][chain] ^ invert)) errors++;
    end
    return errors;
  endfunction

  function automatic string diagnosis(int chain);
    int ones = 0;
    int unknown = 0;
    for (int j = 0; j < bits; j++) begin
      logic value = observed[LENGTH[chain] - 1 + j][chain];
      if (value === 1'b1) ones++;
      if (value !== 1'b0 && value !== 1'b1) unknown++;
    end
    if (unknown > 0) return $sformatf("output unknown in %0d cycles", unknown);
    if (ones == 0) return "output held at 0";
    if (ones == bits) return "output held at 1";
    for (int offset = 0; offset <= SEARCH; offset++) begin
      for (int flip = 0; flip < 2; flip++) begin
        for (int sign = -1; sign <= 1; sign += 2) begin
          int delay = LENGTH[chain] + sign * offset;
          bit invert = INVERTS[chain] ^ flip[0];
          if (delay > 0 && errors_at(chain, delay, invert) == 0) begin
            return $sformatf("output follows scan_in[%0d] by %0d cycles%s", chain, delay,
                             invert ? ", inverted" : "");
          end
        end
      end
    end
    return $sformatf("output follows scan_in[%0d] at no delay within %0d cycles of %0d", chain, SEARCH,
                     LENGTH[chain]);
  endfunction

  // SHIFT
  int longest;
  int seed;
  int failures;

  initial begin
    if (!$value$plusargs("bits=%d", bits)) bits = 256;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    longest = 0;
    foreach (LENGTH[chain]) longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    cycles = longest - 1 + bits;
    applied = new[cycles];
    observed = new[cycles];
    $display("scan shift: %0d chains, %0d flops, %0d lockup latches, %0d cycles, %0d bits a chain", CHAINS,
             FLOPS, LOCKUPS, cycles, bits);

    // Functional clocks and resets stay idle, so every flop sees scan_clk through its clock mux.
    #(HALF_PERIOD);
    shifting = 1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      applied[cycle] = next_pattern();
      scan_in = applied[cycle];
      #(HALF_PERIOD / 2) scan_clk = 1'b1;
      #(HALF_PERIOD) scan_clk = 1'b0;
      #(HALF_PERIOD / 2) observed[cycle] = scan_out;
    end
    shifting = 0;

    // RESULTS
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int errors = errors_at(chain, LENGTH[chain], INVERTS[chain]);
      if (errors > 0) begin
        failures++;
        $display("FAIL chain %0d: %0d of %0d bits wrong, %s", chain, errors, bits, diagnosis(chain));
      end else begin
        $display("chain %0d: %0d flops, %0d bits through, %s", chain, LENGTH[chain], bits,
                 INVERTS[chain] ? "inverting" : "not inverting");
      end
    end
    for (int number = 0; number < LOCKUPS; number++) begin
      if (lockup_moves[number] == 0) begin
        failures++;
        $display("FAIL lockup latch %0d (%s): its output never moved", number, lockup_place(number));
      end else if (lockup_early[number] > 0) begin
        failures++;
        $display("FAIL lockup latch %0d (%s): output moved %0d times while scan_clk was high", number,
                 lockup_place(number), lockup_early[number]);
      end
    end

    // The chain ends are gated by test_mode.
    test_mode = 1'b0;
    #(HALF_PERIOD);
    if (scan_out !== '0) begin
      failures++;
      $display("FAIL scan_out %h with test_mode 0", scan_out);
    end

    if (failures > 0) begin
      $error("SCAN FAIL: %0d faults", failures);
    end else begin
      $display("SCAN PASS: %0d chains, %0d bits each, %0d lockup latches in phase", CHAINS, bits, LOCKUPS);
    end
    $finish;
  end

endmodule
