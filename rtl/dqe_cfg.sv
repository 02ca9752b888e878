// Configuration operations, port registers and the response stream.
module dqe_cfg (
  input  logic              clk,
  input  logic              rst,

  // Operations from ingress
  input  logic              cfg_valid,
  input  logic [3:0]        cfg_op,
  input  logic [7:0]        cfg_tag,
  input  logic [2:0]        cfg_port,
  input  logic [6:0]        cfg_onu,
  input  logic [17:0]       cfg_value,
  input  logic              reserve_valid,
  input  logic              reserve_four,
  output logic [3:0]        cfg_credits,
  output logic              cfg_limit_busy,

  // Port registers and counters
  output logic [7:0][17:0]  frame_bytes,
  output logic [7:0][11:0]  cell_limit,
  input  logic [7:0][11:0]  port_cells,
  input  logic [11:0]       free_cells,
  input  logic [7:0][15:0]  mis_count,

  // Queue state, one request per port
  output logic [7:0]        cq_req,
  output logic              cq_write,
  output logic [6:0]        cq_queue,
  output logic [15:0]       cq_quantum,
  output logic [1:0]        cq_key,
  input  logic [7:0]        cq_grant,
  input  logic [7:0]        cq_valid,
  input  logic [7:0][63:0]  cq_a,
  input  logic [7:0][63:0]  cq_b,
  input  logic [7:0]        cq_set_busy,

  // Responses
  output logic              rsp_valid,
  output logic [31:0]       rsp_data,
  output logic              rsp_last,
  input  logic              rsp_ready
);

  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_SET_QUEUE = 4'd1;
  localparam logic [3:0] OP_SET_FRAME = 4'd2;
  localparam logic [3:0] OP_SET_LIMIT = 4'd3;
  localparam logic [3:0] OP_GET_QUEUE = 4'd4;
  localparam logic [3:0] OP_GET_PORT = 4'd5;

  localparam logic [3:0] ST_DONE = 4'd0;
  localparam logic [3:0] ST_REFUSED = 4'd1;
  localparam logic [3:0] ST_UNKNOWN = 4'd2;

  localparam logic [1:0] EN_IDLE = 2'd0;
  localparam logic [1:0] EN_REQUEST = 2'd1;
  localparam logic [1:0] EN_READ = 2'd2;
  localparam logic [1:0] EN_ANSWER = 2'd3;

  // A queue read waits this long after a quantum write. The guard then stays at 1 while a SET_QUEUE
  // write-back is outstanding at any port, because lane reads rank above that write-back.
  localparam logic [3:0] WRITE_SETTLE = 4'd15;

  // CREDITS
  // Every operation holds the words of its answer from its acceptance at the pins until they leave the
  // response FIFO.
  logic [3:0]   credits;
  logic         rsp_pop;
  logic [3:0]   reserve;

  assign reserve = ~reserve_valid ? 4'd0 : reserve_four ? 4'd4 : 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 4'd8;
    end else begin
      credits <= credits - reserve + {3'd0, rsp_pop};
    end
  end

  assign cfg_credits = credits;

  // OPERATION QUEUE
  // Eight entries, as many as there are credits, so an accepted operation always finds room.
  logic [39:0]  opq [8];                 // op, tag, port, onu, value
  logic [2:0]   opq_wp;
  logic [2:0]   opq_rp;
  logic [3:0]   opq_count;
  logic         opq_pop;
  logic [3:0]   h_op;
  logic [7:0]   h_tag;
  logic [2:0]   h_port;
  logic [6:0]   h_onu;
  logic [17:0]  h_value;

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      opq[opq_wp] <= {cfg_op, cfg_tag, cfg_port, cfg_onu, cfg_value};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      opq_wp <= '0;
      opq_rp <= '0;
      opq_count <= '0;
    end else begin
      if (cfg_valid) begin
        opq_wp <= opq_wp + 3'd1;
      end
      if (opq_pop) begin
        opq_rp <= opq_rp + 3'd1;
      end
      opq_count <= opq_count + {3'd0, cfg_valid} - {3'd0, opq_pop};
    end
  end

  assign {h_op, h_tag, h_port, h_onu, h_value} = opq[opq_rp];

  // LIMIT HAZARD
  // Data admission waits while a limit write is queued, and three cycles after it, because ingress
  // takes that long to carry a new limit into its port check.
  logic [3:0]   limit_pending;
  logic [2:0]   limit_fresh;

  always_ff @(posedge clk) begin
    if (rst) begin
      limit_pending <= '0;
      limit_fresh <= '0;
    end else begin
      limit_pending <= limit_pending + {3'd0, cfg_valid && cfg_op == OP_SET_LIMIT} - {3'd0, opq_pop && h_op == OP_SET_LIMIT};
      limit_fresh <= {limit_fresh[1:0], opq_pop & (h_op == OP_SET_LIMIT)};
    end
  end

  assign cfg_limit_busy = (limit_pending != 4'd0) | (limit_fresh != 3'd0);

  // DECODE
  logic         quantum_ok;
  logic         frame_ok;
  logic         limit_ok;
  logic [3:0]   status;
  logic         to_queue;
  logic [3:0]   guard;
  logic [1:0]   en_state;

  assign quantum_ok = h_value[15:0] >= 16'd2048;
  assign frame_ok = (h_value[2:0] == 3'd0) & (h_value >= 18'd64);
  assign limit_ok = (h_value[11:0] != 12'd0) & (h_value[11:0] <= 12'd2048);

  always_comb begin
    case (h_op)
      OP_NOP: status = ST_DONE;
      OP_SET_QUEUE: status = quantum_ok ? ST_DONE : ST_REFUSED;
      OP_SET_FRAME: status = frame_ok ? ST_DONE : ST_REFUSED;
      OP_SET_LIMIT: status = limit_ok ? ST_DONE : ST_REFUSED;
      OP_GET_QUEUE: status = ST_DONE;
      OP_GET_PORT: status = ST_DONE;
      default: status = ST_UNKNOWN;
    endcase
  end

  assign to_queue = (h_op == OP_GET_QUEUE) | ((h_op == OP_SET_QUEUE) & quantum_ok);
  assign opq_pop = (en_state == EN_IDLE) & (opq_count != 4'd0) & ~((h_op == OP_GET_QUEUE) & (guard != 4'd0));

  // ENGINE
  logic [2:0]   en_port;
  logic [31:0]  answer [4];
  logic [1:0]   word_index;
  logic         long_answer;
  logic         queue_grant;
  logic         read_back;
  logic         read_empty;
  logic [10:0]  read_frag;
  logic [62:0]  read_b;
  logic         rsp_push;
  logic [31:0]  push_data;
  logic         push_last;

  assign queue_grant = |(cq_req & cq_grant);
  assign read_back = cq_valid[en_port];
  assign read_empty = cq_a[en_port][55];
  assign read_frag = cq_a[en_port][32:22];
  assign read_b = cq_b[en_port][62:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      en_state <= EN_IDLE;
      cq_req <= '0;
      cq_write <= 1'b0;
      word_index <= '0;
      guard <= '0;
    end else begin
      if (guard != 4'd0 && !(guard == 4'd1 && cq_set_busy != 8'd0)) begin
        guard <= guard - 4'd1;
      end
      case (en_state)
        EN_IDLE: begin
          if (opq_pop) begin
            en_state <= to_queue ? EN_REQUEST : EN_ANSWER;
            cq_write <= h_op == OP_SET_QUEUE;
            if (to_queue) begin
              cq_req <= 8'd1 << h_port;
            end
          end
        end
        // A SET_QUEUE is answered once its write-back is done, so that a fragment sent after the
        // answer carries the new key even when the write-back rides on the lane's.
        EN_REQUEST: begin
          if (queue_grant) begin
            cq_req <= '0;
            en_state <= EN_READ;
            if (cq_write) begin
              guard <= WRITE_SETTLE;
            end
          end
        end
        EN_READ: begin
          if (cq_write ? !cq_set_busy[en_port] : read_back) begin
            en_state <= EN_ANSWER;
          end
        end
        default: begin
          word_index <= word_index + 2'd1;
          if (push_last) begin
            word_index <= '0;
            en_state <= EN_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (opq_pop) begin
      en_port <= h_port;
      long_answer <= (h_op == OP_GET_QUEUE) | (h_op == OP_GET_PORT);
      cq_queue <= h_onu;
      cq_quantum <= h_value[15:0];
      cq_key <= h_value[17:16];
      answer[0] <= {h_op, status, h_tag, 16'd0};
      if (h_op == OP_GET_PORT) begin
        answer[0][15:0] <= {4'd0, port_cells[h_port]};
        answer[1] <= {14'd0, frame_bytes[h_port]};
        answer[2] <= {4'd0, free_cells, 4'd0, cell_limit[h_port]};
        answer[3] <= {16'd0, mis_count[h_port]};
      end
    end
    if (en_state == EN_READ && read_back) begin
      answer[0][15:0] <= {4'd0, read_b[46:35]};
      answer[1] <= {15'd0, read_b[16:0]};
      answer[2] <= {14'd0, read_b[34:33], read_b[32:17]};
      answer[3] <= {read_b[62:47], read_empty, 4'd0, read_frag};
    end
  end

  assign rsp_push = en_state == EN_ANSWER;
  assign push_data = answer[word_index];
  assign push_last = ~long_answer | (word_index == 2'd3);

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < 8; p++) begin
        frame_bytes[p] <= 18'd135424;
        cell_limit[p] <= 12'd256;
      end
    end else if (opq_pop) begin
      if (h_op == OP_SET_FRAME && frame_ok) begin
        frame_bytes[h_port] <= h_value;
      end
      if (h_op == OP_SET_LIMIT && limit_ok) begin
        cell_limit[h_port] <= h_value[11:0];
      end
    end
  end

  // RESPONSE FIFO
  // The output register and a seven-word store make eight words. Only the output register and the
  // pointers wait for rsp_ready, which arrives late in the cycle.
  logic [31:0]  out_data;
  logic         out_last;
  logic         out_valid;
  logic [32:0]  store [7];
  logic [2:0]   store_wp;
  logic [2:0]   store_rp;
  logic [2:0]   store_count;
  logic [32:0]  push_word;
  logic         direct;

  assign push_word = {push_last, push_data};
  assign rsp_pop = out_valid & rsp_ready;
  assign direct = rsp_push & (~out_valid | (rsp_pop & (store_count == 3'd0)));

  // The word goes to the store slot in any case, which is free, so the slot enable needs no rsp_ready.
  always_ff @(posedge clk) begin
    if (rsp_push) begin
      store[store_wp] <= push_word;
    end
    if (rsp_pop) begin
      out_data <= (store_count != 3'd0) ? store[store_rp][31:0] : push_data;
    end else if (!out_valid) begin
      out_data <= push_data;
    end
  end

  // The last flag is a control output, so it has a reset and is cleared whenever no word is loaded.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_last <= 1'b0;
    end else if (rsp_pop) begin
      out_last <= (store_count != 3'd0) ? store[store_rp][32] : (rsp_push & push_last);
    end else if (!out_valid) begin
      out_last <= rsp_push & push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      store_wp <= '0;
      store_rp <= '0;
      store_count <= '0;
    end else begin
      if (rsp_pop) begin
        out_valid <= (store_count != 3'd0) | rsp_push;
      end else if (rsp_push) begin
        out_valid <= 1'b1;
      end
      if (rsp_push && !direct) begin
        store_wp <= (store_wp == 3'd6) ? 3'd0 : store_wp + 3'd1;
      end
      if (rsp_pop && store_count != 3'd0) begin
        store_rp <= (store_rp == 3'd6) ? 3'd0 : store_rp + 3'd1;
      end
      store_count <= store_count + {2'd0, rsp_push & ~direct} - {2'd0, rsp_pop && store_count != 3'd0};
    end
  end

  assign rsp_valid = out_valid;
  assign rsp_data = out_data;
  assign rsp_last = out_last;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) cfg_valid |-> opq_count != 4'd8);
  assert property (@(posedge clk) disable iff (rst) rsp_push && !direct |-> store_count != 3'd7);
  assert property (@(posedge clk) disable iff (rst) !out_valid |-> store_count == 3'd0);
  assert property (@(posedge clk) disable iff (rst) credits <= 4'd8);
  assert property (@(posedge clk) disable iff (rst) credits >= reserve);
  assert property (@(posedge clk) disable iff (rst) cq_req != 8'd0 && !cq_write |-> cq_set_busy == 8'd0);

endmodule
