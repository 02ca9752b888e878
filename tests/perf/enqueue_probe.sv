// Probe of port 0's queue-state pipeline during the workload run's phase 3 (queue writes read back under lane load).
// It is bound into the testbench's top and reads the bench's own counters and the pipeline's grants, and changes
// nothing. From the phase's start it counts, each core cycle, what the pipeline of port 0 did: a lane read (with or
// without its lock), a lane write-back, an enqueue's read, an early read, an operation's write-back, or nothing. It
// prints a line every 2,000 cycles and, at the phase's end or after PROBE_CYCLES cycles, the FIGURE lines of the run.
// The enqueue rate counts the grants to ingress, so one enqueue is one packet, whether it was read on its own, read
// early or carried by the lane. Port 0's cells are the bench's own count of payload cells seen on the port.
module enqueue_probe #(parameter int PROBE_CYCLES = 40000);
  `define PROBE_Q melospiza_dqe_tb.dut.g_qstate[0].u_qstate

  longint cycles = 0;
  longint enq_reads = 0;        // ENQ or DROP read granted
  longint early_reads = 0;      // early read of the next ENQ
  longint set_reads = 0;        // SET_QUEUE read granted
  longint op_writes = 0;        // write-backs of all three
  longint lane_locks = 0;       // lane reads with the lock: one a cell sent
  longint lane_plain = 0;       // lane reads without the lock (prefetch)
  longint lane_writes = 0;
  longint cfg_reads = 0;       // GET_QUEUE and other configuration reads
  longint idle = 0;
  longint enq_waiting = 0;      // cycles with an enqueue request from ingress
  longint enq_waiting_idle = 0; // of those, cycles with no operation in flight
  longint beats = 0;
  // The figures of the run leave out the first SETTLE cycles, in which port 0 sends the cells that it held at the
  // phase's start. The enqueue and cell rates that follow are those of the pipeline's steady state.
  localparam int SETTLE = 4000;
  longint enq_late = 0;         // ENQ or DROP grants after SETTLE
  real cells_start = 0.0;       // the bench's count of payload cells seen on port 0 at SETTLE
  int held_min = 1 << 30;
  int held_max = 0;             // in the current 2,000 cycles
  int held_late_max = 0;        // after the first 2,000 cycles, once port 0's earlier backlog is sent
  bit on = 0;
  bit done = 0;

  task automatic report();
    real cells;
    $display("FIGURE probe_cycles %0d", cycles);
    $display("FIGURE probe_enqueue_cycles %0.3f", enq_late == 0 ? 0.0 : real'(cycles - SETTLE) / real'(enq_late));
    cells = melospiza_dqe_tb.cell_count[0] - cells_start;
    $display("FIGURE probe_port0_cycles_per_cell %0.3f", cells == 0.0 ? 0.0 : real'(cycles - SETTLE) / cells);
    $display("FIGURE probe_held_max %0d", held_late_max);
    $display("FIGURE probe_set_queue %0d", set_reads);
    $display("FIGURE probe_get_queue %0d", cfg_reads);
    $display("FIGURE probe_pipeline_idle_pct %0.1f", 100.0 * real'(idle) / real'(cycles));
    $display("FIGURE probe_enqueue_waiting_pct %0.1f", 100.0 * real'(enq_waiting) / real'(cycles));
  endtask

  always @(posedge `PROBE_Q.clk) begin
    if (!done) begin
      if (melospiza_dqe_tb.fr_stall[1] && !on) begin
        on = 1;
        $display("PROBE phase 3 starts at %0.1f ns", $realtime);
      end
      if (on && !melospiza_dqe_tb.fr_stall[1]) begin
        $display("PROBE phase 3 ends at %0.1f ns", $realtime);
        report();
        done = 1;
      end else if (on) begin
        cycles++;
        if (cycles == SETTLE) cells_start = melospiza_dqe_tb.cell_count[0];
        if ((`PROBE_Q.eq_grant || `PROBE_Q.dp_grant) && cycles > SETTLE) enq_late++;
        if (`PROBE_Q.take_eq || `PROBE_Q.take_dp) enq_reads++;
        else if (`PROBE_Q.take_pk) early_reads++;
        else if (`PROBE_Q.take_cq && `PROBE_Q.cq_write) set_reads++;
        else if (`PROBE_Q.take_op) op_writes++;
        else if (`PROBE_Q.take_lr && `PROBE_Q.lr_rmw) lane_locks++;
        else if (`PROBE_Q.take_lr) lane_plain++;
        else if (`PROBE_Q.take_lw) lane_writes++;
        else if (`PROBE_Q.take_cq) cfg_reads++;
        else idle++;
        if (`PROBE_Q.eq_req) begin
          enq_waiting++;
          if (!`PROBE_Q.op_busy) enq_waiting_idle++;
        end
        beats += melospiza_dqe_tb.dut.ing_valid & melospiza_dqe_tb.dut.ing_ready;
        if (melospiza_dqe_tb.held[0] < held_min) held_min = melospiza_dqe_tb.held[0];
        if (melospiza_dqe_tb.held[0] > held_max) held_max = melospiza_dqe_tb.held[0];
        if (cycles > 2000 && melospiza_dqe_tb.held[0] > held_late_max) held_late_max = melospiza_dqe_tb.held[0];
        if (cycles % 2000 == 0) begin
          $display("PROBE %0d cycles: held %0d..%0d, enqueue reads %0d, early reads %0d, SET_QUEUE reads %0d, write-backs %0d, lane lock-reads %0d, lane reads %0d, lane writes %0d, configuration reads %0d, idle %0d, enqueue waiting %0d (%0d with no operation in flight), beats %0d",
                   cycles, held_min, held_max, enq_reads, early_reads, set_reads, op_writes, lane_locks, lane_plain, lane_writes, cfg_reads, idle,
                   enq_waiting, enq_waiting_idle, beats);
          held_min = 1 << 30;
          held_max = 0;
        end
        if (cycles == PROBE_CYCLES) begin
          $display("PROBE stops after %0d cycles of phase 3", cycles);
          report();
          done = 1;
          $finish;
        end
      end
    end
  end

  `undef PROBE_Q
endmodule

bind melospiza_dqe_tb enqueue_probe u_enqueue_probe ();
