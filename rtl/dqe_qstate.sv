// Queue state of one port with its shared read-modify-write pipeline.
module dqe_qstate (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  output logic         init_done,
  output logic [127:0] active,

  // Lane
  input  logic         lr_req,
  input  logic         lr_rmw,
  input  logic [6:0]   lr_queue,
  output logic         lr_grant,
  output logic         lr_valid,
  output logic [63:0]  lr_a,
  output logic [63:0]  lr_b,
  input  logic         lw_req,
  input  logic [6:0]   lw_queue,
  input  logic [63:0]  lw_a,
  input  logic [63:0]  lw_b,

  // Ingress
  input  logic         eq_req,
  input  logic [6:0]   eq_queue,
  input  logic [10:0]  eq_first,
  input  logic [10:0]  eq_last,
  input  logic [21:0]  eq_fields,
  input  logic [6:0]   eq_cells,
  output logic         eq_grant,
  input  logic         dp_req,
  input  logic [6:0]   dp_queue,
  output logic         dp_grant,

  // Link write
  output logic         lk_req,
  output logic [10:0]  lk_cell,
  output logic [33:0]  lk_word,
  input  logic         lk_grant,
  output logic         ln_valid,             // the last link write, for words taken from tail fields
  output logic [10:0]  ln_cell,
  output logic [10:0]  ln_next,

  // Configuration
  input  logic         cq_req,
  input  logic         cq_write,
  input  logic [6:0]   cq_queue,
  input  logic [15:0]  cq_quantum,
  input  logic [1:0]   cq_key,
  output logic         cq_grant,
  output logic         cq_valid,
  output logic [63:0]  cq_a,
  output logic [63:0]  cq_b,
  output logic         cq_set_busy
);

  localparam logic [63:0] INIT_A = 64'h0080_0000_0000_0000;  // empty
  localparam logic [63:0] INIT_B = 64'h0000_0000_1000_0000;  // quantum 2048

  // INITIALIZATION
  logic [6:0] init_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_row <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_row <= init_row + 7'd1;
      init_done <= &init_row;
    end
  end

  // INGRESS AND CONFIGURATION OPERATION
  // One ENQ, DROP or SET_QUEUE is in flight at a time, from its read grant to its write grant. An ENQ
  // or SET_QUEUE onto the queue that the lane holds rides on the lane instead. While an operation is in
  // flight, the ENQ that waits next may have its row read ahead (the early read), and that ENQ then
  // follows in the cycle in which the operation writes back (see EARLY READ). The lane's next
  // read-modify-write read of the queue returns the row with the operation applied, and the lane's
  // write-back then stores it. A riding ENQ requests its link write from that read, and lane reads of
  // the old tail's word wait behind it, since link writes rank first at the descriptor banks.
  logic         op_busy;
  logic         ride;                  // operation waits to ride on a lane read of its queue
  logic         ride_sub;              // a lane read carried it; the lane's write-back is due
  logic         ride_written;          // that write-back is done
  logic         ride_done;
  logic         op_ready;              // write-back computed
  logic         link_wait;             // link write requested, not yet granted
  logic         op_enq;
  logic         op_set_queue;
  logic [6:0]   op_queue;
  logic [10:0]  op_first;
  logic [6:0]   op_cells;
  logic         op_write;

  // Write-back fields
  logic [10:0]  wb_head;
  logic [10:0]  wb_tail;
  logic [10:0]  wb_frag;
  logic [21:0]  wb_fields;
  logic         wb_empty;
  logic [16:0]  wb_deficit;
  logic [15:0]  wb_quantum;
  logic [1:0]   wb_key;
  logic [11:0]  wb_cells;
  logic [15:0]  wb_drops;
  logic [10:0]  link_cell;
  logic [21:0]  link_fields;

  // Row with the operation applied, from the SRAM output
  logic [10:0]  new_head;
  logic [10:0]  new_frag;
  logic [10:0]  new_tail;
  logic [21:0]  new_fields;
  logic         new_empty;
  logic [15:0]  new_quantum;
  logic [1:0]   new_key;
  logic [11:0]  new_cells;
  logic [15:0]  new_drops;

  logic [63:0]  read_a;
  logic [63:0]  read_b;

  // Early read of the waiting ENQ
  logic         pk_ok;                 // the waiting ENQ may be read ahead
  logic         pk_busy;               // its read is granted; the ENQ is not
  logic         pk_have;               // its row is held in the read register
  logic         take_pk;
  logic         stage1_pk;
  logic         stage2_pk;
  logic         follow;                // the ENQ follows the operation that writes back now
  logic         from_held;             // its write-back is computed from the read register
  logic [63:0]  src_a;                 // the row an operation's write-back is computed from
  logic [63:0]  src_b;

  // An operation computes its write-back from the SRAM output into registers of its own, because the
  // read register sits toward the lanes and configuration. The link request then leaves from registers.
  assign op_write = op_ready & ~link_wait;
  assign ride_done = ride & ride_sub & ~link_wait & (ride_written | (lw_req & (lw_queue == op_queue)));
  assign lk_req = link_wait;
  assign lk_cell = link_cell;
  assign lk_word = {op_first, 1'b1, link_fields};

  // SELECTION
  // Fixed priority: initialization, lane write, lane read, pending write-back, riding operation whose queue
  // the lane has let go, SET_QUEUE, ENQ, DROP, GET_QUEUE.
  logic         lane_lock;             // lane RMW read granted, write not yet granted
  logic [6:0]   lane_lock_queue;
  logic         op_lock;               // operation's RMW read granted, write not yet granted
  logic [6:0]   sram_addr;
  logic         lr_ok;
  logic         eq_ok;
  logic         dp_ok;
  logic         cq_ok;
  logic         config_first;          // SET_QUEUE waits and no operation is in flight
  logic         enq_first;             // ENQ waits and goes next
  logic         er_ok;                 // ENQ onto a queue that the lane holds
  logic         sr_ok;                 // SET_QUEUE onto a queue that the lane holds
  logic         rb_ok;                 // riding ENQ whose queue the lane has let go
  logic         take_ride;
  logic         take_rb;
  logic         take_init;
  logic         take_lw;
  logic         take_lr;
  logic         take_op;
  logic         take_eq;
  logic         take_dp;
  logic         take_cq;
  logic         take_rmw;
  logic         take_write;
  logic         take_any;
  logic [6:0]   op_next_queue;         // the operation that would be taken below the lane
  logic [6:0]   take_queue;
  logic [63:0]  take_a;
  logic [63:0]  take_b;
  logic [63:0]  op_a;
  logic [63:0]  op_b;

  // The lane has at most one read-modify-write in flight on a port, and so has the operation, so each lock
  // is a queue register rather than a bit a queue.
  // The ENQ read ahead locks its queue too; its queue is the ingress head's, which stays until it is granted.
  function automatic logic locked(input logic [6:0] queue);
    return (lane_lock & (lane_lock_queue == queue)) | (op_lock & (op_queue == queue)) |
           (pk_busy & (eq_queue == queue));
  endfunction

  // A SET_QUEUE goes ahead of ENQ and DROP, because the next DROP of a flood would otherwise take the
  // port in the very cycle in which the operation in flight ends. An ENQ goes ahead of a DROP.
  assign lr_ok = lr_req & (~lr_rmw | ~locked(lr_queue));
  assign cq_ok = cq_req & (~cq_write | (~op_busy & ~locked(cq_queue)));
  assign config_first = cq_req & cq_write & ~op_busy;
  assign enq_first = eq_req & ~op_busy & ~config_first;
  assign sr_ok = config_first & locked(cq_queue);
  assign eq_ok = enq_first & ~locked(eq_queue);
  assign er_ok = enq_first & locked(eq_queue);
  assign dp_ok = dp_req & ~op_busy & ~config_first & ~eq_req & ~locked(dp_queue);
  assign rb_ok = ride & ~ride_sub & ~locked(op_queue);
  assign pk_ok = eq_req & op_busy & ~ride & ~pk_busy & ~cq_req & ~locked(eq_queue);

  assign take_init = ~init_done;
  assign take_lw = init_done & lw_req;
  assign take_lr = init_done & ~lw_req & lr_ok;
  assign take_op = init_done & ~lw_req & ~lr_ok & op_write;
  assign take_rb = init_done & ~lw_req & ~lr_ok & ~op_write & rb_ok;
  assign take_eq = init_done & ~lw_req & ~lr_ok & ~op_write & eq_ok;
  assign take_dp = init_done & ~lw_req & ~lr_ok & ~op_write & dp_ok;
  assign take_cq = init_done & ~lw_req & ~lr_ok & ~op_write & ~rb_ok & ~enq_first & ~dp_ok & cq_ok;
  assign take_pk = init_done & ~lw_req & ~lr_ok & ~op_write & pk_ok;

  // A riding operation takes no macro cycle when it is accepted.
  assign take_ride = init_done & (er_ok | sr_ok);

  assign take_rmw = (take_lr & lr_rmw) | take_rb | take_eq | take_dp | (take_cq & cq_write) | take_pk;
  assign take_write = take_init | take_lw | take_op;
  assign take_any = take_write | take_lr | take_rb | take_eq | take_dp | take_cq | take_pk;

  // The SRAM input registers load in every cycle. The lane read's lock lookup arrives last, so it
  // only picks between the lane queue and a choice already made among the rest.
  assign op_next_queue = (enq_first | pk_ok) ? eq_queue : (dp_ok ? dp_queue : cq_queue);

  always_comb begin
    if (!init_done) begin
      take_queue = init_row;
    end else if (lw_req) begin
      take_queue = lw_queue;
    end else if (lr_ok) begin
      take_queue = lr_queue;
    end else if (op_write || rb_ok) begin
      take_queue = op_queue;
    end else begin
      take_queue = op_next_queue;
    end
  end

  assign take_a = !init_done ? INIT_A : (lw_req ? lw_a : op_a);
  assign take_b = !init_done ? INIT_B : (lw_req ? lw_b : op_b);

  assign lr_grant = take_lr;
  assign eq_grant = take_eq | (take_ride & er_ok) | follow;
  assign dp_grant = take_dp;
  assign cq_grant = take_cq | (take_ride & sr_ok);

  // A SET_QUEUE's write-back is outstanding
  assign cq_set_busy = op_busy & op_set_queue;

  // LOCKS AND ACTIVE QUEUES
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_lock <= 1'b0;
      op_lock <= 1'b0;
      active <= '0;
    end else begin
      if (take_lr && lr_rmw) begin
        lane_lock <= 1'b1;
      end else if (take_lw) begin
        lane_lock <= 1'b0;
      end
      if (take_rb || take_eq || take_dp || (take_cq && cq_write) || follow) begin
        op_lock <= 1'b1;
      end else if (take_op) begin
        op_lock <= 1'b0;
      end
      if (take_op && op_enq) begin
        active[op_queue] <= 1'b1;
      end
      if (take_lw && lw_a[55]) begin
        active[lw_queue] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_lr && lr_rmw) begin
      lane_lock_queue <= lr_queue;
    end
  end

  // SRAM INPUT REGISTERS
  logic         sram_ce;
  logic         sram_we;
  logic [63:0]  sram_wd_a;
  logic [63:0]  sram_wd_b;
  logic [63:0]  sram_rd_a;
  logic [63:0]  sram_rd_b;

  always_ff @(posedge clk) begin
    sram_ce <= take_any;
    sram_we <= take_write;
    sram_addr <= take_queue;
    sram_wd_a <= take_a;
    sram_wd_b <= take_b;
  end

  // MACROS
  dqe_sram_128x64 u_state_a (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (sram_ce),
    .we        (sram_we),
    .addr      (sram_addr),
    .wd        (sram_wd_a),
    .rd        (sram_rd_a)
  );

  dqe_sram_128x64 u_state_b (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (sram_ce),
    .we        (sram_we),
    .addr      (sram_addr),
    .wd        (sram_wd_b),
    .rd        (sram_rd_b)
  );

  // READ PIPELINE
  logic         stage1_lane;
  logic         stage1_cfg;
  logic         stage1_op;
  logic         stage2_lane;
  logic         stage2_cfg;
  logic         stage2_op;
  logic         stage1_rmw;
  logic         stage2_hit;            // a lane read-modify-write read of the riding operation's queue
  logic         ride_carry;            // this lane read carries the riding operation

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_lane <= 1'b0;
      stage1_cfg <= 1'b0;
      stage1_op <= 1'b0;
      stage2_lane <= 1'b0;
      stage2_cfg <= 1'b0;
      stage2_op <= 1'b0;
      stage1_pk <= 1'b0;
      stage2_pk <= 1'b0;
      stage1_rmw <= 1'b0;
      stage2_hit <= 1'b0;
      lr_valid <= 1'b0;
      cq_valid <= 1'b0;
    end else begin
      stage1_lane <= take_lr;
      stage1_cfg <= take_cq & ~cq_write;
      stage1_op <= take_rb | take_eq | take_dp | (take_cq & cq_write);
      stage1_rmw <= take_lr & lr_rmw;
      stage2_hit <= stage1_rmw && sram_addr == (op_busy ? op_queue : op_next_queue);
      stage2_lane <= stage1_lane;
      stage2_cfg <= stage1_cfg;
      stage1_pk <= take_pk;
      // An early read still on its way when its ENQ follows arrives as the ENQ's own read.
      stage2_op <= stage1_op | (stage1_pk & follow);
      stage2_pk <= stage1_pk & ~follow;
      lr_valid <= stage2_lane;
      cq_valid <= stage2_cfg;
    end
  end

  // The lane reads only a queue that holds packets, so a riding ENQ keeps the head. A riding operation
  // changes the tail, its fields, the cell count, quantum and key.
  assign ride_carry = ride & ~ride_sub & stage2_hit;

  always_ff @(posedge clk) begin
    if (stage2_lane || stage2_cfg || stage2_pk) begin
      read_a <= sram_rd_a;
      read_b <= sram_rd_b;
      if (ride_carry) begin
        read_a[54:33] <= new_fields;
        read_a[21:11] <= new_tail;
        read_b[46:17] <= {new_cells, new_key, new_quantum};
      end
    end
  end

  assign lr_a = read_a;
  assign lr_b = read_b;
  assign cq_a = read_a;
  assign cq_b = read_b;

  // OPERATION CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      op_busy <= 1'b0;
      op_ready <= 1'b0;
      link_wait <= 1'b0;
      ride <= 1'b0;
      ride_sub <= 1'b0;
      ride_written <= 1'b0;
    end else begin
      if (take_eq || take_dp || (take_cq && cq_write)) begin
        op_busy <= 1'b1;
      end
      if (take_ride) begin
        op_busy <= 1'b1;
        ride <= 1'b1;
      end
      if (ride_carry) begin
        ride_sub <= 1'b1;
        link_wait <= op_enq;
      end
      if (ride_sub && lw_req && lw_queue == op_queue) begin
        ride_written <= 1'b1;
      end
      if (stage2_op || from_held) begin
        op_ready <= 1'b1;
        link_wait <= op_enq & ~src_a[55];
      end
      if (lk_req && lk_grant) begin
        link_wait <= 1'b0;
      end
      if (take_rb) begin
        ride <= 1'b0;
      end
      if ((take_op && !follow) || ride_done) begin
        op_busy <= 1'b0;
      end
      if (take_op || ride_done) begin
        op_ready <= 1'b0;
        ride <= 1'b0;
        ride_sub <= 1'b0;
        ride_written <= 1'b0;
      end
    end
  end

  // OPERATION DATA
  logic        fill_empty;             // ENQ onto an empty queue
  logic [6:0]  cells_add;
  logic        drops_add;

  assign src_a = from_held ? read_a : sram_rd_a;
  assign src_b = from_held ? read_b : sram_rd_b;
  assign fill_empty = op_enq & src_a[55];
  assign cells_add = op_enq ? op_cells : 7'd0;
  assign drops_add = ~op_enq & ~op_set_queue & ~(&drops);
  assign new_head = fill_empty ? op_first : src_a[10:0];
  assign new_frag = fill_empty ? 11'd0 : src_a[32:22];
  assign new_tail = op_enq ? wb_tail : src_a[21:11];
  assign new_fields = op_enq ? wb_fields : src_a[54:33];
  assign new_empty = src_a[55] & ~op_enq;
  assign new_quantum = op_set_queue ? wb_quantum : src_b[32:17];
  assign new_key = op_set_queue ? wb_key : src_b[34:33];

  // Cell count: the low seven bits take the enqueued cells, and the carry selects the high five
  logic [7:0]  cells_low;
  logic [4:0]  cells_high;

  assign cells_low = {1'b0, src_b[41:35]} + {1'b0, cells_add};
  assign cells_high = cells_low[7] ? src_b[46:42] + 5'd1 : src_b[46:42];
  assign new_cells = {cells_high, cells_low[6:0]};

  // Drop count: each bit flips when every bit below it is set
  logic [15:0] drops;

  assign drops = src_b[62:47];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      new_drops[i] = drops[i] ^ (drops_add & (&(drops | (16'hFFFF << i))));
    end
  end

  assign op_a = {8'd0, wb_empty, wb_fields, wb_frag, wb_tail, wb_head};
  assign op_b = {1'b0, wb_drops, wb_cells, wb_key, wb_quantum, wb_deficit};

  // While no operation is in flight, the operation registers follow the request that would be taken,
  // so their loads never wait on the grant. A following ENQ loads them as the operation writes back.
  always_ff @(posedge clk) begin
    if (!op_busy || follow) begin
      op_queue <= follow ? eq_queue : op_next_queue;
      op_enq <= enq_first | follow;
      op_set_queue <= ~enq_first & ~dp_ok & ~follow;
      op_first <= eq_first;
      op_cells <= eq_cells;
      wb_tail <= eq_last;
      wb_fields <= eq_fields;
      wb_quantum <= cq_quantum;
      wb_key <= cq_key;
    end

    if (ride_carry) begin
      link_cell <= sram_rd_a[21:11];
      link_fields <= sram_rd_a[54:33];
    end

    // Write-back from the SRAM output, or from the read register for an ENQ read ahead
    if (stage2_op || from_held) begin
      link_cell <= src_a[21:11];
      link_fields <= src_a[54:33];
      wb_head <= new_head;
      wb_frag <= new_frag;
      wb_tail <= new_tail;
      wb_fields <= new_fields;
      wb_empty <= new_empty;
      wb_deficit <= src_b[16:0];
      wb_quantum <= new_quantum;
      wb_key <= new_key;
      wb_cells <= new_cells;
      wb_drops <= new_drops;
    end
  end

  // EARLY READ
  // The ENQ at the ingress head is read ahead while another operation is in flight, if no configuration
  // operation waits, and its queue is locked from then on. It follows that operation in the cycle in which
  // that writes back: it is granted, loads the operation registers and keeps the operation lock. Its row is
  // still on its way then, or arrives in that cycle, or is held in the read register, which holds a row until
  // a lane or configuration read arrives. Otherwise the early read is dropped, and the ENQ is taken again later.
  assign follow = take_op & pk_busy & eq_req &
                  (stage1_pk | stage2_pk | (pk_have & ~stage2_lane & ~stage2_cfg));

  always_ff @(posedge clk) begin
    if (rst) begin
      pk_busy <= 1'b0;
      pk_have <= 1'b0;
      from_held <= 1'b0;
    end else begin
      if (take_pk) begin
        pk_busy <= 1'b1;
      end else if (take_op) begin
        pk_busy <= 1'b0;
      end
      if (stage2_pk && !follow) begin
        pk_have <= 1'b1;
      end else if (stage2_lane || stage2_cfg || take_op) begin
        pk_have <= 1'b0;
      end
      from_held <= follow & ~stage1_pk;
    end
  end

  // LAST LINK
  // A link stays shown to the lanes from its grant until a later operation reloads the link cell, or four cycles
  // after its own operation ends. A lane read that raced the operation can still show the old tail until then.
  logic [1:0]  ln_age;

  always_ff @(posedge clk) begin
    if (rst) begin
      ln_valid <= 1'b0;
      ln_age <= 2'd0;
    end else if (lk_req && lk_grant) begin
      ln_valid <= 1'b1;
      ln_age <= 2'd0;
    end else if (stage2_op || from_held || ride_carry) begin
      ln_valid <= 1'b0;
    end else if (ln_valid && !op_busy) begin
      ln_age <= ln_age + 2'd1;
      if (ln_age == 2'd3) begin
        ln_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lk_req && lk_grant) begin
      ln_next <= op_first;
    end
  end

  assign ln_cell = link_cell;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) !lw_req || (init_done && lane_lock && lane_lock_queue == lw_queue));
  assert property (@(posedge clk) disable iff (rst) !lw_req || !(op_busy && !ride && op_queue == lw_queue));
  assert property (@(posedge clk) disable iff (rst) !take_rmw || !((lane_lock && lane_lock_queue == take_queue) || (op_lock && op_queue == take_queue)));
  assert property (@(posedge clk) disable iff (rst) !(take_lr && lr_rmw && lane_lock));
  assert property (@(posedge clk) disable iff (rst) !((take_rb || take_eq || take_dp || (take_cq && cq_write)) && op_lock));
  assert property (@(posedge clk) disable iff (rst) !stage2_op || (op_busy && !op_ready));
  assert property (@(posedge clk) disable iff (rst) !from_held || (op_busy && !op_ready && op_enq && !stage2_op));
  assert property (@(posedge clk) disable iff (rst) !take_pk || (op_busy && !pk_busy && !ride));
  assert property (@(posedge clk) disable iff (rst) !(follow && !stage1_pk && (stage2_lane || stage2_cfg)));
  assert property (@(posedge clk) disable iff (rst) !(stage2_pk && (stage2_lane || stage2_cfg || stage2_op)));
  assert property (@(posedge clk) disable iff (rst) !link_wait || ((op_ready || ride_sub) && op_enq));
  assert property (@(posedge clk) disable iff (rst) !ride || (op_busy && !op_ready && (op_enq || op_set_queue)));
  assert property (@(posedge clk) disable iff (rst) !ride_sub || ride);
  assert property (@(posedge clk) disable iff (rst) !ride_written || ride_sub);
  assert property (@(posedge clk) disable iff (rst) !ride_carry || stage2_lane);
  assert property (@(posedge clk) disable iff (rst) !(ride_carry && op_enq && sram_rd_a[55]));
  assert property (@(posedge clk) disable iff (rst) !(take_lw && lw_a[55] && ride_sub && !ride_written && op_enq && lw_queue == op_queue));
  assert property (@(posedge clk) disable iff (rst) !(take_ride && (take_eq || take_dp || take_cq)));
  assert property (@(posedge clk) disable iff (rst) !take_op || op_busy);

endmodule
