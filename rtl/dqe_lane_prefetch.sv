// Prefetch of queue state and the first two descriptor words of the next active queues of one port.
module dqe_lane_prefetch (
  input  logic         clk,
  input  logic         rst,
  input  logic [127:0] active,
  input  logic [6:0]   visit_queue,
  input  logic         visit_hold,          // visit_queue is held by the lane

  // QUEUE STATE PLAIN READ
  output logic         read_want,
  output logic [6:0]   read_queue,
  input  logic         read_take,
  input  logic         a_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  a_data,              // offset and spare bits unused
  /* verilator lint_on UNUSEDSIGNAL */

  // DESCRIPTOR READ
  output logic         word_want,
  output logic [10:0]  word_cell,
  input  logic         word_take,
  input  logic         word_valid,
  input  logic [33:0]  word_data,

  // LAST LINK WRITE OF THE PORT
  input  logic         ln_valid,
  input  logic [10:0]  ln_cell,
  input  logic [10:0]  ln_next,

  // OLDEST ENTRY
  output logic         ready,
  output logic [6:0]   ready_queue,
  output logic [10:0]  ready_head,
  output logic [34:0]  ready_first,         // {no next pointer, descriptor word}
  output logic [11:0]  ready_len,           // length - 1 of its packet
  output logic         ready_second_valid,
  output logic [34:0]  ready_second,
  input  logic         pop,

  // SEARCH STATUS
  output logic         none,                // no active queue at all
  output logic         wrap                 // only the held visit queue is active
);

  typedef enum logic [2:0] {
    PF_IDLE,
    PF_READ,
    PF_AWAIT,
    PF_HEAD,
    PF_HWAIT,
    PF_NEXT,
    PF_NWAIT
  } state_t;

  localparam int ENTRIES = 4;
  typedef logic [1:0] ptr_t;

  state_t            state;
  logic [6:0]        last_taken;
  logic [127:0]      above;                 // queues after last_taken
  logic              found;
  logic [6:0]        found_queue;
  logic [ENTRIES-1:0] ent_valid;
  logic [ENTRIES-1:0] ent_ready;
  logic [ENTRIES-1:0][6:0] ent_queue;
  logic [ENTRIES-1:0][10:0] ent_head;
  logic [ENTRIES-1:0][34:0] ent_first;
  logic [ENTRIES-1:0] ent_second_valid;
  logic [ENTRIES-1:0][34:0] ent_second;
  ptr_t              head_ptr;
  ptr_t              fill_ptr;
  logic [10:0]       a_tail;
  logic [21:0]       a_fields;

  logic [127:0]      masked;
  logic [7:0]        first_masked;
  logic [7:0]        first_any;
  logic              candidate;
  logic [10:0]       a_head;

  // FIND FIRST SET BIT
  function automatic logic [3:0] first8(input logic [7:0] v);
    first8 = 4'd0;
    for (int i = 7; i >= 0; i--) begin
      if (v[i]) begin
        first8 = {1'b1, 3'(i)};
      end
    end
  endfunction

  function automatic logic [7:0] first128(input logic [127:0] v);
    logic [15:0]      group_any;
    logic [15:0][2:0] group_index;
    logic [3:0]       upper;
    logic [3:0]       lower;
    logic [3:0]       hit;
    logic [1:0]       quad;
    logic [1:0]       member;
    for (int g = 0; g < 16; g++) begin
      hit = first8(v[8*g +: 8]);
      group_any[g] = hit[3];
      group_index[g] = hit[2:0];
    end
    upper = 4'd0;
    for (int k = 0; k < 4; k++) begin
      upper[k] = |group_any[4*k +: 4];
    end
    quad = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (upper[k]) begin
        quad = 2'(k);
      end
    end
    lower = group_any[4*quad +: 4];
    member = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (lower[k]) begin
        member = 2'(k);
      end
    end
    first128 = {|upper, quad, member, group_index[{quad, member}]};
  endfunction

  // SEARCH
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      above[i] = 7'(i) > last_taken;
    end
    masked = active & above;
    first_masked = first128(masked);
    first_any = first128(active);
  end

  always_ff @(posedge clk) begin
    found_queue <= first_masked[7] ? first_masked[6:0] : first_any[6:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      found <= 1'b0;
    end else begin
      found <= first_any[7];
    end
  end

  // CANDIDATE CHECK
  // A visit queue that the lane has just left may still show in the search for two cycles, until the
  // lane's write that empties it has cleared its active bit.
  logic [1:0][6:0] left_queue;
  logic [1:0]      left_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      left_hold <= '0;
    end else begin
      left_hold <= {left_hold[0], visit_hold};
    end
    left_queue <= {left_queue[0], visit_queue};
  end

  always_comb begin
    candidate = found;
    if (visit_hold && found_queue == visit_queue) begin
      candidate = 1'b0;
    end
    for (int k = 0; k < 2; k++) begin
      if (left_hold[k] && found_queue == left_queue[k]) begin
        candidate = 1'b0;
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (ent_valid[e] && ent_queue[e] == found_queue) begin
        candidate = 1'b0;
      end
    end
  end

  assign a_head = a_data[10:0];

  function automatic ptr_t next_ptr(input ptr_t p);
    next_ptr = p == ptr_t'(ENTRIES - 1) ? '0 : p + ptr_t'(1);
  endfunction

  // A word taken from tail fields gets its next cell from the port's last link write, when that links its cell.
  function automatic logic [34:0] linked(input logic [34:0] w, input logic [10:0] word_cell_id);
    linked = w;
    if (ln_valid && w[34] && word_cell_id == ln_cell) begin
      linked[34] = 1'b0;
      linked[33:23] = ln_next;
    end
  endfunction

  // The next entry is taken in the cycle that ends the last one, so that its read can go out before the slot
  // that uses the last one takes the queue-state port.
  logic done_now;                           // the entry at fill_ptr is ready in this cycle
  ptr_t take_at;
  logic take_go;

  assign done_now = (state == PF_AWAIT && a_valid && !a_data[55] && a_head == a_data[21:11])
                    || (state == PF_HWAIT && word_valid && word_data[33:23] == a_tail)
                    || (state == PF_NWAIT && word_valid);
  assign take_at = state == PF_IDLE ? fill_ptr : next_ptr(fill_ptr);
  assign take_go = (state == PF_IDLE || done_now) && !ent_valid[take_at] && candidate;

  // FETCH SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= PF_IDLE;
      last_taken <= 7'd127;
      ent_valid <= '0;
      ent_ready <= '0;
      head_ptr <= '0;
      fill_ptr <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        ent_first[e] <= linked(ent_first[e], ent_head[e]);
        ent_second[e] <= linked(ent_second[e], ent_first[e][33:23]);
      end

      if (pop) begin
        ent_valid[head_ptr] <= 1'b0;
        ent_ready[head_ptr] <= 1'b0;
        head_ptr <= next_ptr(head_ptr);
      end

      if (take_go) begin
        ent_valid[take_at] <= 1'b1;
        ent_ready[take_at] <= 1'b0;
        ent_queue[take_at] <= found_queue;
        last_taken <= found_queue;
      end

      case (state)
        PF_IDLE: begin
          if (take_go) begin
            state <= PF_READ;
          end
        end

        PF_READ: begin
          if (read_take) begin
            state <= PF_AWAIT;
          end
        end

        PF_AWAIT: begin
          if (a_valid) begin
            ent_head[fill_ptr] <= a_head;
            if (a_data[55]) begin
              ent_valid[fill_ptr] <= 1'b0;
              state <= PF_IDLE;
            end else if (a_head == a_data[21:11]) begin
              ent_first[fill_ptr] <= linked({1'b1, 11'd0, 1'b1, a_data[54:33]}, a_head);
              ent_second_valid[fill_ptr] <= 1'b0;
              ent_ready[fill_ptr] <= 1'b1;
              fill_ptr <= next_ptr(fill_ptr);
              state <= take_go ? PF_READ : PF_IDLE;
            end else begin
              state <= PF_HEAD;
            end
          end
        end

        PF_HEAD: begin
          if (word_take) begin
            state <= PF_HWAIT;
          end
        end

        PF_HWAIT: begin
          if (word_valid) begin
            ent_first[fill_ptr] <= {1'b0, word_data};
            if (word_data[33:23] == a_tail) begin
              ent_second[fill_ptr] <= linked({1'b1, 11'd0, 1'b1, a_fields}, a_tail);
              ent_second_valid[fill_ptr] <= 1'b1;
              ent_ready[fill_ptr] <= 1'b1;
              fill_ptr <= next_ptr(fill_ptr);
              state <= take_go ? PF_READ : PF_IDLE;
            end else begin
              state <= PF_NEXT;
            end
          end
        end

        PF_NEXT: begin
          if (word_take) begin
            state <= PF_NWAIT;
          end
        end

        PF_NWAIT: begin
          if (word_valid) begin
            ent_second[fill_ptr] <= {1'b0, word_data};
            ent_second_valid[fill_ptr] <= 1'b1;
            ent_ready[fill_ptr] <= 1'b1;
            fill_ptr <= next_ptr(fill_ptr);
            state <= take_go ? PF_READ : PF_IDLE;
          end
        end

        default: begin
          state <= PF_IDLE;
        end
      endcase
    end
  end

  // TAIL OF THE FETCHED QUEUE
  always_ff @(posedge clk) begin
    if (state == PF_AWAIT && a_valid) begin
      a_tail <= a_data[21:11];
      a_fields <= a_data[54:33];
    end
  end

  // REQUESTS AND STATUS
  assign read_want = state == PF_READ;
  assign read_queue = ent_queue[fill_ptr];
  assign word_want = state == PF_HEAD || state == PF_NEXT;
  assign word_cell = state == PF_HEAD ? ent_head[fill_ptr] : ent_first[fill_ptr][33:23];

  // The oldest entry is copied into output registers for the planner's compare, one cycle late and
  // never in the cycle after a pop.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= ent_valid[head_ptr] && ent_ready[head_ptr] && !pop;
    end
  end

  always_ff @(posedge clk) begin
    ready_queue <= ent_queue[head_ptr];
    ready_head <= ent_head[head_ptr];
    ready_first <= ent_first[head_ptr];
    ready_len <= ent_first[head_ptr][22] ? {7'd0, ent_first[head_ptr][20:16]} : {1'b0, ent_first[head_ptr][21:11]};
    ready_second_valid <= ent_second_valid[head_ptr];
    ready_second <= ent_second[head_ptr];
  end

  assign none = state == PF_IDLE && !found && ent_valid == '0;
  assign wrap = state == PF_IDLE && found && visit_hold && found_queue == visit_queue && ent_valid == '0;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) !pop || ready);
  assert property (@(posedge clk) disable iff (rst) !(read_want && word_want));

endmodule
