// Dequeue lane: deficit round-robin, six-cycle cell loop and frame filling for its served ports.
module dqe_lane #(
  parameter int PPL = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  test_mode,          // scan is inserted in the layout
  input  logic                  scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  // QUEUE STATE PER SERVED PORT
  output logic [PPL-1:0]        lr_req,
  output logic [PPL-1:0]        lr_rmw,
  output logic [PPL-1:0][6:0]   lr_queue,
  input  logic [PPL-1:0]        lr_grant,
  input  logic [PPL-1:0]        lr_valid,
  input  logic [PPL-1:0][63:0]  lr_a,
  input  logic [PPL-1:0][63:0]  lr_b,
  output logic [PPL-1:0]        lw_req,
  output logic [PPL-1:0][6:0]   lw_queue,
  output logic [PPL-1:0][63:0]  lw_a,
  output logic [PPL-1:0][63:0]  lw_b,
  input  logic [PPL-1:0]        ln_valid,
  input  logic [PPL-1:0][10:0]  ln_cell,
  input  logic [PPL-1:0][10:0]  ln_next,
  input  logic [PPL-1:0][127:0] active,

  // FRAMES AND PORT FIFOS
  input  logic [PPL-1:0][17:0]  frame_bytes,
  input  logic [PPL-1:0]        restart_req,
  output logic [PPL-1:0]        restart_stop,
  output logic [PPL-1:0]        fw_valid,
  output logic [PPL-1:0][63:0]  fw_data,
  output logic [PPL-1:0]        fw_flag,
  input  logic [PPL-1:0][4:0]   fw_free,

  // BANK READS
  output logic [7:0]            rd_req,
  output logic [7:0]            rd_row,
  input  logic [7:0]            rd_grant,
  input  logic [7:0]            rd_valid,
  input  logic [7:0][255:0]     rd_data,

  // DESCRIPTOR READS
  output logic                  dr_req,
  output logic [10:0]           dr_cell,
  input  logic                  dr_grant,
  input  logic                  dr_valid,
  input  logic [33:0]           dr_word,

  // FREES
  output logic                  fr_req,
  output logic [10:0]           fr_cell,
  output logic                  fr_port,
  input  logic                  fr_grant
);

  // TYPES
  typedef logic [0:0] port_t;

  localparam int CES = 3;                   // command entries
  typedef logic [1:0] ce_t;

  typedef struct packed {
    logic        nonext;                    // taken from tail fields, next unknown
    logic [10:0] next;
    logic        last;
    logic [21:0] fields;
  } word_t;

  typedef struct packed {
    logic        rmw;                       // queue-state read-modify-write
    logic        cmd;                       // fragmenter command
    logic        read;                      // payload read
    logic [6:0]  qid;
    logic [10:0] cellid;
    logic [4:0]  off;
    logic        hdr;
    logic        first;
    logic        lf;
    logic [11:0] frag;                      // fragment bytes still to send
    logic [13:0] pli;
    logic [5:0]  zero;
    logic [17:0] space;                     // frame bytes after the header
    logic        pkt_start;
    logic        vstart;
    logic [11:0] len;
    logic [5:0]  n;
    logic        pad;
    logic        cell_done;
    logic        pkt_done;
  } act_t;

  typedef struct packed {
    logic        lf;
    logic        none;
    logic [17:0] space;
    logic [11:0] frag;
  } fit_t;

  typedef struct packed {
    logic        first;
    logic        hdr;
    logic [13:0] pli;
    logic [1:0]  key;
    logic [15:0] pid;
    logic        lf;
    logic [5:0]  len;
    logic [4:0]  off;
    logic        pad;
    logic [5:0]  zero;
  } cmd_t;

  localparam logic [1:0] DR_LOOK = 2'd0;
  localparam logic [1:0] DR_REFETCH = 2'd1;
  localparam logic [1:0] DR_PREFETCH = 2'd2;

  // FRAME FIT
  // S8 is the frame space less the header and P the remainder rounded up to 4. L is the largest
  // multiple of 4 within min(P, S8) that does not leave exactly 4 bytes. In words of 4 bytes,
  // t = S8/4 - (P/4 - 1): P fits when t >= 1, and t = 2 would leave 4 bytes.
  function automatic fit_t frame_fit(input logic [15:0] s4, input logic [11:0] len_m1);
    logic [9:0]  q;
    logic [16:0] t;
    logic        pos;
    logic        two;
    logic [15:0] l4;
    q = len_m1[11:2];
    t = {1'b0, s4} - {7'd0, q};
    pos = !t[16] && t != 17'd0;
    two = t == 17'd2;
    l4 = pos ? (two ? {6'd0, q} : {6'd0, q} + 16'd1) : s4;
    frame_fit.lf = pos && !two;
    frame_fit.none = s4 == 16'd0 || (s4 == 16'd2 && q == 10'd0);
    frame_fit.space = {l4, 2'b00};
    frame_fit.frag = frame_fit.lf ? len_m1 + 12'd1 : {l4[9:0], 2'b00};
  endfunction

  function automatic logic [11:0] word_len_m1(input logic last, input logic [10:0] length_field);
    word_len_m1 = last ? {7'd0, length_field[9:5]} : {1'b0, length_field};
  endfunction

  // A word taken from tail fields gets its next cell from the port's last link write, when that links its cell.
  function automatic word_t linked(input word_t w, input logic [10:0] cell_id, input logic on, input logic [10:0] link_cell,
                                   input logic [10:0] link_next);
    linked = w;
    if (on && w.nonext && cell_id == link_cell) begin
      linked.nonext = 1'b0;
      linked.next = link_next;
    end
  endfunction

  // An XGEM frame header: a fragment of the packet, or an idle frame filling the frame when no
  // payload fits.
  function automatic act_t open_frame(input act_t base, input fit_t f, input logic [17:0] space8);
    open_frame = base;
    open_frame.cmd = 1'b1;
    open_frame.hdr = 1'b1;
    if (f.none) begin
      open_frame.pli = space8[13:0];
      open_frame.zero = space8[5:0];
      open_frame.space = space8;
    end else begin
      open_frame.rmw = 1'b1;
      open_frame.read = 1'b1;
      open_frame.lf = f.lf;
      open_frame.frag = f.frag;
      open_frame.pli = {2'd0, f.frag};
      open_frame.space = f.space;
    end
  endfunction

  // PER-PORT STATE
  logic [PPL-1:0]        v_on;              // a queue has been visited
  logic [PPL-1:0]        v_first;           // next queue-state access starts the visit
  logic [PPL-1:0]        q_empty;           // visit queue emptied
  logic [PPL-1:0]        q_gone;            // and its last write is out
  logic [PPL-1:0][6:0]   vq;
  logic [PPL-1:0][16:0]  deficit;
  logic [PPL-1:0][1:0]   la_gen;
  logic [PPL-1:0][10:0]  hd_cell;           // cell holding the next byte
  logic [PPL-1:0][11:0]  hd_len;            // length - 1 of a packet starting at hd_cell
  word_t [PPL-1:0]       hd_w;
  word_t [PPL-1:0]       la_w;              // word of hd_w.next
  logic [PPL-1:0]        la_valid;
  logic [PPL-1:0]        la_pend;
  word_t [PPL-1:0]       lb_w;              // word of la_w.next
  logic [PPL-1:0]        lb_valid;
  logic [PPL-1:0]        lb_pend;
  logic [PPL-1:0]        at_ok;             // at_tail holds the visit queue's latest tail
  logic [PPL-1:0][10:0]  at_tail;
  logic [PPL-1:0][21:0]  at_fields;
  word_t [PPL-1:0]       tail_word;         // word of at_tail
  logic [PPL-1:0]        rf_pend;
  logic [PPL-1:0]        rf_stale;          // the head advanced while its refetch was out
  logic [PPL-1:0]        hd_miss;           // the head advanced before its word arrived
  logic [PPL-1:0]        hd_pend;           // and that word is on its way
  logic [PPL-1:0]        pk_on;             // packet in progress (cut context)
  logic [PPL-1:0]        pk_drop;
  logic [PPL-1:0]        fr_lf;
  logic [PPL-1:0][11:0]  pk_left;
  logic [PPL-1:0][11:0]  pk_left_m1;
  logic [PPL-1:0][11:0]  fr_left;
  logic [PPL-1:0][4:0]   pk_off;
  logic [PPL-1:0][10:0]  pk_sent;
  logic [PPL-1:0][15:0]  pk_pid;
  logic [PPL-1:0][1:0]   pk_key;
  logic [PPL-1:0][17:0]  s8;
  logic [PPL-1:0][17:0]  fb8;               // frame_bytes less the header
  logic [PPL-1:0][17:0]  s_left;
  logic [PPL-1:0]        f_new;
  logic [PPL-1:0]        f_load;
  act_t [PPL-1:0]        act;
  logic [PPL-1:0]        act_valid;         // planned, not started
  logic [PPL-1:0]        act_s2;
  logic [PPL-1:0]        act_s3;
  logic [PPL-1:0]        rs;
  logic [PPL-1:0][3:0]   rs_cnt;
  logic [PPL-1:0]        la_arrive;         // look-ahead word arrives
  logic [PPL-1:0]        lf_shift;          // cell step moves the look-ahead words
  logic [PPL-1:0]        lf_switch;         // queue switch replaces them
  logic [PPL-1:0]        rf_arrive;
  logic [PPL-1:0]        rf_done;           // a refetch returns, possibly for a replaced visit
  word_t                 dr_w;

  // SLOT STATE
  logic                  sl_on;
  port_t                 sl_port;
  logic [2:0]            ph;
  logic                  sl_cmd;            // slot owns a command entry
  ce_t                   sl_ce;
  logic [PPL-1:0]        got_lr;
  logic [PPL-1:0]        got_a;
  logic [PPL-1:0]        rq_on;             // the RMW read of the port's action is requested
  logic [PPL-1:0]        rq_live;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]           ra;                // spare and offset bits unused
  logic [63:0]           rb;
  logic [PPL-1:0][44:0]  early_a;           // queue state that arrived ahead of the slot, used fields
  logic [PPL-1:0][62:0]  early_b;
  /* verilator lint_on UNUSEDSIGNAL */
  port_t                 last_port;

  // REQUEST REGISTERS
  logic [PPL-1:0]        lr_req_r;
  logic [PPL-1:0]        lr_rmw_r;
  logic [PPL-1:0][6:0]   lr_queue_r;
  logic [PPL-1:0][2:0]   lt_valid;
  logic [PPL-1:0][2:0]   lt_rmw;
  logic [PPL-1:0]        lw_req_r;
  logic [7:0]            rd_req_r;
  logic [7:0]            rd_row_r;
  logic [2:0]            rt_valid;
  ce_t [2:0]             rt_ce;
  ce_t                   rd_ce_r;           // command entry of the pending read
  logic                  dr_req_r;
  logic [10:0]           dr_cell_r;
  logic [1:0]            dr_kind_r;
  port_t                 dr_port_r;
  logic [1:0]            dr_gen_r;
  logic [2:0]            dt_valid;
  logic [2:0][1:0]       dt_kind;
  logic [2:0]            dt_port;
  logic [2:0][1:0]       dt_gen;
  logic [1:0]            fr_valid;          // two frees wait for the link manager
  logic [1:0][10:0]      fr_cells;
  port_t [1:0]           fr_ports;

  // COMMAND ENTRIES
  logic [CES-1:0]        ce_valid;
  logic [CES-1:0]        ce_loaded;
  logic [CES-1:0]        ce_void;
  logic [CES-1:0]        ce_need;
  logic [CES-1:0]        ce_got;
  port_t [CES-1:0]       ce_port;
  cmd_t [CES-1:0]        ce_cmd;
  logic [CES-1:0][255:0] ce_data;
  ce_t                   ce_act;            // entry of the command that the fragmenter writes
  logic                  ce_act_on;
  logic [PPL-1:0]        id_valid;          // per port: an idle frame, ahead of its data commands
  logic [PPL-1:0]        id_first;
  logic [PPL-1:0][13:0]  id_pli;
  logic [PPL-1:0][5:0]   id_zero;
  logic [PPL-1:0]        id_eng;            // per port: the idle frame goes to the idle frame writer
  logic [PPL-1:0]        id_take;
  logic [PPL-1:0]        id_aligned;
  logic [PPL-1:0][1:0]   ce_count;          // per port: commands held, at most two
  ce_t [PPL-1:0]         ce_first;          // per port: entry of its oldest command
  ce_t [PPL-1:0]         ce_second;
  port_t                 ce_show_port;
  ce_t                   ce_rd;             // entry shown to the fragmenter
  logic [PPL-1:0]        ce_open;           // the port may take a command entry
  ce_t                   ce_at;             // entry of this cycle's allocation
  ce_t                   ce_start_at;       // entry of a starting slot

  // PREFETCH OUTPUTS
  logic [PPL-1:0]        pf_read_want;
  logic [PPL-1:0][6:0]   pf_read_queue;
  logic [PPL-1:0]        pf_read_take;
  logic [PPL-1:0]        pf_a_valid;
  logic [PPL-1:0]        pf_word_want;
  logic [PPL-1:0][10:0]  pf_word_cell;
  logic [PPL-1:0]        pf_word_take;
  logic [PPL-1:0]        pf_word_valid;
  logic [PPL-1:0]        pf_ready;
  logic [PPL-1:0][6:0]   pf_queue;
  logic [PPL-1:0][10:0]  pf_head;
  word_t [PPL-1:0]       pf_first;
  logic [PPL-1:0][11:0]  pf_len;
  logic [PPL-1:0]        pf_second_valid;
  word_t [PPL-1:0]       pf_second;
  logic [PPL-1:0]        pf_pop;
  logic [PPL-1:0]        pf_none;
  logic [PPL-1:0]        pf_wrap;
  logic [PPL-1:0]        visit_hold;

  // FRAGMENTER COMMAND
  logic                  fc_valid;
  logic                  fc_ready;
  port_t                 fc_port;
  cmd_t                  fc;
  logic                  fc_end;
  logic [255:0]          run_cell;
  logic [PPL-1:0]        drop;

  // PLANNER
  port_t                 pp;
  logic                  plan_en;
  logic                  pl_ok;
  logic                  pl_switch;
  logic                  pl_revisit;
  act_t                  pl;
  logic                  in_visit;
  logic                  fits;
  logic [11:0]           hd_len_m1;
  logic [11:0]           pf_len_m1;
  fit_t                  fit_rm;
  fit_t                  fit_hd;
  fit_t                  fit_pf;
  logic [17:0]           idle_zero;
  logic                  slot_free;

  assign slot_free = !sl_on || ph == 3'd5;

  // Port room: the fragmenter takes a command when six words and the two still in flight fit.
  logic [PPL-1:0]        room;

  always_comb begin
    for (int j = 0; j < PPL; j++) begin
      room[j] = PPL == 1 || fw_free[j] >= 5'd8;
    end
  end

  // Planner port: the port of the ending slot, else a port with no action, no slot and room at its
  // FIFO, the port after the last planned one first. A port that waits for its frame start is
  // skipped, so the other port keeps its slots.
  port_t                 plan_last;
  port_t                 cand;

  always_comb begin
    pp = sl_port;
    plan_en = 1'b0;
    cand = port_t'(0);
    if (sl_on && ph == 3'd5) begin
      plan_en = !act_valid[sl_port];
    end else begin
      for (int k = PPL; k >= 1; k--) begin
        cand = port_t'((int'(plan_last) + k) % PPL);
        if (!act_valid[cand] && !(sl_on && sl_port == cand) && room[cand]) begin
          pp = cand;
          plan_en = 1'b1;
        end
      end
    end
  end

  always_comb begin
    in_visit = v_on[pp] && !q_empty[pp];
    hd_len_m1 = hd_len[pp];
    pf_len_m1 = pf_len[pp];
    fits = {5'd0, hd_len_m1} < deficit[pp];
    fit_rm = frame_fit(s8[pp][17:2], pk_left_m1[pp]);
    fit_hd = frame_fit(s8[pp][17:2], hd_len_m1);
    fit_pf = frame_fit(s8[pp][17:2], pf_len_m1);
    idle_zero = s8[pp] <= 18'd40 ? s8[pp] : 18'd32;

    pl = '0;
    pl_ok = 1'b0;
    pl_switch = 1'b0;
    pl_revisit = 1'b0;
    pl.qid = vq[pp];
    pl.cellid = hd_cell[pp];
    pl.off = pk_off[pp];
    pl.lf = 1'b1;

    if (!plan_en || f_load[pp] || act_s2[pp] || act_s3[pp] || hd_miss[pp]) begin
      pl_ok = 1'b0;
    end else if (pk_drop[pp]) begin
      // drop the rest of the cut or unfinished packet
      pl_ok = 1'b1;
      pl.rmw = 1'b1;
      pl.frag = pk_left[pp];
    end else if (rs[pp]) begin
      pl_ok = 1'b0;
    end else if (pk_on[pp] && fr_left[pp] != 12'd0) begin
      // fragment continues in the next cell
      pl_ok = 1'b1;
      pl.rmw = 1'b1;
      pl.cmd = 1'b1;
      pl.read = 1'b1;
      pl.lf = fr_lf[pp];
      pl.frag = fr_left[pp];
    end else if (pk_on[pp]) begin
      // remainder of a cut packet opens the frame
      pl_ok = 1'b1;
      pl = open_frame(pl, fit_rm, s8[pp]);
    end else if (in_visit && (v_first[pp] || fits)) begin
      // next packet of the visit
      pl_ok = 1'b1;
      pl.off = 5'd0;
      pl = open_frame(pl, fit_hd, s8[pp]);
      pl.pkt_start = !fit_hd.none;
      pl.vstart = v_first[pp];
      pl.len = hd_len_m1 + 12'd1;
    end else if (pf_ready[pp]) begin
      // first packet of the next active queue
      pl_ok = 1'b1;
      pl_switch = 1'b1;
      pl.qid = pf_queue[pp];
      pl.cellid = pf_head[pp];
      pl.off = 5'd0;
      pl = open_frame(pl, fit_pf, s8[pp]);
      pl.pkt_start = !fit_pf.none;
      pl.vstart = 1'b1;
      pl.len = pf_len_m1 + 12'd1;
    end else if (in_visit && pf_wrap[pp]) begin
      // the visit queue is the only active one: a new visit of it
      pl_ok = 1'b1;
      pl_revisit = 1'b1;
      pl.off = 5'd0;
      pl = open_frame(pl, fit_hd, s8[pp]);
      pl.pkt_start = !fit_hd.none;
      pl.vstart = 1'b1;
      pl.len = hd_len_m1 + 12'd1;
    end else if (!in_visit && pf_none[pp]) begin
      // nothing eligible
      pl_ok = 1'b1;
      pl.cmd = 1'b1;
      pl.hdr = 1'b1;
      pl.pli = idle_zero[13:0];
      pl.zero = idle_zero[5:0];
      pl.space = idle_zero;
    end
    pl.first = f_new[pp] && pl.hdr;
  end

  // SLOT START
  logic                  can_plan;
  logic [PPL-1:0]        can_act;
  logic                  start;
  logic                  start_plan;
  port_t                 start_port;
  /* verilator lint_off UNUSEDSIGNAL */
  act_t                  sa;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  sa_rs;
  logic                  take_plan;
  logic                  store_plan;
  logic                  pl_idle;
  logic                  idle_take;

  function automatic logic startable(input logic cmd, input logic read, input logic lr_busy, input logic port_room, input logic port_open, input logic early_on);
    startable = !lr_busy && (port_room || early_on) && (!cmd || port_open) && (!read || rd_req_r == 8'd0);
  endfunction

  always_comb begin
    for (int j = 0; j < PPL; j++) begin
      can_act[j] = slot_free && act_valid[j] && startable(act[j].cmd, act[j].read, lr_req_r[j] && !rq_live[j], room[j], ce_open[j], rq_live[j]);
    end
    // idle frames go straight to a command entry, beside the other port's slot
    pl_idle = pl.cmd && !pl.rmw;
    can_plan = slot_free && pl_ok && !pl_idle && startable(pl.cmd, pl.read, lr_req_r[pp], room[pp], ce_open[pp], 1'b0);

    start = 1'b0;
    start_plan = 1'b0;
    start_port = pp;
    // alternate ports: the other port's waiting action first
    for (int j = 0; j < PPL; j++) begin
      if (can_act[j] && !start && port_t'(j) == port_t'(last_port + port_t'(PPL - 1))) begin
        start = 1'b1;
        start_port = port_t'(j);
      end
    end
    if (!start && can_plan) begin
      start = 1'b1;
      start_plan = 1'b1;
      start_port = pp;
    end
    for (int j = 0; j < PPL; j++) begin
      if (can_act[j] && !start) begin
        start = 1'b1;
        start_port = port_t'(j);
      end
    end

    sa = start_plan ? pl : act[start_port];
    sa_rs = rs[start_port];
    // An idle frame waits for its port's last command to leave, so that it never holds a pool entry
    // that a busy port needs.
    idle_take = pl_ok && pl_idle && room[pp] && !id_valid[pp] && ce_count[pp] == 2'd0;
    take_plan = pl_ok && (pl_idle ? idle_take : start_plan || !act_valid[pp]);
    store_plan = take_plan && !start_plan && !pl_idle;

  end

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_last <= port_t'(0);
    end else if (take_plan) begin
      plan_last <= pp;
    end
  end

  // CELL STEP
  port_t                 c;
  /* verilator lint_off UNUSEDSIGNAL */
  act_t                  x;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0]           ra_head;
  logic [10:0]           ra_tail;
  logic [21:0]           ra_tf;
  logic [16:0]           rb_def;
  logic [15:0]           rb_quantum;
  logic [1:0]            rb_key;
  logic [11:0]           rb_cells;
  logic [15:0]           rb_drops;
  logic                  tail_hit;
  logic                  emptied;
  logic                  refetch;
  logic                  adv;
  logic                  need_la;           // Port-ID bits of the second word
  logic                  post_rf;
  logic                  comp_go;
  logic [16:0]           deficit_base;
  logic [16:0]           deficit_new;
  logic [15:0]           pid_new;
  cmd_t                  cmd_new;

  assign c = sl_port;

  always_comb begin
    x = act[c];
    ra_head = ra[10:0];
    ra_tail = ra[21:11];
    ra_tf = ra[54:33];
    rb_def = rb[16:0];
    rb_quantum = rb[32:17];
    rb_key = rb[34:33];
    rb_cells = rb[46:35];
    rb_drops = rb[62:47];

    tail_hit = ra_tail == hd_cell[c];
    emptied = x.cell_done && hd_w[c].nonext && tail_hit;
    refetch = x.cell_done && hd_w[c].nonext && !tail_hit;
    adv = x.cell_done && !emptied;
    need_la = x.cmd && x.pkt_start && !hd_w[c].last;

    // a word taken from tail fields is read again once a link shows; the look-ahead fetcher then
    // brings the word after it
    post_rf = 1'b0;
    comp_go = 1'b0;
    if (sl_on && ph == 3'd4) begin
      if (refetch) begin
        post_rf = !rf_pend[c] && !dr_req_r;
      end else if (!(need_la && !la_valid[c]) && !(x.cell_done && fr_valid[1]) && rd_req_r == 8'd0) begin
        // the payload read must be granted before its cell is freed
        comp_go = 1'b1;
      end
    end

    deficit_base = x.vstart ? rb_def : deficit[c];
    deficit_new = deficit_base + (x.vstart ? {1'b0, rb_quantum} : 17'd0) - (x.pkt_start ? {5'd0, x.len} : 17'd0);

    pid_new = pk_pid[c];
    if (x.pkt_start) begin
      pid_new = hd_w[c].last ? hd_w[c].fields[15:0] : {la_w[c].fields[4:0], hd_w[c].fields[10:0]};
    end

    cmd_new.first = x.first;
    cmd_new.hdr = x.hdr;
    cmd_new.pli = x.pli;
    cmd_new.key = x.pkt_start ? rb_key : pk_key[c];
    cmd_new.pid = pid_new;
    cmd_new.lf = x.lf;
    cmd_new.len = x.n;
    cmd_new.off = x.off;
    cmd_new.pad = x.pad;
    cmd_new.zero = 6'd0;
  end

  // LOOK-AHEAD FETCHER
  // Word i+1 is fetched once word i is known, checked against the latest tail of the visit queue.
  // A read of a cell that was not the tail at that queue-state read sees its final word.
  logic [PPL-1:0]        lf_want_h;
  logic [PPL-1:0]        lf_want_a;
  logic [PPL-1:0]        lf_want_b;
  logic [PPL-1:0][10:0]  lf_cell;
  logic [PPL-1:0]        lf_hit;
  logic                  lf_post;
  port_t                 lf_port;
  logic                  comp_post;
  logic [PPL-1:0]        rf_want;
  logic                  rf_post;
  port_t                 rf_port;

  // The fetcher sees registered state only. A word it brings for lb during a cell step belongs to
  // la after the shift, and one posted in the cycle of a queue switch returns with a stale tag. The
  // head word goes out without at_ok: the cell step that moved the head ran on a fresh read, so the new
  // head is the recorded tail or has its word in memory, and the port plans nothing until it is there.
  // A head word taken from tail fields is read again as soon as a queue-state read shows a later
  // tail, so that the cell step rarely waits for it.
  always_comb begin
    rf_post = 1'b0;
    rf_port = port_t'(0);
    for (int j = 0; j < PPL; j++) begin
      rf_want[j] = at_ok[j] && v_on[j] && !q_empty[j] && !hd_miss[j] && hd_w[j].nonext && at_tail[j] != hd_cell[j] && !rf_pend[j];
      if (rf_want[j] && !rf_post && !post_rf && !dr_req_r) begin
        rf_post = 1'b1;
        rf_port = port_t'(j);
      end
    end
  end

  always_comb begin
    lf_post = 1'b0;
    lf_port = port_t'(0);
    for (int j = 0; j < PPL; j++) begin
      lf_want_h[j] = v_on[j] && !q_empty[j] && hd_miss[j] && !hd_pend[j];
      lf_want_a[j] = at_ok[j] && v_on[j] && !q_empty[j] && !hd_miss[j] && !hd_w[j].nonext && !la_valid[j] && !la_pend[j];
      lf_want_b[j] = at_ok[j] && v_on[j] && !q_empty[j] && !hd_miss[j] && la_valid[j] && !la_w[j].nonext && !lb_valid[j] && !lb_pend[j];
      lf_cell[j] = lf_want_h[j] ? hd_cell[j] : lf_want_a[j] ? hd_w[j].next : la_w[j].next;
      lf_hit[j] = lf_cell[j] == at_tail[j];
    end
    for (int j = 0; j < PPL; j++) begin
      if ((lf_want_h[j] || lf_want_a[j] || lf_want_b[j]) && !lf_hit[j] && !lf_post && !post_rf && !rf_post && !dr_req_r) begin
        lf_post = 1'b1;
        lf_port = port_t'(j);
      end
    end
    comp_post = post_rf || rf_post || lf_post;
  end

  // SLOT SEQUENCE
  // ph 0 waits for the queue-state grant, A and B arrive in ph 3, the cell step runs in ph 4 and the
  // write-back leaves in ph 5, where the next slot is planned and started.
  logic                  lr_rmw_grant;
  logic                  a_arrive;
  logic [PPL-1:0]        rmw_grant;
  logic [PPL-1:0]        rmw_arrive;
  logic [PPL-1:0]        early;

  // EARLY QUEUE-STATE READ
  // With two ports the RMW read of a port's stored action is requested while the other port's
  // slot runs. An enqueue holding the queue's interlock then delays it by up to four cycles at no
  // cost to the slot. The read locks the queue until the slot's write, so it is made only for an
  // action that will start at the next free slot.
  always_comb begin
    for (int j = 0; j < PPL; j++) begin
      rmw_grant[j] = lr_req_r[j] && lr_rmw_r[j] && lr_grant[j];
      rmw_arrive[j] = lr_valid[j] && lt_valid[j][2] && lt_rmw[j][2];
      rq_live[j] = rq_on[j] && !(sl_on && ph == 3'd5 && c == port_t'(j));
      early[j] = PPL > 1 && act_valid[j] && !rq_on[j] && !lr_req_r[j] && !(sl_on && sl_port == port_t'(j)) && room[j] && (!act[j].cmd || ce_open[j]) && !(start && start_port == port_t'(j));
    end
  end

  assign lr_rmw_grant = rmw_grant[c];
  assign a_arrive = rmw_arrive[c];

  always_ff @(posedge clk) begin
    if (rst) begin
      sl_on <= 1'b0;
      ph <= 3'd0;
      got_lr <= '0;
      got_a <= '0;
      rq_on <= '0;
      sl_cmd <= 1'b0;
      sl_port <= port_t'(0);
      sl_ce <= '0;
      last_port <= port_t'(0);
    end else begin
      for (int j = 0; j < PPL; j++) begin
        if (sl_on && ph == 3'd5 && c == port_t'(j)) begin
          got_lr[j] <= 1'b0;
          got_a[j] <= 1'b0;
          rq_on[j] <= 1'b0;
        end else begin
          if (rmw_grant[j]) begin
            got_lr[j] <= 1'b1;
          end
          if (rmw_arrive[j]) begin
            got_a[j] <= 1'b1;
          end
        end
        if (early[j] || (start && start_port == port_t'(j))) begin
          rq_on[j] <= 1'b1;
        end
      end
      if (sl_on) begin
        case (ph)
          3'd0: begin
            if (got_lr[c] || lr_rmw_grant) begin
              ph <= 3'd1;
            end
          end
          3'd1: ph <= 3'd2;
          3'd2: ph <= 3'd3;
          3'd3: begin
            if (got_a[c] || a_arrive) begin
              ph <= 3'd4;
            end
          end
          3'd4: begin
            if (comp_go) begin
              ph <= 3'd5;
            end
          end
          default: begin
            sl_on <= 1'b0;
          end
        endcase
      end
      if (start) begin
        sl_on <= 1'b1;
        sl_port <= start_port;
        last_port <= start_port;
        ph <= 3'd0;
        sl_cmd <= sa.cmd && !sa_rs;
        sl_ce <= ce_start_at;
      end
    end
  end

  // The slot's copy is loaded in ph 3, so the cell step reads it without a port select.
  always_ff @(posedge clk) begin
    for (int j = 0; j < PPL; j++) begin
      if (rmw_arrive[j]) begin
        early_a[j] <= {lr_a[j][55:33], lr_a[j][21:0]};
        early_b[j] <= lr_b[j][62:0];
      end
    end
    if (a_arrive) begin
      ra <= lr_a[c];
      rb <= lr_b[c];
    end else if (sl_on && ph == 3'd3) begin
      ra <= {8'd0, early_a[c][44:22], 11'd0, early_a[c][21:0]};
      rb <= {1'b0, early_b[c]};
    end
  end

  // PER-PORT STATE UPDATES

  assign dr_w = {1'b0, dr_word};

  always_comb begin
    for (int j = 0; j < PPL; j++) begin
      lf_shift[j] = comp_go && adv && c == port_t'(j);
      lf_switch[j] = take_plan && pl_switch && pp == port_t'(j);
      la_arrive[j] = dr_valid && dt_valid[2] && dt_kind[2] == DR_LOOK && dt_port[2] == 1'(j) && dt_gen[2] == la_gen[j];
      rf_done[j] = dr_valid && dt_valid[2] && dt_kind[2] == DR_REFETCH && dt_port[2] == 1'(j);
      rf_arrive[j] = rf_done[j] && dt_gen[2] == la_gen[j] && !rf_stale[j] && !lf_shift[j];
      pf_word_valid[j] = dr_valid && dt_valid[2] && dt_kind[2] == DR_PREFETCH && dt_port[2] == 1'(j);
    end
  end

  // control flops
  always_ff @(posedge clk) begin
    if (rst) begin
      v_on <= '0;
      v_first <= '0;
      q_empty <= '0;
      q_gone <= '0;
      la_valid <= '0;
      la_pend <= '0;
      lb_valid <= '0;
      lb_pend <= '0;
      at_ok <= '0;
      rf_pend <= '0;
      rf_stale <= '0;
      hd_miss <= '0;
      hd_pend <= '0;
      pk_on <= '0;
      pk_drop <= '0;
      f_new <= '0;
      f_load <= '1;
      act_valid <= '0;
      act_s2 <= '0;
      act_s3 <= '0;
      rs <= '0;
      rs_cnt <= '0;
      la_gen <= '0;
    end else begin
      for (int j = 0; j < PPL; j++) begin
        // the emptied queue is released once its last write is out, unless a switch replaces it
        if (sl_on && ph == 3'd5 && c == port_t'(j) && q_empty[j]) begin
          q_gone[j] <= 1'b1;
        end

        // plan commit
        if (take_plan && pp == port_t'(j)) begin
          act_s2[j] <= 1'b1;
          act_valid[j] <= store_plan;
          if (pl.hdr) begin
            f_new[j] <= 1'b0;
          end
          if (pl.pkt_start) begin
            pk_on[j] <= 1'b1;
          end
          if (pl_switch) begin
            v_on[j] <= 1'b1;
            v_first[j] <= 1'b1;
            q_empty[j] <= 1'b0;
            q_gone[j] <= 1'b0;
            la_valid[j] <= pf_second_valid[j];
            la_pend[j] <= 1'b0;
            lb_valid[j] <= 1'b0;
            lb_pend[j] <= 1'b0;
            at_ok[j] <= 1'b0;
            hd_miss[j] <= 1'b0;
            hd_pend[j] <= 1'b0;
            la_gen[j] <= la_gen[j] + 2'd1;
          end
          if (pl_revisit) begin
            v_first[j] <= 1'b1;
          end
        end
        if (start && !start_plan && start_port == port_t'(j)) begin
          act_valid[j] <= 1'b0;
        end

        // stage 2 then stage 3 of a committed action
        if (act_s2[j]) begin
          act_s2[j] <= 1'b0;
          act_s3[j] <= 1'b1;
        end
        if (act_s3[j]) begin
          act_s3[j] <= 1'b0;
          if (act[j].rmw) begin
            pk_on[j] <= !act[j].pkt_done;
            if (act[j].pkt_done) begin
              pk_drop[j] <= 1'b0;
            end
          end
          if (act[j].hdr && s_left[j] == 18'd0) begin
            f_new[j] <= 1'b1;
          end
        end

        // frame start after reset or restart
        if (f_load[j]) begin
          f_load[j] <= 1'b0;
          f_new[j] <= 1'b1;
        end

        // cell step
        if (comp_go && c == port_t'(j)) begin
          if (x.vstart) begin
            v_first[j] <= 1'b0;
          end
          if (emptied) begin
            q_empty[j] <= 1'b1;
          end
          if (adv && la_valid[j]) begin
            la_valid[j] <= lb_valid[j] || (lb_pend[j] && la_arrive[j]) || (lf_want_b[j] && lf_hit[j]);
            la_pend[j] <= (lb_pend[j] && !la_arrive[j]) || (lf_post && lf_port == port_t'(j));
            lb_valid[j] <= 1'b0;
            lb_pend[j] <= 1'b0;
          end
          // Without its word the head advances anyway, and the word is fetched before the port's next
          // plan, so that a late look-ahead does not hold the slot.
          if (adv && !la_valid[j]) begin
            hd_miss[j] <= !(la_pend[j] && la_arrive[j]) && !(lf_want_a[j] && lf_hit[j]);
            hd_pend[j] <= (la_pend[j] && !la_arrive[j]) || (lf_post && lf_port == port_t'(j));
            la_valid[j] <= 1'b0;
            la_pend[j] <= 1'b0;
            lb_valid[j] <= 1'b0;
            lb_pend[j] <= 1'b0;
          end
        end
        if ((post_rf && c == port_t'(j)) || (rf_post && rf_port == port_t'(j))) begin
          rf_pend[j] <= 1'b1;
        end
        if (comp_go && adv && c == port_t'(j) && rf_pend[j]) begin
          rf_stale[j] <= 1'b1;
        end
        if (rf_done[j]) begin
          rf_pend[j] <= 1'b0;
          rf_stale[j] <= 1'b0;
        end
        // look-ahead words
        // A link from the recorded tail means that a later tail exists, which the look-ahead must not pass
        // before the next read of the queue shows it.
        if (rmw_arrive[j]) begin
          at_ok[j] <= 1'b1;
        end else if (ln_valid[j] && ln_cell[j] == at_tail[j]) begin
          at_ok[j] <= 1'b0;
        end
        if (!lf_shift[j] && !lf_switch[j]) begin
          if (lf_want_h[j] && lf_hit[j]) begin
            hd_miss[j] <= 1'b0;
          end else if (lf_want_a[j] && lf_hit[j]) begin
            la_valid[j] <= 1'b1;
          end else if (lf_want_b[j] && lf_hit[j]) begin
            lb_valid[j] <= 1'b1;
          end
          if (lf_post && lf_port == port_t'(j)) begin
            if (lf_want_h[j]) begin
              hd_pend[j] <= 1'b1;
            end else if (lf_want_a[j]) begin
              la_pend[j] <= 1'b1;
            end else begin
              lb_pend[j] <= 1'b1;
            end
          end
        end
        if (la_arrive[j] && !lf_switch[j] && !lf_shift[j]) begin
          if (hd_pend[j]) begin
            hd_miss[j] <= 1'b0;
            hd_pend[j] <= 1'b0;
          end else if (la_pend[j]) begin
            la_valid[j] <= 1'b1;
            la_pend[j] <= 1'b0;
          end else begin
            lb_valid[j] <= 1'b1;
            lb_pend[j] <= 1'b0;
          end
        end
        // The second look-ahead word, taken from tail fields, is fetched again once its cell is no
        // longer the tail. The first is kept, because the cell step waits for it, and is read
        // again as the head word.
        if (rmw_arrive[j] && !lf_switch[j] && !lf_shift[j]) begin
          if (lb_valid[j] && lb_w[j].nonext && la_w[j].next != lr_a[j][21:11]) begin
            lb_valid[j] <= 1'b0;
          end
        end

        // restart
        if (restart_req[j] && !rs[j]) begin
          rs[j] <= 1'b1;
          rs_cnt[j] <= 4'd0;
        end
        if (rs[j]) begin
          if (fw_valid[j]) begin
            rs_cnt[j] <= 4'd0;
          end else if (rs_cnt[j] != 4'd15) begin
            rs_cnt[j] <= rs_cnt[j] + 4'd1;
          end
          if (pk_on[j] && !act_s3[j]) begin
            pk_drop[j] <= 1'b1;
          end
          if (!restart_req[j] && rs_cnt[j] == 4'd15 && !act_valid[j] && !(sl_on && sl_port == port_t'(j))) begin
            rs[j] <= 1'b0;
            f_load[j] <= 1'b1;
          end
        end
      end
    end
  end

  // data registers
  always_comb begin
    for (int j = 0; j < PPL; j++) begin
      tail_word[j] = linked({1'b1, 11'd0, 1'b1, at_fields[j]}, at_tail[j], ln_valid[j], ln_cell[j], ln_next[j]);
    end
  end

  logic [PPL-1:0][5:0]   s2_room;
  logic [PPL-1:0]        s2_fit;
  logic [PPL-1:0][11:0]  s3_r;

  always_comb begin
    for (int j = 0; j < PPL; j++) begin
      s2_room[j] = 6'd32 - {1'b0, act[j].off};
      s2_fit[j] = act[j].frag <= {6'd0, s2_room[j]};
      s3_r[j] = act[j].pkt_start ? act[j].len : pk_left[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < PPL; j++) begin
      // links written behind words taken from tail fields
      hd_w[j] <= linked(hd_w[j], hd_cell[j], ln_valid[j], ln_cell[j], ln_next[j]);
      la_w[j] <= linked(la_w[j], hd_w[j].next, ln_valid[j], ln_cell[j], ln_next[j]);
      lb_w[j] <= linked(lb_w[j], la_w[j].next, ln_valid[j], ln_cell[j], ln_next[j]);

      // plan commit
      if (take_plan && pp == port_t'(j)) begin
        act[j] <= pl;
        if (pl_switch) begin
          vq[j] <= pf_queue[j];
          hd_cell[j] <= pf_head[j];
          hd_len[j] <= pf_len[j];
          hd_w[j] <= linked(pf_first[j], pf_head[j], ln_valid[j], ln_cell[j], ln_next[j]);
          la_w[j] <= linked(pf_second[j], pf_first[j].next, ln_valid[j], ln_cell[j], ln_next[j]);
        end
      end

      // stage 2: bytes of this cell
      if (act_s2[j]) begin
        act[j].n <= s2_fit[j] ? act[j].frag[5:0] : s2_room[j];
        act[j].pad <= s2_fit[j];
        act[j].pkt_done <= s2_fit[j] && act[j].lf;
        act[j].cell_done <= act[j].frag >= {6'd0, s2_room[j]} || (s2_fit[j] && act[j].lf);
        s_left[j] <= s8[j] - act[j].space;
      end

      // stage 3: packet and frame counters
      if (act_s3[j]) begin
        if (act[j].rmw) begin
          pk_left[j] <= s3_r[j] - {6'd0, act[j].n};
          pk_left_m1[j] <= s3_r[j] - {6'd0, act[j].n} - 12'd1;
          fr_left[j] <= act[j].frag - {6'd0, act[j].n};
          pk_off[j] <= act[j].off + act[j].n[4:0];
          pk_sent[j] <= (act[j].pkt_start ? 11'd0 : pk_sent[j]) + {5'd0, act[j].n};
          fr_lf[j] <= act[j].lf;
        end
        if (act[j].hdr) begin
          s8[j] <= s_left[j] == 18'd0 ? fb8[j] : s_left[j] - 18'd8;
        end
      end
      if (f_load[j]) begin
        s8[j] <= fb8[j];
      end
      fb8[j] <= frame_bytes[j] - 18'd8;

      // cell step
      if (comp_go && c == port_t'(j)) begin
        deficit[j] <= deficit_new;
        if (x.pkt_start) begin
          pk_pid[j] <= pid_new;
          pk_key[j] <= rb_key;
        end
        if (adv && !la_valid[j]) begin
          hd_cell[j] <= hd_w[j].next;
          if (la_pend[j] && la_arrive[j]) begin
            hd_len[j] <= word_len_m1(dr_w.last, dr_w.fields[21:11]);
            hd_w[j] <= dr_w;
          end else begin
            hd_len[j] <= word_len_m1(1'b1, at_fields[j][21:11]);
            hd_w[j] <= tail_word[j];
          end
        end
        if (adv && la_valid[j]) begin
          hd_cell[j] <= hd_w[j].next;
          hd_len[j] <= word_len_m1(la_w[j].last, la_w[j].fields[21:11]);
          hd_w[j] <= linked(la_w[j], hd_w[j].next, ln_valid[j], ln_cell[j], ln_next[j]);
          if (lf_want_b[j] && lf_hit[j]) begin
            la_w[j] <= tail_word[j];
          end else if (lb_pend[j] && la_arrive[j]) begin
            la_w[j] <= dr_w;
          end else begin
            la_w[j] <= linked(lb_w[j], la_w[j].next, ln_valid[j], ln_cell[j], ln_next[j]);
          end
        end
      end
      if (rf_arrive[j]) begin
        hd_w[j].next <= dr_w.next;
        hd_w[j].last <= dr_w.last;
        hd_w[j].nonext <= 1'b0;
      end
      if (rmw_arrive[j]) begin
        at_tail[j] <= lr_a[j][21:11];
        at_fields[j] <= lr_a[j][54:33];
      end
      if (!lf_shift[j] && !lf_switch[j]) begin
        if (lf_want_h[j] && lf_hit[j]) begin
          hd_len[j] <= word_len_m1(1'b1, at_fields[j][21:11]);
          hd_w[j] <= tail_word[j];
        end else if (lf_want_a[j] && lf_hit[j]) begin
          la_w[j] <= tail_word[j];
        end else if (lf_want_b[j] && lf_hit[j]) begin
          lb_w[j] <= tail_word[j];
        end
      end
      if (la_arrive[j] && !lf_switch[j] && !lf_shift[j]) begin
        if (hd_pend[j]) begin
          hd_len[j] <= word_len_m1(dr_w.last, dr_w.fields[21:11]);
          hd_w[j] <= dr_w;
        end else if (la_pend[j]) begin
          la_w[j] <= dr_w;
        end else begin
          lb_w[j] <= dr_w;
        end
      end
    end
  end

  // QUEUE-STATE REQUESTS
  logic [PPL-1:0] pf_read_allow;

  always_comb begin
    for (int j = 0; j < PPL; j++) begin
      // plain reads stay clear of the slot's read at ph 0 and its write at ph 5
      pf_read_allow[j] = !(sl_on && sl_port == port_t'(j) && (ph == 3'd0 || ph == 3'd4 || ph == 3'd5));
      pf_read_take[j] = pf_read_want[j] && pf_read_allow[j] && !lr_req_r[j] && !(start && start_port == port_t'(j)) && !early[j];
      pf_a_valid[j] = lr_valid[j] && lt_valid[j][2] && !lt_rmw[j][2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lr_req_r <= '0;
      lr_rmw_r <= '0;
      lt_valid <= '0;
      lw_req_r <= '0;
    end else begin
      for (int j = 0; j < PPL; j++) begin
        lt_valid[j] <= {lt_valid[j][1:0], lr_req_r[j] && lr_grant[j]};
        lt_rmw[j] <= {lt_rmw[j][1:0], lr_rmw_r[j]};
        if (lr_req_r[j] && lr_grant[j]) begin
          lr_req_r[j] <= 1'b0;
        end
        if ((start && start_port == port_t'(j) && !rq_live[j]) || early[j]) begin
          lr_req_r[j] <= 1'b1;
          lr_rmw_r[j] <= 1'b1;
        end else if (pf_read_take[j]) begin
          lr_req_r[j] <= 1'b1;
          lr_rmw_r[j] <= 1'b0;
        end
        lw_req_r[j] <= comp_go && c == port_t'(j);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < PPL; j++) begin
      if (start && start_port == port_t'(j) && !rq_live[j]) begin
        lr_queue_r[j] <= sa.qid;
      end else if (early[j]) begin
        lr_queue_r[j] <= act[j].qid;
      end else if (pf_read_take[j]) begin
        lr_queue_r[j] <= pf_read_queue[j];
      end
      if (comp_go && c == port_t'(j)) begin
        lw_queue[j] <= x.qid;
        lw_a[j] <= {8'd0, emptied, ra_tf, x.pkt_done ? 11'd0 : pk_sent[j], ra_tail, adv ? hd_w[j].next : ra_head};
        lw_b[j] <= {1'b0, rb_drops, rb_cells - {11'd0, x.cell_done}, rb_key, rb_quantum, emptied ? 17'd0 : deficit_new};
      end
    end
  end

  assign lr_req = lr_req_r;
  assign lr_rmw = lr_rmw_r;
  assign lr_queue = lr_queue_r;
  assign lw_req = lw_req_r;

  // BANK READ AND CELL BUFFERS
  logic [255:0] cell_in;

  always_comb begin
    cell_in = '0;
    for (int b = 0; b < 8; b++) begin
      cell_in = cell_in | (rd_data[b] & {256{rd_valid[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_req_r <= 8'd0;
      rt_valid <= 3'd0;
    end else begin
      rt_valid <= {rt_valid[1:0], |(rd_req_r & rd_grant)};
      if (|(rd_req_r & rd_grant)) begin
        rd_req_r <= 8'd0;
      end
      if (start && sa.read && !sa_rs) begin
        rd_req_r <= 8'd1 << sa.cellid[10:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    rt_ce <= {rt_ce[1:0], rd_ce_r};
    if (start && sa.read && !sa_rs) begin
      rd_row_r <= sa.cellid[7:0];
      rd_ce_r <= ce_start_at;
    end
    if (|rd_valid) begin
      ce_data[rt_ce[2]] <= cell_in;
    end
  end

  assign rd_req = rd_req_r;
  assign rd_row = rd_row_r;

  // DESCRIPTOR READS
  logic [PPL-1:0] pf_word_allow;
  logic           dr_load_pf;
  port_t          dr_pf_port;

  always_comb begin
    dr_load_pf = 1'b0;
    dr_pf_port = port_t'(0);
    for (int j = 0; j < PPL; j++) begin
      pf_word_allow[j] = !dr_req_r && !post_rf && !rf_post && !(|lf_want_h) && !(|lf_want_a) && !(|lf_want_b);
      pf_word_take[j] = 1'b0;
    end
    for (int j = 0; j < PPL; j++) begin
      if (pf_word_want[j] && pf_word_allow[j] && !dr_load_pf) begin
        dr_load_pf = 1'b1;
        dr_pf_port = port_t'(j);
        pf_word_take[j] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dr_req_r <= 1'b0;
      dt_valid <= 3'd0;
    end else begin
      dt_valid <= {dt_valid[1:0], dr_req_r && dr_grant};
      if (dr_req_r && dr_grant) begin
        dr_req_r <= 1'b0;
      end
      if (comp_post || dr_load_pf) begin
        dr_req_r <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    dt_kind <= {dt_kind[1:0], dr_kind_r};
    dt_port <= {dt_port[1:0], dr_port_r};
    dt_gen <= {dt_gen[1:0], dr_gen_r};
    if (post_rf) begin
      dr_cell_r <= hd_cell[c];
      dr_kind_r <= DR_REFETCH;
      dr_port_r <= c;
      dr_gen_r <= la_gen[c];
    end else if (rf_post) begin
      dr_cell_r <= hd_cell[rf_port];
      dr_kind_r <= DR_REFETCH;
      dr_port_r <= rf_port;
      dr_gen_r <= la_gen[rf_port];
    end else if (lf_post) begin
      dr_cell_r <= lf_cell[lf_port];
      dr_kind_r <= DR_LOOK;
      dr_port_r <= lf_port;
      dr_gen_r <= la_gen[lf_port];
    end else if (dr_load_pf) begin
      dr_cell_r <= pf_word_cell[dr_pf_port];
      dr_kind_r <= DR_PREFETCH;
      dr_port_r <= dr_pf_port;
    end
  end

  assign dr_req = dr_req_r;
  assign dr_cell = dr_cell_r;

  // FREES
  // A second entry lets a cell step post its free while the last one still waits for its grant.
  logic fr_push;
  logic fr_pop;
  logic fr_slot;

  assign fr_push = comp_go && x.cell_done;
  assign fr_pop = fr_valid[0] && fr_grant;
  assign fr_slot = fr_pop ? fr_valid[1] : fr_valid[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      fr_valid <= 2'b00;
    end else begin
      if (fr_pop) begin
        fr_valid <= {1'b0, fr_valid[1]};
      end
      if (fr_push) begin
        fr_valid[fr_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fr_pop) begin
      fr_cells[0] <= fr_cells[1];
      fr_ports[0] <= fr_ports[1];
    end
    if (fr_push) begin
      fr_cells[fr_slot] <= x.cellid;
      fr_ports[fr_slot] <= c;
    end
  end

  assign fr_req = fr_valid[0];
  assign fr_cell = fr_cells[0];
  assign fr_port = fr_ports[0];

  // COMMAND ENTRIES
  // An entry holds a command that carries a cell from its slot's start until the fragmenter has
  // written its last word, because the fragmenter reads the cell from the entry. A port keeps its
  // commands in order and may have two that the fragmenter has not taken, so that a busy port's
  // next slot never waits for its last command to be taken. An idle frame waits in a register of its
  // port, ahead of any later command of that port. The fragmenter is offered the other port's oldest
  // command whenever the shown one cannot go, so a command that waits for room at a port held before
  // its frame start never holds back the other port.
  logic  ce_alloc;
  logic  ce_pop;
  logic  ce_pop_data;
  logic  ce_pop_idle;
  logic  ce_take;
  logic  ce_show;
  logic  ce_other;
  logic  ce_turn;
  logic  ce_free;
  ce_t   ce_free_at;
  port_t ce_at_port;
  port_t ce_other_port;

  // The entry whose command ends in this cycle can be given again at once.
  always_comb begin
    ce_free = fc_end && ce_act_on;
    ce_free_at = ce_act;
    for (int e = CES - 1; e >= 0; e--) begin
      if (!ce_valid[e]) begin
        ce_free = 1'b1;
        ce_free_at = ce_t'(e);
      end
    end
    for (int j = 0; j < PPL; j++) begin
      ce_open[j] = ce_free && (ce_count[j] != 2'd2 || (ce_pop_data && ce_show_port == port_t'(j)));
    end
    ce_start_at = ce_free_at;
    ce_at = ce_free_at;
    ce_at_port = start_port;
    ce_other_port = port_t'(PPL > 1 ? !ce_show_port : 1'b0);
  end

  assign ce_rd = ce_first[ce_show_port];
  assign ce_alloc = start && sa.cmd && !sa_rs;
  always_comb begin
    for (int j = 0; j < PPL; j++) begin
      id_eng[j] = id_valid[j] && id_pli[j] == 14'd32 && id_zero[j] == 6'd32 && id_aligned[j] && !rs[j];
    end
  end

  assign ce_show = id_valid[ce_show_port] ? !id_eng[ce_show_port] : (ce_count[ce_show_port] != 2'd0 && ce_loaded[ce_rd] && (!ce_need[ce_rd] || ce_got[ce_rd]));
  assign fc_valid = ce_show && (id_valid[ce_show_port] || !ce_void[ce_rd]) && !rs[ce_show_port];
  assign ce_take = fc_valid && fc_ready;
  assign ce_pop = ce_show && (fc_ready || (!id_valid[ce_show_port] && ce_void[ce_rd]) || rs[ce_show_port]);
  assign ce_pop_idle = ce_pop && id_valid[ce_show_port];
  assign ce_pop_data = ce_pop && !id_valid[ce_show_port];
  assign ce_other = PPL > 1 && ((id_valid[ce_other_port] && !id_eng[ce_other_port]) || ce_count[ce_other_port] != 2'd0 || (ce_alloc && ce_at_port == ce_other_port) || (idle_take && pp == ce_other_port));
  assign ce_turn = ce_other && (ce_pop || !ce_show || !room[ce_show_port]);

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_valid <= '0;
      ce_loaded <= '0;
      ce_got <= '0;
      ce_count <= '0;
      ce_act_on <= 1'b0;
      id_valid <= '0;
      ce_show_port <= port_t'(0);
    end else begin
      if (fc_end && ce_act_on) begin
        ce_valid[ce_act] <= 1'b0;
        ce_act_on <= 1'b0;
      end
      if (ce_pop_data && !ce_take) begin
        ce_valid[ce_rd] <= 1'b0;
      end
      if (ce_take) begin
        ce_act <= ce_rd;
        ce_act_on <= !id_valid[ce_show_port];
      end
      if (ce_turn) begin
        ce_show_port <= ce_other_port;
      end
      for (int j = 0; j < PPL; j++) begin
        if (ce_pop_data && ce_show_port == port_t'(j) && !(ce_alloc && ce_at_port == port_t'(j))) begin
          ce_count[j] <= ce_count[j] - 2'd1;
        end else if (ce_alloc && ce_at_port == port_t'(j) && !(ce_pop_data && ce_show_port == port_t'(j))) begin
          ce_count[j] <= ce_count[j] + 2'd1;
        end
        if ((ce_pop_idle && ce_show_port == port_t'(j)) || id_take[j]) begin
          id_valid[j] <= 1'b0;
        end
        if (idle_take && pp == port_t'(j)) begin
          id_valid[j] <= 1'b1;
        end
      end
      if (ce_alloc) begin
        ce_valid[ce_at] <= 1'b1;
        ce_loaded[ce_at] <= 1'b0;
        ce_void[ce_at] <= 1'b0;
        ce_got[ce_at] <= 1'b0;
        ce_need[ce_at] <= sa.read;
        ce_port[ce_at] <= ce_at_port;
      end
      if (rt_valid[2] && |rd_valid) begin
        ce_got[rt_ce[2]] <= 1'b1;
      end
      if (comp_go && sl_cmd) begin
        ce_loaded[sl_ce] <= 1'b1;
        ce_void[sl_ce] <= rs[c];
      end
    end
  end

  // PORT ORDER
  always_ff @(posedge clk) begin
    for (int j = 0; j < PPL; j++) begin
      if (ce_pop_data && ce_show_port == port_t'(j)) begin
        ce_first[j] <= ce_second[j];
      end
      if (ce_alloc && ce_at_port == port_t'(j)) begin
        if (ce_count[j] == 2'd0 || (ce_count[j] == 2'd1 && ce_pop_data && ce_show_port == port_t'(j))) begin
          ce_first[j] <= ce_at;
        end else begin
          ce_second[j] <= ce_at;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (comp_go && sl_cmd) begin
      ce_cmd[sl_ce] <= cmd_new;
    end
    for (int j = 0; j < PPL; j++) begin
      if (idle_take && pp == port_t'(j)) begin
        id_first[j] <= pl.first;
        id_pli[j] <= pl.pli;
        id_zero[j] <= pl.zero;
      end
    end
  end

  always_comb begin
    fc = ce_cmd[ce_rd];
    if (id_valid[ce_show_port]) begin
      fc.first = id_first[ce_show_port];
      fc.hdr = 1'b1;
      fc.pli = id_pli[ce_show_port];
      fc.key = 2'd0;
      fc.pid = 16'hFFFF;
      fc.lf = 1'b1;
      fc.len = 6'd0;
      fc.off = 5'd0;
      fc.pad = 1'b1;
      fc.zero = id_zero[ce_show_port];
    end
  end

  assign fc_port = ce_show_port;
  assign run_cell = ce_data[ce_act];

  // PREFETCH ENGINES
  for (genvar j = 0; j < PPL; j++) begin : g_prefetch
    assign visit_hold[j] = v_on[j] && !q_gone[j];
    assign pf_pop[j] = take_plan && pl_switch && pp == port_t'(j);

    dqe_lane_prefetch u_prefetch (
      .clk                (clk),
      .rst                (rst),
      .active             (active[j]),
      .visit_queue        (vq[j]),
      .visit_hold         (visit_hold[j]),
      .read_want          (pf_read_want[j]),
      .read_queue         (pf_read_queue[j]),
      .read_take          (pf_read_take[j]),
      .a_valid            (pf_a_valid[j]),
      .a_data             (lr_a[j]),
      .word_want          (pf_word_want[j]),
      .word_cell          (pf_word_cell[j]),
      .word_take          (pf_word_take[j]),
      .word_valid         (pf_word_valid[j]),
      .word_data          (dr_word),
      .ln_valid           (ln_valid[j]),
      .ln_cell            (ln_cell[j]),
      .ln_next            (ln_next[j]),
      .ready              (pf_ready[j]),
      .ready_queue        (pf_queue[j]),
      .ready_head         (pf_head[j]),
      .ready_first        (pf_first[j]),
      .ready_len          (pf_len[j]),
      .ready_second_valid (pf_second_valid[j]),
      .ready_second       (pf_second[j]),
      .pop                (pf_pop[j]),
      .none               (pf_none[j]),
      .wrap               (pf_wrap[j])
    );
  end

  // FRAGMENTER
  assign drop = rs;

  // the stop is registered because it may reach a synchronizer through the port's acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      restart_stop <= '0;
    end else begin
      for (int j = 0; j < PPL; j++) begin
        restart_stop[j] <= rs[j] && rs_cnt[j] == 4'd15 && restart_req[j];
      end
    end
  end

  dqe_frag #(
    .PPL (PPL)
  ) u_frag (
    .clk      (clk),
    .rst      (rst),
    .fc_valid (fc_valid),
    .fc_ready (fc_ready),
    .fc_port  (fc_port),
    .fc_first (fc.first),
    .fc_hdr   (fc.hdr),
    .fc_pli   (fc.pli),
    .fc_key   (fc.key),
    .fc_pid   (fc.pid),
    .fc_lf    (fc.lf),
    .fc_len   (fc.len),
    .fc_end   (fc_end),
    .run_cell (run_cell),
    .fc_off   (fc.off),
    .fc_pad   (fc.pad),
    .fc_zero  (fc.zero),
    .fw_free  (fw_free),
    .drop     (drop),
    .id_req   (id_eng),
    .id_first (id_first),
    .id_take  (id_take),
    .id_aligned (id_aligned),
    .fw_valid (fw_valid),
    .fw_data  (fw_data),
    .fw_flag  (fw_flag)
  );

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) (rd_req_r & (rd_req_r - 8'd1)) == 8'd0);
  assert property (@(posedge clk) disable iff (rst) !a_arrive || (got_lr[c] && !got_a[c]));
  assert property (@(posedge clk) disable iff (rst) !start || sa.rmw);
  assert property (@(posedge clk) disable iff (rst) !comp_go || (ra_head == hd_cell[c] && !ra[55]));
  assert property (@(posedge clk) disable iff (rst) !comp_go || x.cellid == hd_cell[c]);
  assert property (@(posedge clk) disable iff (rst) !(comp_go && x.cell_done && !hd_w[c].nonext && ra_tail == hd_cell[c]));
  assert property (@(posedge clk) disable iff (rst) rt_valid[2] == (|rd_valid));
  assert property (@(posedge clk) disable iff (rst) dt_valid[2] == dr_valid);
  assert property (@(posedge clk) disable iff (rst) !(ce_alloc && ce_valid[ce_at] && !(fc_end && ce_act_on && ce_at == ce_act)));
  assert property (@(posedge clk) disable iff (rst) !(idle_take && id_valid[pp]));
  assert property (@(posedge clk) disable iff (rst) !ce_act_on || ce_valid[ce_act]);
  assert property (@(posedge clk) disable iff (rst) ce_count[ce_show_port] == 2'd0 || (ce_valid[ce_rd] && ce_port[ce_rd] == ce_show_port));

  // requests held until granted; a restart withdraws the port's command
  assert property (@(posedge clk) disable iff (rst) !($past(rd_req_r) != 8'd0 && ($past(rd_req_r) & $past(rd_grant)) == 8'd0) || (rd_req_r == $past(rd_req_r) && rd_row_r == $past(rd_row_r)));
  assert property (@(posedge clk) disable iff (rst) !($past(dr_req_r) && !$past(dr_grant)) || (dr_req_r && dr_cell_r == $past(dr_cell_r)));
  assert property (@(posedge clk) disable iff (rst) !($past(fr_req) && !$past(fr_grant)) || (fr_req && fr_cell == $past(fr_cell) && fr_port == $past(fr_port)));
  assert property (@(posedge clk) disable iff (rst) !(fr_push && fr_valid[1]));
  assert property (@(posedge clk) disable iff (rst || rs != '0) PPL > 1 || !($past(fc_valid) && !$past(fc_ready)) || (fc_valid && fc == $past(fc) && fc_port == $past(fc_port)));
  for (genvar j = 0; j < PPL; j++) begin : g_checks
    logic  fc_held_on;
    cmd_t  fc_held;

    // A command of port j that was offered and not taken must come back unchanged the next time
    // port j is shown, unless a restart of port j withdraws it.
    always_ff @(posedge clk) begin
      if (rst || rs[j]) begin
        fc_held_on <= 1'b0;
      end else if (fc_port == port_t'(j)) begin
        fc_held_on <= fc_valid && !fc_ready;
      end
      if (fc_valid && !fc_ready && fc_port == port_t'(j)) begin
        fc_held <= fc;
      end
    end

    assert property (@(posedge clk) disable iff (rst || rs[j]) !(fc_held_on && fc_port == port_t'(j)) || (fc_valid && fc == fc_held));
    assert property (@(posedge clk) disable iff (rst) !($past(lr_req_r[j]) && !$past(lr_grant[j])) || (lr_req_r[j] && lr_rmw_r[j] == $past(lr_rmw_r[j]) && lr_queue_r[j] == $past(lr_queue_r[j])));
    assert property (@(posedge clk) disable iff (rst) !(lw_req_r[j] && lr_req_r[j] && lr_rmw_r[j]));
  end

endmodule
