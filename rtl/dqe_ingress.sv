// Packet ingress, which admits packets, writes their cells and descriptors, and enqueues them.
module dqe_ingress #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst,

  // Beat stream
  input  logic                   ing_valid,
  output logic                   ing_ready,
  input  logic [255:0]           ing_data,
  input  logic                   ing_sop,
  input  logic                   ing_eop,
  input  logic [4:0]             ing_mty,
  input  logic                   ing_cfg,
  input  logic [2:0]             ing_port,
  input  logic [6:0]             ing_onu,
  input  logic [15:0]            ing_pid,

  // Initialization
  input  logic                   link_init_done,
  input  logic [7:0]             qs_init_done,

  // Allocation
  input  logic [7:0]             free_valid,
  input  logic [7:0][7:0]        free_row,
  output logic [7:0]             free_take,
  input  logic [11:0]            free_cells,

  // Payload writes, one per bank
  output logic [7:0]             wr_req,
  output logic [7:0][7:0]        wr_row,
  output logic [255:0]           wr_data,
  input  logic [7:0]             wr_grant,
  input  logic [7:0]             wr_avail,

  // Descriptor writes
  output logic                   dw_req,
  output logic [10:0]            dw_cell,
  output logic [33:0]            dw_word,
  input  logic                   dw_grant,

  // Segment free
  output logic                   seg_req,
  output logic [10:0]            seg_first,
  output logic [10:0]            seg_last,
  input  logic                   seg_grant,
  input  logic                   seg_busy,

  // Lane frees
  input  logic [LANES-1:0]       fr_req,
  input  logic [LANES-1:0]       fr_grant,
  input  logic [LANES-1:0]       fr_port,

  // Enqueue and drop, one request per port
  output logic [7:0]             eq_req,
  output logic [6:0]             eq_queue,
  output logic [10:0]            eq_first,
  output logic [10:0]            eq_last,
  output logic [21:0]            eq_fields,
  output logic [6:0]             eq_cells,
  input  logic [7:0]             eq_grant,
  output logic [7:0]             dp_req,
  output logic [7:0][6:0]        dp_queue,
  input  logic [7:0]             dp_grant,

  // Configuration
  output logic                   cfg_valid,
  output logic [3:0]             cfg_op,
  output logic [7:0]             cfg_tag,
  output logic [2:0]             cfg_port,
  output logic [6:0]             cfg_onu,
  output logic [17:0]            cfg_value,
  output logic                   reserve_valid,
  output logic                   reserve_four,
  input  logic [3:0]             cfg_credits,
  input  logic                   cfg_limit_busy,
  input  logic [7:0][11:0]       cell_limit,
  output logic [7:0][11:0]       port_cells
);

  localparam int PPL = 8 / LANES;

  localparam logic [1:0] ST_IDLE = 2'd0;
  localparam logic [1:0] ST_DATA = 2'd1;
  localparam logic [1:0] ST_DISCARD = 2'd2;
  localparam logic [1:0] ST_SEG = 2'd3;

  localparam logic [1:0] SEG_DRAIN = 2'd0;
  localparam logic [1:0] SEG_REQUEST = 2'd1;
  localparam logic [1:0] SEG_WALK = 2'd2;

  // INPUT BUFFER
  // Three slots written straight from the pins, so the beat is registered before any decision.
  logic         ready_q;
  logic [2:0]   buf_wsel;                // one-hot slot to write
  logic [2:0]   buf_rsel;                // one-hot head slot
  logic [1:0]   buf_count;
  logic         buf_push;
  logic         buf_pop;
  logic [255:0] slot_data [3];
  logic [33:0]  slot_ctl [3];            // sop, eop, mty, cfg, port, onu, pid

  assign ing_ready = ready_q;
  assign buf_push = ing_valid & ready_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (buf_wsel[i] && buf_count != 2'd3) begin
        slot_data[i] <= ing_data;
        slot_ctl[i] <= {ing_sop, ing_eop, ing_mty, ing_cfg, ing_port, ing_onu, ing_pid};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_wsel <= 3'b001;
      buf_rsel <= 3'b001;
      buf_count <= 2'd0;
    end else begin
      if (buf_push) begin
        buf_wsel <= {buf_wsel[1:0], buf_wsel[2]};
      end
      if (buf_pop) begin
        buf_rsel <= {buf_rsel[1:0], buf_rsel[2]};
      end
      buf_count <= buf_count + {1'b0, buf_push} - {1'b0, buf_pop};
    end
  end

  // HEAD BEAT
  logic         head_valid;
  logic [255:0] head_data;
  logic [33:0]  head_ctl;
  logic         h_sop;
  logic         h_eop;
  logic [4:0]   h_mty;
  logic         h_cfg;
  logic [2:0]   h_port;
  logic [6:0]   h_onu;
  logic [15:0]  h_pid;

  always_comb begin
    head_data = '0;
    head_ctl = '0;
    for (int i = 0; i < 3; i++) begin
      if (buf_rsel[i]) begin
        head_data = head_data | slot_data[i];
        head_ctl = head_ctl | slot_ctl[i];
      end
    end
  end

  assign head_valid = buf_count != 2'd0;
  assign {h_sop, h_eop, h_mty, h_cfg, h_port, h_onu, h_pid} = head_ctl;

  // PACKET STATE
  logic [1:0]   state;
  logic [2:0]   pk_port;
  logic [6:0]   pk_onu;
  logic [15:0]  pk_pid;
  logic [6:0]   pk_count;                // cells allocated so far
  logic [10:0]  pk_cell0;
  logic [10:0]  pk_cell1;
  logic [10:0]  pk_prev;                 // last cell allocated
  logic [1:0]   seg_phase;
  logic         seg_eop;                 // the dropping beat was the last

  // ADMISSION STATE
  logic         init_ok;
  logic         free_ok;                 // at least 64 free cells
  logic [7:0]   port_ok;                 // port_cells + 64 within cell_limit
  logic [7:0]   dp_pend;
  logic [6:0]   dp_q [8];

  // QUEUE SPACE
  logic [2:0]   dwq_count;
  logic [2:0]   enq_count;
  logic         dw_room;
  logic         enq_room;

  assign dw_room = dwq_count <= 3'd2;
  assign enq_room = enq_count != 3'd4;

  // HEAD DECISION
  logic         start;
  logic         first_data;
  logic         body;
  logic         over;
  logic [6:0]   cur_k;
  logic [2:0]   cur_port;
  logic [6:0]   cur_onu;
  logic         admit;
  logic [3:0]   h_op;
  logic         cfg_go;
  logic         drop_go;
  logic         over_go;
  logic         discard;
  logic         cell_ok;
  logic         cell_go;
  logic         write_retry;

  assign start = head_valid & (state == ST_IDLE) & h_sop;
  assign first_data = start & ~h_cfg & ~cfg_limit_busy;
  assign body = head_valid & (state == ST_DATA) & (pk_count != 7'd64);
  assign over = head_valid & (state == ST_DATA) & (pk_count == 7'd64);
  assign cur_k = (state == ST_IDLE) ? 7'd0 : pk_count;
  assign cur_port = (state == ST_IDLE) ? h_port : pk_port;
  assign cur_onu = (state == ST_IDLE) ? h_onu : pk_onu;
  assign admit = free_ok & port_ok[h_port];

  // The answer's credits were taken when the beat was accepted, so the operation never waits here.
  assign h_op = head_data[3:0];
  assign cfg_go = start & h_cfg;

  assign drop_go = first_data & ~admit & ~dp_pend[h_port];
  assign over_go = over & ~dp_pend[pk_port];
  assign discard = head_valid & (((state == ST_IDLE) & ~h_sop) | (state == ST_DISCARD));

  assign cell_ok = ((first_data & admit) | body) & dw_room & (~h_eop | enq_room) & ~write_retry;

  // BANK CHOICE
  // Round robin from the bank after the last one used, among banks with a free cell that could take a
  // write in the previous cycle. The banks are far away, so their availability is registered here and the
  // write goes out from a register in the next cycle; a bank that turns out busy refuses it.
  logic [7:0]   avail_q;
  logic [7:0]   cand;
  logic [7:0]   cand_above;
  logic [7:0]   rr_above;
  logic [7:0]   pick;
  logic [2:0]   pick_bank;
  logic [7:0]   pick_row;
  logic [10:0]  new_cell;

  assign cand = free_valid & avail_q;
  assign cand_above = cand & rr_above;
  assign pick = (|cand_above) ? (cand_above & (~cand_above + 8'd1)) : (cand & (~cand + 8'd1));
  assign cell_go = cell_ok & (|cand);

  always_comb begin
    pick_bank = '0;
    pick_row = '0;
    for (int b = 0; b < 8; b++) begin
      if (pick[b]) begin
        pick_bank = pick_bank | 3'(b);
        pick_row = pick_row | free_row[b];
      end
    end
  end

  assign new_cell = {pick_bank, pick_row};

  always_ff @(posedge clk) begin
    if (rst) begin
      rr_above <= '0;
      avail_q <= '0;
    end else begin
      avail_q <= wr_avail;
      if (cell_go) begin
        rr_above <= ~(pick | (pick - 8'd1));
      end
    end
  end

  assign free_take = pick & {8{cell_ok}};

  // PAYLOAD WRITE
  // The write register goes to its bank, and a copy of it is kept for one more cycle until the bank's
  // registered grant tells whether it was taken. A refused write is presented again from the copy, and
  // the head waits in that cycle. Each write carries the enqueue slot of its packet.
  logic         write_valid;
  logic [7:0]   write_bank;
  logic [7:0]   write_row;
  logic [2:0]   write_slot;
  logic [255:0] write_data;
  logic         prior_valid;
  logic [7:0]   prior_bank;
  logic [7:0]   prior_row;
  logic [2:0]   prior_slot;
  logic [255:0] prior_data;
  logic         prior_granted;
  logic [2:0]   enq_wp;                  // with a wrap bit, so a write can name its slot

  assign write_retry = prior_valid & ~prior_granted;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      prior_valid <= 1'b0;
      prior_granted <= 1'b0;
    end else begin
      write_valid <= write_retry | cell_go;
      prior_valid <= write_valid;
      prior_granted <= |(wr_req & wr_grant);
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= write_retry ? prior_bank : pick;
    write_row <= write_retry ? prior_row : pick_row;
    write_slot <= write_retry ? prior_slot : enq_wp;
    write_data <= write_retry ? prior_data : head_data;
    prior_bank <= write_bank;
    prior_row <= write_row;
    prior_slot <= write_slot;
    prior_data <= write_data;
  end

  assign wr_req = write_bank & {8{write_valid}};
  assign wr_row = {8{write_row}};
  assign wr_data = write_data;

  assign buf_pop = cfg_go | drop_go | over_go | discard | cell_go;

  // CONFIGURATION HAND-OFF
  assign cfg_valid = cfg_go;
  assign cfg_op = h_op;
  assign cfg_tag = head_data[15:8];
  assign cfg_value = head_data[49:32];
  assign cfg_port = h_port;
  assign cfg_onu = h_onu;

  // PACKET STATE UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_IDLE;
      seg_phase <= SEG_DRAIN;
      seg_req <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (cfg_go || drop_go) begin
            state <= h_eop ? ST_IDLE : ST_DISCARD;
          end else if (cell_go) begin
            state <= h_eop ? ST_IDLE : ST_DATA;
          end
        end
        ST_DATA: begin
          if (over_go) begin
            state <= ST_SEG;
            seg_phase <= SEG_DRAIN;
          end else if (cell_go && h_eop) begin
            state <= ST_IDLE;
          end
        end
        ST_DISCARD: begin
          if (head_valid && h_eop) begin
            state <= ST_IDLE;
          end
        end
        default: begin
          // The walk follows the written words, so every descriptor write must land first. The payload
          // writes must land too, or a late one could hit a cell that is already reused.
          case (seg_phase)
            SEG_DRAIN: begin
              if (dwq_count == 3'd0 && !write_valid && !write_retry) begin
                seg_req <= 1'b1;
                seg_phase <= SEG_REQUEST;
              end
            end
            SEG_REQUEST: begin
              if (seg_grant) begin
                seg_req <= 1'b0;
                seg_phase <= SEG_WALK;
              end
            end
            default: begin
              if (!seg_busy) begin
                state <= seg_eop ? ST_IDLE : ST_DISCARD;
              end
            end
          endcase
        end
      endcase
    end
  end

  // Fields that wait for their cell are loaded in every cycle of their step, so that the late
  // allocation enables only the cell count and the previous cell.
  always_ff @(posedge clk) begin
    if (over_go) begin
      seg_eop <= h_eop;
    end
    if (state == ST_IDLE) begin
      pk_port <= h_port;
      pk_onu <= h_onu;
      pk_pid <= h_pid;
      pk_cell0 <= new_cell;
    end
    if (state == ST_DATA && pk_count == 7'd1) begin
      pk_cell1 <= new_cell;
    end
    if (cell_go) begin
      pk_count <= cur_k + 7'd1;
      pk_prev <= new_cell;
    end
  end

  assign seg_first = pk_cell0;
  assign seg_last = pk_prev;

  // DESCRIPTOR WORDS
  logic [10:0]  len_m1;
  logic [21:0]  fields_prev;
  logic [21:0]  fields_tail;
  logic [44:0]  dw_entry_a;              // word of the previous cell
  logic [44:0]  dw_entry_b;              // first cell again, with the length
  logic         push_a;
  logic         push_b;

  assign len_m1 = {cur_k[5:0], ~h_mty};

  always_comb begin
    fields_prev = '0;
    if (cur_k == 7'd1) begin
      fields_prev = {h_eop ? len_m1 : 11'd0, pk_pid[10:0]};
    end else if (cur_k == 7'd2) begin
      fields_prev = {17'd0, pk_pid[15:11]};
    end
  end

  always_comb begin
    fields_tail = '0;
    if (cur_k == 7'd0) begin
      fields_tail = {1'b0, ~h_mty, h_pid};
    end else if (cur_k == 7'd1) begin
      fields_tail = {17'd0, pk_pid[15:11]};
    end
  end

  assign dw_entry_a = {pk_prev, new_cell, 1'b0, fields_prev};
  assign dw_entry_b = {pk_cell0, pk_cell1, 1'b0, len_m1, pk_pid[10:0]};

  // A two-cell packet gets its length in the single write of cell 0.
  assign push_a = cell_go & (cur_k != 7'd0);
  assign push_b = cell_go & h_eop & (cur_k[6:1] != 6'd0);

  // DESCRIPTOR WRITE QUEUE
  logic [44:0]  dwq [4];
  logic [1:0]   dwq_wp;
  logic [1:0]   dwq_rp;
  logic         dw_pop;
  logic [2:0]   dwq_count_next;

  logic [2:0]   dwq_count_base;

  // The late pushes only select among counts computed before them.
  assign dw_pop = (dwq_count != 3'd0) & dw_grant;
  assign dwq_count_base = dwq_count - {2'd0, dw_pop};
  assign dwq_count_next = push_b ? (dwq_count_base + 3'd2) : push_a ? (dwq_count_base + 3'd1) : dwq_count_base;

  // Both words are written whenever there is room, and only the pushes move the pointer.
  always_ff @(posedge clk) begin
    if (dw_room) begin
      dwq[dwq_wp] <= dw_entry_a;
      dwq[dwq_wp + 2'd1] <= dw_entry_b;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dwq_wp <= '0;
      dwq_rp <= '0;
      dwq_count <= '0;
    end else begin
      dwq_wp <= dwq_wp + {1'b0, push_a} + {1'b0, push_b};
      if (dw_pop) begin
        dwq_rp <= dwq_rp + 2'd1;
      end
      dwq_count <= dwq_count_next;
    end
  end

  assign dw_req = dwq_count != 3'd0;
  assign {dw_cell, dw_word} = dwq[dwq_rp];

  // ENQUEUE QUEUE
  // Each entry counts the descriptor writes still ahead of it and is offered only when none are left.
  // The free slot at the write pointer is loaded in every cycle, and the push only moves the pointer.
  logic [60:0]  enq [4];                 // port, queue, first, last, fields, cells
  logic [2:0]   enq_ahead [4];
  logic [2:0]   enq_rp;
  logic         enq_push;
  logic         enq_pop;
  logic [60:0]  enq_head;
  logic [2:0]   enq_head_port;
  logic [10:0]  enq_first;

  assign enq_push = cell_go & h_eop;
  assign enq_first = (cur_k == 7'd0) ? new_cell : pk_cell0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (enq_room && enq_wp[1:0] == 2'(i)) begin
        enq[i] <= {cur_port, cur_onu, enq_first, new_cell, fields_tail, cur_k + 7'd1};
        enq_ahead[i] <= dwq_count_next;
      end else if (dw_pop && enq_ahead[i] != 3'd0) begin
        enq_ahead[i] <= enq_ahead[i] - 3'd1;
      end
    end
  end

  assign enq_head = enq[enq_rp[1:0]];
  assign enq_head_port = enq_head[60:58];
  assign {eq_queue, eq_first, eq_last, eq_fields, eq_cells} = enq_head[57:0];

  // The head entry also waits while a payload write of its packet is outstanding.
  logic         enq_writes_done;

  assign enq_writes_done = ~(write_valid & (write_slot == enq_rp)) & ~(write_retry & (prior_slot == enq_rp));

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      eq_req[p] = (enq_count != 3'd0) & (enq_ahead[enq_rp[1:0]] == 3'd0) & enq_writes_done & (enq_head_port == 3'(p));
    end
  end

  assign enq_pop = |(eq_req & eq_grant);

  always_ff @(posedge clk) begin
    if (rst) begin
      enq_wp <= '0;
      enq_rp <= '0;
      enq_count <= '0;
    end else begin
      if (enq_push) begin
        enq_wp <= enq_wp + 3'd1;
      end
      if (enq_pop) begin
        enq_rp <= enq_rp + 3'd1;
      end
      enq_count <= enq_count + {2'd0, enq_push} - {2'd0, enq_pop};
    end
  end

  // DROPS
  always_ff @(posedge clk) begin
    if (rst) begin
      dp_pend <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (dp_pend[p] && dp_grant[p]) begin
          dp_pend[p] <= 1'b0;
        end
        if ((drop_go && h_port == 3'(p)) || (over_go && pk_port == 3'(p))) begin
          dp_pend[p] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (drop_go && h_port == 3'(p)) begin
        dp_q[p] <= h_onu;
      end
      if (over_go && pk_port == 3'(p)) begin
        dp_q[p] <= pk_onu;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      dp_req[p] = dp_pend[p];
      dp_queue[p] = dp_q[p];
    end
  end

  // PORT CELL COUNTS
  // Lane frees and the segment grant are registered first, so they count one cycle late (admission stays safe).
  logic [7:0]   fr_now;
  logic [7:0]   fr_hit;
  logic [7:0]   seg_hit;
  logic [7:0]   alloc;

  always_comb begin
    fr_now = '0;
    for (int l = 0; l < LANES; l++) begin
      if (fr_req[l] && fr_grant[l]) begin
        fr_now[l * PPL + ((PPL > 1) ? int'(fr_port[l]) : 0)] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      alloc[p] = cell_go & (cur_port == 3'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fr_hit <= '0;
      seg_hit <= '0;
    end else begin
      fr_hit <= fr_now;
      for (int p = 0; p < 8; p++) begin
        seg_hit[p] <= seg_req & seg_grant & (pk_port == 3'(p));
      end
    end
  end

  // The room under the limit is kept a cycle late, taken from registers alone, so the comparison needs
  // no wide subtraction. The changes of the last two cycles select among constant compares, and the
  // late allocation only selects between the two results. A new limit reaches port_ok three cycles after
  // it is written, which the configuration unit covers by holding admission.
  logic [7:0][12:0] limit_room;          // cell_limit - 64, signed
  logic [7:0][12:0] room_late;           // limit_room - port_cells, one cycle old
  logic [7:0]       alloc_q;
  logic [7:0]       fr_hit_q;
  logic [7:0]       seg_hit_q;
  logic [7:0][12:0] cells_base;
  logic [7:0][1:0][4:0] above;           // room_late at least k - 2, or k - 66 with a segment free
  logic [7:0][2:0]  gain;                // frees less the earlier allocation, plus two
  logic [7:0]       group;
  logic [7:0]       fits_now;
  logic [7:0]       fits_after;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_q <= '0;
      fr_hit_q <= '0;
      seg_hit_q <= '0;
      for (int p = 0; p < 8; p++) begin
        limit_room[p] <= 13'd192;
        room_late[p] <= 13'd192;
      end
    end else begin
      alloc_q <= alloc;
      fr_hit_q <= fr_hit;
      seg_hit_q <= seg_hit;
      for (int p = 0; p < 8; p++) begin
        limit_room[p] <= {1'b0, cell_limit[p]} - 13'd64;
        room_late[p] <= limit_room[p] - {1'b0, port_cells[p]};
      end
    end
  end

  // The change is small, so the room is compared with every threshold it can need, and the registered
  // changes only select among the results. A constant compare is much shallower than an addition.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      cells_base[p] = {1'b0, port_cells[p]} - {12'd0, fr_hit[p]} - (seg_hit[p] ? 13'd64 : 13'd0);
      for (int k = 0; k < 5; k++) begin
        above[p][0][k] = $signed(room_late[p]) >= $signed(13'(k - 2));
        above[p][1][k] = $signed(room_late[p]) >= $signed(13'(k - 66));
      end
      gain[p] = 3'd2 + {2'd0, fr_hit[p]} + {2'd0, fr_hit_q[p]} - {2'd0, alloc_q[p]};
      group[p] = seg_hit[p] | seg_hit_q[p];
      fits_now[p] = above[p][group[p]][3'd4 - gain[p]];
      fits_after[p] = above[p][group[p]][3'd5 - gain[p]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_cells <= '0;
      port_ok <= '0;
      free_ok <= 1'b0;
      init_ok <= 1'b0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        port_cells[p] <= alloc[p] ? (cells_base[p][11:0] + 12'd1) : cells_base[p][11:0];
        port_ok[p] <= alloc[p] ? fits_after[p] : fits_now[p];
      end
      free_ok <= cell_go ? (free_cells >= 12'd65) : (free_cells >= 12'd64);
      init_ok <= link_init_done & (&qs_init_done);
    end
  end

  // RESPONSE CREDITS
  // A configuration beat takes the credits of its whole answer in the cycle it is accepted, and ready
  // falls after any cycle that leaves fewer than four. Returns of that cycle are not counted.
  logic         credits_left;

  assign reserve_valid = ing_valid & ready_q & ing_sop & ing_cfg;
  assign reserve_four = ing_data[3:1] == 3'b010;
  assign credits_left = ~reserve_valid ? (cfg_credits >= 4'd4) : reserve_four ? (cfg_credits >= 4'd8) : (cfg_credits >= 4'd5);

  // READY
  // Two beats can be on their way when ready is decided, so the buffer must hold at most one.
  logic         ready_next;

  assign ready_next = init_ok
                    & (buf_count <= 2'd1)
                    & credits_left
                    & (state != ST_SEG)
                    & ~over_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) reserve_valid |-> cfg_credits >= (reserve_four ? 4'd4 : 4'd1));
  assert property (@(posedge clk) disable iff (rst) write_retry |-> !cell_go);
  assert property (@(posedge clk) disable iff (rst) buf_push |-> buf_count != 2'd3);
  assert property (@(posedge clk) disable iff (rst) push_a |-> dwq_count <= 3'd2);
  assert property (@(posedge clk) disable iff (rst) enq_push |-> enq_count != 3'd4);
  assert property (@(posedge clk) disable iff (rst) cells_base[cur_port][12] == 1'b0);
  assert property (@(posedge clk) disable iff (rst) !(seg_hit_q != '0 && seg_hit != '0));

endmodule
