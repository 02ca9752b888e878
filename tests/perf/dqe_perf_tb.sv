`timescale 1ns/1ps

module dqe_perf_tb #(
  parameter int LANES = 4
);
  import dqe_tb_pkg::PORTS;
  import dqe_tb_pkg::QUEUES;
  import dqe_tb_pkg::CELLS;
  import dqe_tb_pkg::RESET_FRAME;
  import dqe_tb_pkg::IDLE_PID;
  import dqe_tb_pkg::OP_SET_FRAME;
  import dqe_tb_pkg::OP_SET_LIMIT;
  import dqe_tb_pkg::OP_SET_QUEUE;
  import dqe_tb_pkg::OP_GET_QUEUE;
  import dqe_tb_pkg::OP_GET_PORT;
  import dqe_tb_pkg::hec13;
  import dqe_tb_pkg::payload_byte;
  import dqe_tb_pkg::pid_of;
  import dqe_tb_pkg::cells_of;
  import dqe_tb_pkg::round4;

  localparam int PORTS_PER_LANE = PORTS / LANES;
  localparam int FRAME_BYTES = 262136;      // largest multiple of 8 that SET_FRAME takes
  localparam int WINDOWS = 1000;            // windows averaged, each starting one cell later
  localparam int WARM_CELLS = 200;
  localparam int BACKLOG_CELLS = 16;
  localparam real RESET_NS = 103.0;
  localparam real SKEW_NS = 0.1;
  localparam int KEY_PORT = 0;
  localparam int KEY_QUANTUM = 65535;       // largest quantum, for visits of several hundred packets
  localparam int KEY_FRAME = 264;           // a cut in nearly every frame
  localparam int KEY_CHANGES = 200;
  localparam int KEY_PACE = 3;              // cycles a word at the key port's framer
  localparam int FLOOD_PORT = 4;
  localparam int FLOOD_QUEUE = 9;
  localparam int FLOOD_TRIES = 80;          // 64 SET_QUEUE, 8 GET_QUEUE, 8 GET_PORT
  localparam int WAIT_CELLS = 160;          // traffic manager's ceiling a busy port
  localparam int OFFER_TRIES = 8;
  localparam int FEW_PACKETS = 4;           // fewest packets waiting at a busy port in the window
  localparam int IDLE_CHANCE = 148;         // per mille, one word per 6.75 cycles
  localparam int TRAFFIC_CYCLES = 600;
  localparam int CELL_WINDOW = 6000;
  localparam int MAX_WINDOWS = 20;
  localparam int JUDGE_PACKETS = 16;        // fewest packets waiting all through a judged window
  localparam int TINY_PRELOAD = 237;        // packets a port before the framers start
  localparam int TINY_SETTLE = 20000;       // cycles from the framers' start to the byte windows
  localparam int BYTE_WINDOW = 4000;
  localparam int TINY_FRAME = 16384;
  localparam real TINY_PON_NS [2] = '{6.40, 6.46};
  localparam real TINY_RESET_NS = 110.0;    // 16 cycles of the slower PON clock
  localparam int ACCEPT_QUEUES = 112;
  localparam int ACCEPT_PRELOAD = 16;       // packets before the framers start
  localparam int ACCEPT_LOW = 24;           // packets waiting at which offers resume
  localparam int ACCEPT_HIGH = 96;          // packets waiting at which offers pause
  localparam int ACCEPT_REFILL = 8;         // packets taken at once after a pause
  localparam real LANE_LIMIT = 6.0;

  // RUN CONTROL
  string case_name;
  string busy;
  string figure_name;
  int seed;
  int busy_ports;       // measured ports with +busy=ports
  int window_cells;
  int idle_pace;
  real core_ns;
  real pon_ns [2];
  bit window_run;       // one window of core cycles, the traffic manager's own rules
  int errors;
  string first_error;

  // PORTS OF THE BLOCK
  logic clk_core;
  logic clk_pon_a;
  logic clk_pon_b;
  logic scan_clk;
  logic rst_core_n;
  logic rst_pon_a_n;
  logic rst_pon_b_n;
  logic ing_valid;
  logic ing_ready;
  logic [255:0] ing_data;
  logic ing_sop;
  logic ing_eop;
  logic [4:0] ing_mty;
  logic ing_cfg;
  logic [2:0] ing_port;
  logic [6:0] ing_onu;
  logic [15:0] ing_pid;
  logic rsp_valid;
  logic [31:0] rsp_data;
  logic rsp_last;
  logic rsp_ready;
  logic [63:0] pon_data [PORTS];
  logic pon_valid [PORTS];
  logic pon_ready [PORTS];
  logic pon_fs [PORTS];
  logic [15:0] scan_out;

  // SAMPLES BEFORE EACH RISING EDGE
  logic tick_core;
  logic tick_pon [2];
  logic seen_ing_valid;
  logic seen_ing_ready;
  logic seen_rsp_valid;
  logic [31:0] seen_rsp_data;
  logic seen_rsp_last;
  logic [63:0] seen_pon_data [PORTS];
  logic seen_pon_valid [PORTS];
  logic seen_pon_ready [PORTS];

  melospiza_dqe #(.LANES(LANES)) dut (
    .clk_core(clk_core),
    .clk_pon_a(clk_pon_a),
    .clk_pon_b(clk_pon_b),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_pon_a_n(rst_pon_a_n),
    .rst_pon_b_n(rst_pon_b_n),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .ing_sop(ing_sop),
    .ing_eop(ing_eop),
    .ing_mty(ing_mty),
    .ing_cfg(ing_cfg),
    .ing_port(ing_port),
    .ing_onu(ing_onu),
    .ing_pid(ing_pid),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_last(rsp_last),
    .rsp_ready(rsp_ready),
    .pon0_data(pon_data[0]),
    .pon0_valid(pon_valid[0]),
    .pon0_ready(pon_ready[0]),
    .pon0_fs(pon_fs[0]),
    .pon1_data(pon_data[1]),
    .pon1_valid(pon_valid[1]),
    .pon1_ready(pon_ready[1]),
    .pon1_fs(pon_fs[1]),
    .pon2_data(pon_data[2]),
    .pon2_valid(pon_valid[2]),
    .pon2_ready(pon_ready[2]),
    .pon2_fs(pon_fs[2]),
    .pon3_data(pon_data[3]),
    .pon3_valid(pon_valid[3]),
    .pon3_ready(pon_ready[3]),
    .pon3_fs(pon_fs[3]),
    .pon4_data(pon_data[4]),
    .pon4_valid(pon_valid[4]),
    .pon4_ready(pon_ready[4]),
    .pon4_fs(pon_fs[4]),
    .pon5_data(pon_data[5]),
    .pon5_valid(pon_valid[5]),
    .pon5_ready(pon_ready[5]),
    .pon5_fs(pon_fs[5]),
    .pon6_data(pon_data[6]),
    .pon6_valid(pon_valid[6]),
    .pon6_ready(pon_ready[6]),
    .pon6_fs(pon_fs[6]),
    .pon7_data(pon_data[7]),
    .pon7_valid(pon_valid[7]),
    .pon7_ready(pon_ready[7]),
    .pon7_fs(pon_fs[7]),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  // REPORTING
  function automatic void fail(string text);
    errors++;
    if (errors == 1) first_error = text;
    if (errors <= 20) $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    print_drops();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endtask

  function automatic real now_cycles();
    return $realtime / core_ns;
  endfunction

  // CASE SETTINGS
  int length_min;
  int length_max;
  int queues_used;      // queues per measured port
  int depth;            // packets kept in each of them
  int depth_min;        // with feed_rule ring, packets put in each queue
  bit feed_visited;     // top up the queue that is being sent
  string feed_rule;     // emptiest, ring or last
  int visit_min;        // packets per visit that the case sets up
  int visit_max;

  function automatic void set_case();
    case (case_name)
      "one_cell": begin
        length_min = 1;
        length_max = 32;
        queues_used = 128;
        depth = 1;
        visit_min = 1;
        visit_max = 1;
      end
      "two_cell": begin
        length_min = 33;
        length_max = 64;
        queues_used = 96;
        depth = 1;
        visit_min = 1;
        visit_max = 1;
      end
      // Quantum 2,048 with 100-byte packets ends every visit on the deficit after 20 or 21 packets,
      // as long as the queue holds more than that at the visit start.
      "many_100B": begin
        length_min = 100;
        length_max = 100;
        queues_used = 2;
        depth = 24;
        visit_min = 20;
        visit_max = 21;
      end
      "many_32B": begin
        length_min = 32;
        length_max = 32;
        queues_used = 3;
        depth = 72;
        visit_min = 64;
        visit_max = 64;
      end
      // One queue with a quantum of 65,535 keeps one long visit going while it is topped up.
      "key": begin
        length_min = 33;
        length_max = 160;
        queues_used = 1;
        depth = 300;
        visit_min = 1;
        visit_max = 1000;
        feed_visited = 1;
      end
      "set_queue_flood": begin
        length_min = 1;
        length_max = 32;
        queues_used = 1;
        depth = 1;
        visit_min = 1;
        visit_max = 1;
      end
      // Each new packet goes to the queue half the ring ahead of the one being sent.
      "ring_one": begin
        length_min = 32;
        length_max = 32;
        queues_used = 128;
        depth_min = 1;
        depth = 1;
        visit_min = 1;
        visit_max = 1;
        feed_rule = "ring";
      end
      "ring_many": begin
        length_min = 32;
        length_max = 32;
        queues_used = 128;
        depth_min = 1;
        depth = 4;
        visit_min = 1;
        visit_max = 4;
        feed_rule = "ring";
      end
      // Each new packet goes to the queue of the packet last sent. A visit ends on the deficit after
      // 20 or 21 packets, or earlier when its enqueues fall behind.
      "last_100B": begin
        length_min = 100;
        length_max = 100;
        queues_used = 2;
        depth = 20;
        visit_min = 1;
        visit_max = 21;
        feed_visited = 1;
        feed_rule = "last";
      end
      // Window cases (section WINDOW CASES). A queue of short_visit keeps up to +depth packets.
      "short_visit": begin
        length_min = 32;
        length_max = 32;
        queues_used = QUEUES;
        if (!$value$plusargs("depth=%d", depth)) depth = 1;
        window_run = 1;
      end
      "last_queue": begin
        length_min = 100;
        length_max = 100;
        queues_used = 2;
        window_run = 1;
      end
      "tiny": begin
        length_min = 1;
        length_max = 4;
        queues_used = 8;
        window_run = 1;
      end
      "accept": begin
        length_min = 1;
        length_max = 32;
        if (!$value$plusargs("queues=%d", queues_used)) queues_used = ACCEPT_QUEUES;
        if (queues_used < 1 || queues_used > QUEUES) fail($sformatf("+queues=N takes N from 1 to %0d", QUEUES));
        window_run = 1;
      end
      default: fail({"unknown case ", case_name});
    endcase
  endfunction

  function automatic int lane_of(int p);
    return p / PORTS_PER_LANE;
  endfunction

  // EXPECTED PACKETS
  typedef struct {
    int ident;
    int length;
  } entry_t;

  entry_t expq [PORTS][QUEUES][$];
  int held [PORTS];             // cells queued or in flight, freed when the packet is seen whole
  int held_total;
  int next_ident;

  // DROPS
  // Ingress drops a packet at its first beat when the cell pool or the port's limit has no room for it,
  // and cuts one that grows past 64 cells. It decides on each port's packets in order, so the packets of
  // the queue that it admitted and that have not left the port are exactly those ahead of the dropped
  // one in the expected queue. The accounting follows that decision rather than the DROP grant, because
  // an earlier packet's ENQ can still wait behind other ports' enqueues when the DROP is granted. Such
  // overtakes are counted, and each DROP grant must match its port's pending decision.
  int admitted [PORTS][QUEUES];         // admitted at ingress, not yet seen whole
  int admitted_all [PORTS][QUEUES];
  int enqueued_all [PORTS][QUEUES];     // ENQ grants, riding ones included
  int drops [PORTS];
  int drop_grants [PORTS];
  int drops_total;
  int drop_overtakes;
  bit drop_due [PORTS];
  int drop_queue [PORTS];
  int drop_ahead [PORTS];               // admissions of the queue ahead of the pending drop
  bit untracked [PORTS];                // packets sent with no expected entry
  int forget_drop;                      // drop left out of the accounting, 0 for none
  int hide_drop;                        // drop not seen at all, 0 for none

  function automatic void drop_seen(int p, int q, bit cut);
    int index;
    entry_t entry;
    drops_total++;
    if (drops_total == hide_drop) begin
      $display("NOTE drop %0d, port %0d queue %0d, hidden from the bench", drops_total, p, q);
      return;
    end
    drops[p]++;
    drop_due[p] = 1;
    drop_queue[p] = q;
    drop_ahead[p] = admitted_all[p][q] - cut;
    if (untracked[p]) return;
    if (drops_total == forget_drop) begin
      $display("NOTE drop %0d, port %0d queue %0d, left out of the accounting", drops_total, p, q);
      return;
    end

    // A cut packet was admitted, and it is the last one admitted on its queue
    index = admitted[p][q] - cut;
    if (cut) admitted[p][q]--;
    if (index >= expq[p][q].size()) begin
      fail($sformatf("port %0d queue %0d: drop with %0d packets admitted and %0d expected", p, q, index,
                     expq[p][q].size()));
      return;
    end
    entry = expq[p][q][index];
    expq[p][q].delete(index);
    held[p] -= cells_of(entry.length);
    held_total -= cells_of(entry.length);
  endfunction

  function automatic void drop_granted(int p, int q);
    if (!drop_due[p] || drop_queue[p] != q) begin
      fail($sformatf("port %0d: DROP of queue %0d with no such drop at ingress", p, q));
      return;
    end
    drop_due[p] = 0;
    drop_grants[p]++;
    if (enqueued_all[p][q] < drop_ahead[p]) drop_overtakes++;
  endfunction

  // Ingress decisions and queue-state grants
  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1) begin
      for (int p = 0; p < PORTS; p++) begin
        if (dut.eq_req[p] === 1'b1 && dut.eq_grant[p] === 1'b1) enqueued_all[p][dut.eq_queue]++;
        if (dut.dp_req[p] === 1'b1 && dut.dp_grant[p] === 1'b1) drop_granted(p, int'(dut.dp_queue[p]));
      end
      if (dut.u_ingress.cell_go === 1'b1 && dut.u_ingress.first_data === 1'b1) begin
        admitted[dut.u_ingress.h_port][dut.u_ingress.h_onu]++;
        admitted_all[dut.u_ingress.h_port][dut.u_ingress.h_onu]++;
      end
      if (dut.u_ingress.drop_go === 1'b1) drop_seen(int'(dut.u_ingress.h_port), int'(dut.u_ingress.h_onu), 0);
      if (dut.u_ingress.over_go === 1'b1) drop_seen(int'(dut.u_ingress.pk_port), int'(dut.u_ingress.pk_onu), 1);
    end
  end

  function automatic void print_drops();
    $display("NOTE drops at ingress by port: %0d %0d %0d %0d %0d %0d %0d %0d", drops[0], drops[1], drops[2], drops[3],
             drops[4], drops[5], drops[6], drops[7]);
    $display("NOTE DROP grants by port: %0d %0d %0d %0d %0d %0d %0d %0d, %0d of them ahead of an earlier packet's ENQ",
             drop_grants[0], drop_grants[1], drop_grants[2], drop_grants[3], drop_grants[4], drop_grants[5],
             drop_grants[6], drop_grants[7], drop_overtakes);
  endfunction

  // KEY CHANGES
  // Each SET_QUEUE of the key case keeps the time its beat was taken and the time of its answer. The
  // next one is sent only after that answer, so at most one is in flight.
  typedef struct {
    int key;
    real request;
    real response;
  } key_op_t;

  key_op_t key_ops [$];
  int key_due [$];

  // INGRESS DRIVER
  typedef struct {
    bit cfg;
    int port;
    int onu;
    int length;
    int ident;
    int op;
    int tag;
    int gap;              // idle cycles before the first beat
    logic [31:0] value;
  } item_t;

  item_t ing_items [$];
  int taken_packets [PORTS];    // data packets whose last beat was taken
  bit ing_busy;
  int answers_due;
  int config_beats;
  real config_taken;    // core cycles, last configuration beat

  function automatic logic [255:0] beat_data(item_t item, int beat);
    logic [255:0] data;
    for (int i = 0; i < 8; i++) data[32 * i +: 32] = $urandom;
    if (item.cfg) begin
      data[3:0] = item.op[3:0];
      data[15:8] = 8'(item.tag);
      data[63:32] = item.value;
    end else begin
      for (int k = 0; k < 32; k++) begin
        if (32 * beat + k < item.length) data[8 * k +: 8] = payload_byte(item.ident, 32 * beat + k);
      end
    end
    return data;
  endfunction

  task automatic idle_ingress();
    ing_valid <= 0;
    ing_sop <= 0;
    ing_eop <= 0;
    ing_cfg <= 0;
  endtask

  task automatic send_item(item_t item);
    int beats;
    beats = item.cfg ? 1 : cells_of(item.length);
    repeat (item.gap) @(posedge tick_core);
    for (int beat = 0; beat < beats; beat++) begin
      ing_valid <= 1;
      ing_sop <= (beat == 0);
      ing_eop <= (beat == beats - 1);
      ing_data <= beat_data(item, beat);
      ing_mty <= (beat == beats - 1 && !item.cfg) ? 5'(32 * beats - item.length) : 5'($urandom);
      ing_cfg <= (beat == 0) ? item.cfg : 1'($urandom);
      ing_port <= (beat == 0) ? item.port[2:0] : 3'($urandom);
      ing_onu <= (beat == 0) ? item.onu[6:0] : 7'($urandom);
      ing_pid <= (beat == 0) ? pid_of(item.port, item.onu) : 16'($urandom);
      do @(posedge tick_core);
      while (!(seen_ing_ready === 1'b1 && seen_ing_valid === 1'b1));
    end
    if (!item.cfg) taken_packets[item.port]++;
    if (!item.cfg && case_name == "accept") accept_taken(item.port);
    if (item.cfg && item.op == OP_SET_QUEUE && case_name == "key") key_ops[item.ident].request = $realtime;
    if (item.cfg) begin
      config_beats++;
      config_taken = now_cycles();
    end
    idle_ingress();
  endtask

  task automatic ingress_process();
    item_t item;
    forever begin
      while (ing_items.size() == 0) @(posedge tick_core);
      item = ing_items[0];
      ing_busy = 1;
      send_item(item);
      void'(ing_items.pop_front());
      ing_busy = 0;
    end
  endtask

  task automatic send_config(int op, int p, logic [31:0] value);
    item_t item;
    item.cfg = 1;
    item.port = p;
    item.onu = 0;
    item.op = op;
    item.tag = p;
    item.gap = 0;
    item.value = value;
    ing_items.push_back(item);
    answers_due++;
  endtask

  // The packet's cells count as held from the moment it is queued for the driver, so that the
  // admission margin below never depends on the driver's progress.
  function automatic void send_packet(int p, int q, int length);
    ing_items.push_back(packet_item(p, q, length));
  endfunction

  function automatic item_t packet_item(int p, int q, int length);
    item_t item;
    entry_t entry;
    next_ident = (next_ident == 65535) ? 1 : next_ident + 1;
    item.cfg = 0;
    item.port = p;
    item.onu = q;
    item.length = length;
    item.ident = next_ident;
    item.gap = 0;
    entry.ident = item.ident;
    entry.length = length;
    expq[p][q].push_back(entry);
    held[p] += cells_of(length);
    held_total += cells_of(length);
    return item;
  endfunction

  task automatic send_key(int key);
    item_t item;
    key_op_t op;
    op.key = key;
    op.request = -1.0;
    op.response = -1.0;
    key_ops.push_back(op);
    key_due.push_back(key_ops.size() - 1);
    item.cfg = 1;
    item.port = KEY_PORT;
    item.onu = 0;
    item.op = OP_SET_QUEUE;
    item.tag = KEY_PORT;
    item.gap = 0;
    item.ident = key_ops.size() - 1;
    item.value = {14'd0, 2'(key), 16'(KEY_QUANTUM)};
    ing_items.push_back(item);
    answers_due++;
  endtask

  // RESPONSES
  // Every answer is kept with the time of its first word, in core cycles.
  typedef struct {
    logic [31:0] words [4];
    int count;
    real at;
  } answer_t;

  answer_t answers [$];
  answer_t answer;

  always @(posedge tick_core) begin
    if (seen_rsp_valid === 1'b1) begin
      if (answer.count == 0) begin
        answer.at = now_cycles();
        if (answers_due == 0) fail($sformatf("response word %08h with no answer due", seen_rsp_data));
        else if (seen_rsp_data[27:24] != 0) fail($sformatf("configuration refused: %08h", seen_rsp_data));
        if (seen_rsp_data[31:28] == 4'(OP_SET_QUEUE) && key_due.size() > 0) begin
          key_ops[key_due.pop_front()].response = $realtime;
        end
      end
      if (answer.count < 4) answer.words[answer.count] = seen_rsp_data;
      answer.count++;
      if (seen_rsp_last === 1'b1) begin
        answers.push_back(answer);
        answer.count = 0;
        answers_due--;
      end
    end
  end

  task automatic wait_answers();
    real start;
    start = $realtime;
    while ((ing_items.size() > 0 || answers_due > 0) && $realtime - start < 5000.0) @(posedge tick_core);
    if (answers_due > 0) fail($sformatf("%0d answers missing", answers_due));
  endtask

  // FEEDER
  // Ports take turns, and each port tops up its emptiest queue, so that visits keep the case's length,
  // unless the case sets another feed rule.
  // The queue whose packets the port is sending is left alone, and so is the next one near the end of a
  // visit, because an enqueue onto the visited queue stalls the lane on the queue-state interlock.
  bit feed_mask [PORTS];
  int feed_port;
  int feed_queue [PORTS];
  int sending_queue [PORTS];
  int sending_packets [PORTS];

  int ring_next [PORTS];
  int ring_left [PORTS];

  // Queue half the ring ahead of the one being sent, or -1 when it is not yet reached
  function automatic int ring_queue(int p);
    int sent;
    int ahead;
    sent = (sending_queue[p] < 0) ? queues_used - 1 : sending_queue[p];
    ahead = (ring_next[p] - sent + queues_used) % queues_used;
    return (ahead <= queues_used / 2) ? ring_next[p] : -1;
  endfunction

  function automatic void ring_step(int p);
    ring_left[p]--;
    if (ring_left[p] > 0) return;
    ring_next[p] = (ring_next[p] + 1) % queues_used;
    ring_left[p] = $urandom_range(depth, depth_min);
  endfunction

  function automatic int next_queue(int p);
    int q;
    q = sending_queue[p];
    if (feed_rule == "ring") return ring_queue(p);
    if (feed_rule == "last" && q >= 0) return (expq[p][q].size() < depth) ? q : -1;
    return emptiest_queue(p);
  endfunction

  function automatic int emptiest_queue(int p);
    int best;
    best = -1;
    for (int i = 0; i < queues_used; i++) begin
      int q;
      q = (feed_queue[p] + i) % queues_used;
      if (depth > 1 && !feed_visited && q == sending_queue[p]) continue;
      if (depth > 1 && !feed_visited && q == (sending_queue[p] + 1) % queues_used && sending_packets[p] >= visit_min - 2) continue;
      if (expq[p][q].size() < depth && (best < 0 || expq[p][q].size() < expq[p][best].size())) best = q;
      if (depth == 1 && best >= 0) break;
    end
    return best;
  endfunction

  task automatic feeder();
    forever begin
      @(posedge tick_core);
      if (ing_items.size() > 1) continue;
      for (int i = 0; i < PORTS; i++) begin
        int p;
        int q;
        int length;
        p = (feed_port + i) % PORTS;
        if (!feed_mask[p]) continue;
        q = next_queue(p);
        if (q < 0) continue;
        length = $urandom_range(length_max, length_min);
        if (CELLS - held_total < 64 + 16 + cells_of(length)) break;
        send_packet(p, q, length);
        if (feed_rule == "ring") ring_step(p);
        feed_queue[p] = (q + 1) % queues_used;
        feed_port = (p + 1) % PORTS;
        break;
      end
    end
  endtask

  function automatic bit filled(int p);
    if (feed_rule == "ring") return ring_queue(p) < 0;
    for (int q = 0; q < queues_used; q++) if (expq[p][q].size() < depth) return 0;
    return 1;
  endfunction

  // FRAMER
  // The framer of a measured port takes a word every cycle and starts the next frame as soon as the
  // last word of a frame is taken, so that the port FIFO never holds the lane back. The other port of
  // a measured lane takes a word every idle_pace cycles (7 is about its line rate), or none at all
  // with 0, so that its idle frames load the lane as they would in service.
  bit fr_on [PORTS];
  bit fr_kick [PORTS];
  int fr_pace [PORTS];          // cycles a word, 1 for the core rate
  int fr_chance [PORTS];        // per mille chance of a word in a cycle, in place of the pace
  int fr_wait [PORTS];
  int fr_taken [PORTS];
  int fr_words [PORTS];         // words of the port's frames
  int frames [PORTS];

  // KEY CHECK
  // The lane's cell step gives the time at which a fragment was sent. Its queue-state read came before
  // it and holds the queue until the write-back after it, so a step after a SET_QUEUE's answer has read
  // the new key, and a step before the SET_QUEUE's beat has read the old one.
  typedef struct {
    real at;
    logic [15:0] pid;
  } step_t;

  bit track_steps [PORTS];
  step_t steps [PORTS][$];
  int pkt_key [PORTS];
  real pkt_first_at [PORTS];
  int key_packets;
  int key_strict;
  int key_either;
  int key_cut;
  int key_cut_across;

  function automatic void check_key(int p, logic [15:0] pid, int key, bit first);
    step_t step;
    int old_key;
    int new_key;
    int op_index;
    if (steps[p].size() == 0) begin
      fail($sformatf("key check: port %0d: header of Port-ID %04h with no cell step of the lane", p, pid));
      return;
    end
    step = steps[p].pop_front();
    if (step.pid !== pid) begin
      fail($sformatf("key check: port %0d: header of Port-ID %04h where the lane sent %04h", p, pid, step.pid));
      return;
    end

    // Fragments after the first
    if (!first) begin
      key_cut++;
      if (key_ops.size() > 0 && key_ops[$].request >= 0.0 && key_ops[$].request < step.at &&
          (key_ops[$].response < 0.0 || key_ops[$].response > pkt_first_at[p])) begin
        key_cut_across++;
      end
      if (key != pkt_key[p]) begin
        fail($sformatf("key check: port %0d: fragment sent at %0.1f ns has key %0d, its packet's first fragment %0d",
                       p, step.at, key, pkt_key[p]));
      end
      return;
    end

    // First fragments
    key_packets++;
    pkt_key[p] = key;
    pkt_first_at[p] = step.at;
    old_key = 0;
    new_key = -1;
    op_index = -1;
    foreach (key_ops[i]) begin
      if (key_ops[i].response >= 0.0 && key_ops[i].response < step.at) begin
        old_key = key_ops[i].key;
      end else if (key_ops[i].request >= 0.0 && key_ops[i].request < step.at) begin
        new_key = key_ops[i].key;
        op_index = i;
      end
    end
    if (new_key < 0) key_strict++;
    else key_either++;
    if (key != old_key && key != new_key) begin
      if (new_key < 0) begin
        fail($sformatf("key check: port %0d: packet sent at %0.1f ns has key %0d, the queue's key was %0d", p, step.at,
                       key, old_key));
      end else begin
        fail($sformatf("key check: port %0d: packet sent at %0.1f ns during SET_QUEUE %0d has key %0d, not %0d or %0d",
                       p, step.at, op_index, key, old_key, new_key));
      end
    end
  endfunction

  // PON MONITOR
  bit hdr_half [PORTS];
  logic [31:0] hdr_high [PORTS];
  int xg_left [PORTS];
  int xg_pli [PORTS];
  int xg_got [PORTS];
  bit xg_idle [PORTS];
  bit xg_lf [PORTS];
  int cur_queue [PORTS];        // queue of the packet being received, -1 when none
  int cur_offset [PORTS];       // payload bytes of it received so far
  int idles [PORTS];
  int started_packets [PORTS];  // packets whose first header has left
  int sent_queue [PORTS];       // queue of the last packet that left whole
  int data_bytes [PORTS];       // bytes of data XGEM frames, header and padding included

  // MEASUREMENT
  // A cell counts when its last byte leaves the port. The figure of a lane is the mean over WINDOWS
  // windows of window_cells cells, each starting one cell after the other, so that the few cycles by
  // which a cell's words move against its slot average out of the third decimal.
  bit measured [PORTS];
  bit lane_measured [LANES];
  int lane_cells [LANES];
  real cell_time [LANES][$];
  bit win_open [LANES];
  bit win_done [LANES];
  int win_idles [PORTS];
  int win_frames [PORTS];
  int visit_pid [PORTS];
  int visit_packets [PORTS];
  bit visit_counted [PORTS];    // the visit began inside a window
  int visits [PORTS];
  int visits_shaped [PORTS];
  int win_cycles;
  int win_beats;
  int win_waits;
  bit backlog_short;
  int backlog_port;
  int backlog_cells;
  real backlog_ns;

  function automatic void cell_seen(int p);
    int lane;
    lane = lane_of(p);
    if (window_run) begin
      window_cell(p);
      return;
    end
    if (!measured[p] || win_done[lane]) return;
    lane_cells[lane]++;
    if (lane_cells[lane] > WARM_CELLS) begin
      cell_time[lane].push_back(now_cycles());
      win_open[lane] = 1;
    end
    if (cell_time[lane].size() == window_cells + WINDOWS) begin
      win_open[lane] = 0;
      win_done[lane] = 1;
    end
  endfunction

  function automatic void packet_seen(int p, int q);
    int lane;
    int pid;
    lane = lane_of(p);
    pid = pid_of(p, q);
    if (!measured[p]) return;

    // Visits: runs of packets of one queue
    if (pid != visit_pid[p]) begin
      if (visit_counted[p] && win_open[lane]) begin
        visits[p]++;
        if (visit_packets[p] >= visit_min && visit_packets[p] <= visit_max) visits_shaped[p]++;
      end
      visit_pid[p] = pid;
      visit_packets[p] = 0;
      visit_counted[p] = win_open[lane];
    end
    visit_packets[p]++;
  endfunction

  function automatic void packet_end(int p);
    int q;
    entry_t head;
    q = cur_queue[p];
    head = expq[p][q].pop_front();
    sent_queue[p] = q;
    if (admitted[p][q] == 0) fail($sformatf("port %0d queue %0d: packet %0d left, never admitted", p, q, head.ident));
    else admitted[p][q]--;
    if (cur_offset[p] != head.length) begin
      fail($sformatf("port %0d queue %0d: packet %0d of %0d bytes ended after %0d", p, q, head.ident, head.length,
                     cur_offset[p]));
    end
    held[p] -= cells_of(head.length);
    held_total -= cells_of(head.length);
    sending_packets[p]++;
    cur_queue[p] = -1;
    packet_seen(p, q);
  endfunction

  function automatic void check_header(int p, logic [63:0] word);
    int pid;
    int q;
    xg_pli[p] = word[63:50];
    pid = word[47:32];
    xg_lf[p] = word[13];
    xg_idle[p] = (pid == IDLE_PID);
    xg_got[p] = 0;
    xg_left[p] = round4(xg_pli[p]);
    if (word[12:0] !== hec13(word[63:13])) fail($sformatf("port %0d: header %016h has a wrong HEC", p, word));
    if (xg_idle[p]) begin
      if (measured[p] && win_open[lane_of(p)]) win_idles[p]++;
      idles[p]++;
      return;
    end
    q = pid[12:6];
    if (pid != pid_of(p, q)) fail($sformatf("port %0d: Port-ID %04h belongs to no queue of the port", p, pid));
    if (cur_queue[p] >= 0 && cur_queue[p] != q) fail($sformatf("port %0d: queue %0d cut in by queue %0d", p, cur_queue[p], q));
    if (expq[p][q].size() == 0) begin
      fail($sformatf("port %0d queue %0d: packet that was never sent", p, q));
      xg_idle[p] = 1;
      return;
    end
    data_bytes[p] += 8;
    if (cur_queue[p] < 0) started_packets[p]++;
    if (track_steps[p]) check_key(p, pid, word[49:48], cur_queue[p] < 0);
    if (cur_queue[p] < 0) cur_offset[p] = 0;
    if (q != sending_queue[p]) sending_packets[p] = 0;
    cur_queue[p] = q;
    sending_queue[p] = q;
    if (xg_left[p] == 0 && xg_lf[p]) packet_end(p);
  endfunction

  function automatic void parse_unit(int p, logic [31:0] unit);
    int q;
    int ident;
    int length;
    logic [7:0] value;
    if (xg_left[p] == 0) begin
      if (!hdr_half[p]) begin
        hdr_high[p] = unit;
        hdr_half[p] = 1;
      end else begin
        hdr_half[p] = 0;
        check_header(p, {hdr_high[p], unit});
      end
      return;
    end
    q = cur_queue[p];
    ident = (xg_idle[p] || q < 0) ? 0 : expq[p][q][0].ident;
    length = (xg_idle[p] || q < 0) ? 0 : expq[p][q][0].length;
    for (int i = 0; i < 4; i++) begin
      value = unit[31 - 8 * i -: 8];
      if (!xg_idle[p] && xg_got[p] < xg_pli[p]) begin
        if (value !== payload_byte(ident, cur_offset[p])) begin
          fail($sformatf("port %0d queue %0d: byte %0d is %02h, expected %02h", p, q, cur_offset[p], value,
                         payload_byte(ident, cur_offset[p])));
        end
        if (cur_offset[p] % 32 == 31 || cur_offset[p] == length - 1) cell_seen(p);
        cur_offset[p]++;
      end else if (value !== 8'h00) begin
        fail($sformatf("port %0d: padding byte %02h", p, value));
      end
      xg_got[p]++;
    end
    if (!xg_idle[p]) data_bytes[p] += 4;
    xg_left[p] -= 4;
    if (xg_left[p] == 0 && !xg_idle[p] && xg_lf[p]) packet_end(p);
  endfunction

  task automatic port_process(int p);
    bit fs_next;
    bit take;
    forever begin
      @(posedge tick_pon[p / 4]);
      if (seen_pon_valid[p] === 1'b1 && seen_pon_ready[p] === 1'b1) begin
        parse_unit(p, seen_pon_data[p][63:32]);
        parse_unit(p, seen_pon_data[p][31:0]);
        fr_taken[p]++;
      end
      if (!fr_on[p]) begin
        pon_ready[p] <= 0;
        pon_fs[p] <= 0;
        continue;
      end
      fs_next = fr_kick[p] || fr_taken[p] == fr_words[p];
      if (fs_next) begin
        fr_kick[p] = 0;
        fr_taken[p] = 0;
        frames[p]++;
        if (measured[p] && win_open[lane_of(p)]) win_frames[p]++;
      end
      fr_wait[p] = (fr_wait[p] + 1) % fr_pace[p];
      take = (fr_chance[p] > 0) ? $urandom_range(999) < fr_chance[p] : fr_wait[p] == 0;
      pon_fs[p] <= fs_next;
      pon_ready[p] <= !fs_next && take;
    end
  endtask

  // Every measured port must keep a backlog while any window is open.
  always @(posedge tick_core) begin
    bit any_open;
    any_open = 0;
    for (int l = 0; l < LANES; l++) if (win_open[l]) any_open = 1;
    if (any_open) begin
      win_cycles++;
      if (seen_ing_valid === 1'b1 && seen_ing_ready === 1'b1) win_beats++;
      if (seen_ing_valid === 1'b1 && seen_ing_ready !== 1'b1) win_waits++;
    end
    if (any_open && !backlog_short) begin
      for (int p = 0; p < PORTS; p++) begin
        if (measured[p] && held[p] < BACKLOG_CELLS) begin
          backlog_short = 1;
          backlog_port = p;
          backlog_cells = held[p];
          backlog_ns = $realtime;
          break;
        end
      end
    end
  end

  // CLOCKS AND RESETS
  task automatic clock_core();
    clk_core = 0;
    tick_core = 0;
    forever begin
      #(core_ns / 2.0);
      seen_ing_valid = ing_valid;
      seen_ing_ready = ing_ready;
      seen_rsp_valid = rsp_valid;
      seen_rsp_data = rsp_data;
      seen_rsp_last = rsp_last;
      clk_core = 1;
      #(SKEW_NS);
      tick_core = 1;
      #(core_ns / 2.0 - SKEW_NS);
      clk_core = 0;
      tick_core = 0;
    end
  endtask

  // Both PON clocks run at the core period, each with its own phase, so that the FIFOs never limit a lane.
  // The tiny case runs them at the rated clock instead.
  task automatic clock_pon(int quad);
    tick_pon[quad] = 0;
    #(0.37 + 1.3 * quad);
    forever begin
      #(pon_ns[quad] / 2.0);
      for (int p = 4 * quad; p < 4 * quad + 4; p++) begin
        seen_pon_data[p] = pon_data[p];
        seen_pon_valid[p] = pon_valid[p];
        seen_pon_ready[p] = pon_ready[p];
      end
      if (quad == 0) clk_pon_a = 1;
      else clk_pon_b = 1;
      #(SKEW_NS);
      tick_pon[quad] = 1;
      #(pon_ns[quad] / 2.0 - SKEW_NS);
      if (quad == 0) clk_pon_a = 0;
      else clk_pon_b = 0;
      tick_pon[quad] = 0;
    end
  endtask

  // BANK GRANT PROBE
  // Per lane, slots are counted by the slot cycle in which their payload read was granted, together with
  // the cycles that the cell step spent waiting for that grant. The cell steps of the key case's port
  // are taken here too.
  int grant_cycle [LANES][8];
  int step_waits [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_probe
    always @(negedge clk_core) begin
      int port;
      if (rst_core_n === 1'b1) begin
        if ((dut.g_lane[l].u_lane.rd_req_r & dut.g_lane[l].u_lane.rd_grant) != 8'd0) begin
          grant_cycle[l][dut.g_lane[l].u_lane.ph]++;
        end
        if (dut.g_lane[l].u_lane.sl_on && dut.g_lane[l].u_lane.ph == 3'd4 && dut.g_lane[l].u_lane.rd_req_r != 8'd0) begin
          step_waits[l]++;
        end
        port = l * PORTS_PER_LANE + int'(dut.g_lane[l].u_lane.c);
        if (dut.g_lane[l].u_lane.comp_go && dut.g_lane[l].u_lane.sl_cmd && dut.g_lane[l].u_lane.x.cmd &&
            dut.g_lane[l].u_lane.x.hdr && track_steps[port]) begin
          steps[port].push_back('{$realtime, dut.g_lane[l].u_lane.cmd_new.pid});
        end
      end
    end
  end

  // REFETCH STALLS
  // Cycles of the window in which a lane's cell step waits on the refetch of a head word that was taken
  // from the tail fields. This figure reads the lane's internals, not the block's ports. With
  // +stalls_from_start the count runs from the framers' start instead, through the fall of the backlog.
  int refetch_stalls [LANES];
  bit stalls_from_start;

  function automatic bit in_stall_count();
    if (stalls_from_start) begin
      return framers_at > 0.0 && now_cycles() >= framers_at && now_cycles() < check_to;
    end
    return in_window();
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : g_refetch
    always @(negedge clk_core) begin
      if (rst_core_n === 1'b1 && in_stall_count()) begin
        if (dut.g_lane[l].u_lane.sl_on && dut.g_lane[l].u_lane.ph == 3'd4 && dut.g_lane[l].u_lane.refetch &&
            !dut.g_lane[l].u_lane.comp_go) begin
          refetch_stalls[l]++;
        end
      end
    end
  end

  function automatic void print_refetch();
    int total;
    total = 0;
    for (int l = 0; l < LANES; l++) begin
      $display("NOTE lane %0d: cell step waited %0d cycles on a refetch %s", l, refetch_stalls[l],
               stalls_from_start ? "from the framers' start" : "in the window");
      total += refetch_stalls[l];
    end
    if (errors == 0) $display("FIGURE refetch_stall_cycles %0d", total);
  endfunction

  function automatic void print_probe();
    for (int l = 0; l < LANES; l++) begin
      $display("NOTE lane %0d: bank grants in slot cycles 0-5: %0d %0d %0d %0d %0d %0d, cell step waited %0d cycles for a grant",
               l, grant_cycle[l][0], grant_cycle[l][1], grant_cycle[l][2], grant_cycle[l][3], grant_cycle[l][4],
               grant_cycle[l][5], step_waits[l]);
    end
  endfunction

  // KEY CASE
  task automatic wait_config();
    real start;
    start = $realtime;
    while (answers_due > 0 && $realtime - start < 50000.0) @(posedge tick_core);
    if (answers_due > 0) fail($sformatf("%0d answers missing", answers_due));
  endtask

  task automatic run_key();
    real start;
    real shortest;
    real longest;
    int key;
    int first_port;
    track_steps[KEY_PORT] = 1;
    feed_mask[KEY_PORT] = 1;

    // Fill the queue before the framers start
    start = $realtime;
    while (!filled(KEY_PORT) && CELLS - held_total >= 64 + 16 + 2 * cells_of(length_max)) begin
      if ($realtime - start > 40000.0) begin
        fail("the queue did not fill");
        break;
      end
      @(posedge tick_core);
    end
    $display("NOTE %0.1f ns: %0d cells queued, framers start", $realtime, held_total);
    first_port = lane_of(KEY_PORT) * PORTS_PER_LANE;
    for (int p = first_port; p < first_port + PORTS_PER_LANE; p++) begin
      fr_pace[p] = (p == KEY_PORT) ? KEY_PACE : idle_pace;
      fr_kick[p] = p == KEY_PORT || idle_pace > 0;
      fr_on[p] = p == KEY_PORT || idle_pace > 0;
    end

    // Key changes, a few cycles to a few packets apart. The framer takes a word every KEY_PACE cycles,
    // so that the lane waits for room between slots and a SET_QUEUE can reach the queue between two
    // fragments of a cut packet. Enqueues wait while a SET_QUEUE is in flight, because they take the
    // queue ahead of it.
    key = 0;
    for (int i = 0; i < KEY_CHANGES; i++) begin
      repeat ($urandom_range(100, 0)) @(posedge tick_core);
      key = (key + 1) % 4;
      feed_mask[KEY_PORT] = 0;
      send_key(key);
      wait_config();
      feed_mask[KEY_PORT] = 1;
    end
    feed_mask[KEY_PORT] = 0;

    // Drain
    start = $realtime;
    while (held[KEY_PORT] > 0 && $realtime - start < 200000.0) @(posedge tick_core);
    if (held[KEY_PORT] > 0) fail($sformatf("key check: %0d cells of port %0d never left", held[KEY_PORT], KEY_PORT));
    $display("NOTE key changes: %0d, packets: %0d, %0d with one key allowed and %0d sent during a SET_QUEUE", key_ops.size(),
             key_packets, key_strict, key_either);
    $display("NOTE later fragments: %0d, %0d of them with a SET_QUEUE in flight since their packet's first fragment",
             key_cut, key_cut_across);
    if (key_cut_across == 0) fail("key check: no SET_QUEUE fell between two fragments of a packet");
    shortest = 1.0e9;
    longest = 0.0;
    foreach (key_ops[i]) begin
      real cycles;
      cycles = (key_ops[i].response - key_ops[i].request) / core_ns;
      if (cycles < shortest) shortest = cycles;
      if (cycles > longest) longest = cycles;
    end
    $display("NOTE SET_QUEUE answered %0.0f to %0.0f cycles after its beat", shortest, longest);
    $display("FIGURE %s %0d", figure_name, key_packets);
  endtask

  // CONFIGURATION UNDER DROPS
  // The flood port's cell limit is 1, so every data packet of it is dropped at its first beat. While
  // such packets keep coming, each try puts one configuration beat among them and waits for its
  // answer, which must come within answer_bound cycles of the beat.
  bit flood_on;
  int flood_beats;          // largest beats a packet
  int flood_idle;           // idle cycles in every 100
  int flood_sent [QUEUES];  // packets of the flood port whose beats are queued, per queue
  int answer_bound;

  task automatic flood_feeder();
    item_t item;
    forever begin
      @(posedge tick_core);
      if (!flood_on || ing_items.size() > 2) continue;
      item.cfg = 0;
      item.port = FLOOD_PORT;
      item.onu = $urandom_range(QUEUES - 1);
      item.length = $urandom_range(32 * flood_beats, (flood_beats > 1) ? 33 : 1);
      item.ident = 0;
      item.tag = 0;
      item.gap = 0;
      while ($urandom_range(99) < flood_idle) item.gap++;
      ing_items.push_back(item);
      flood_sent[item.onu]++;
    end
  endtask

  function automatic void check_word(int tried, string name, int index, logic [31:0] word, logic [31:0] expected);
    if (word !== expected) fail($sformatf("try %0d: %s word %0d is %08h, expected %08h", tried, name, index, word, expected));
  endfunction

  task automatic run_flood();
    int op;
    int tag;
    int offset;
    int late;
    int waited;
    int longest [int];
    int drops_low;
    int drops_high;
    logic [31:0] setting;
    logic [31:0] value;
    real start;
    answer_t reply;
    string name;
    if (!$value$plusargs("bound=%d", answer_bound)) fail("the case needs +bound, the longest wait for an answer");
    untracked[FLOOD_PORT] = 1;
    fork
      flood_feeder();
    join_none
    foreach (flood_sent[q]) flood_sent[q] = 0;
    send_config(OP_SET_LIMIT, FLOOD_PORT, 1);
    wait_answers();
    answers.delete();
    setting = 32'h0000_0800;
    late = 0;
    longest[OP_SET_QUEUE] = 0;
    longest[OP_GET_QUEUE] = 0;
    longest[OP_GET_PORT] = 0;

    for (int tried = 0; tried < FLOOD_TRIES; tried++) begin

      // Traffic of the try
      case ((tried / 5) % 4)
        2: begin
          flood_beats = 3;
          flood_idle = 0;
        end
        3: begin
          flood_beats = 1;
          flood_idle = 30;
        end
        default: begin
          flood_beats = 1;
          flood_idle = 0;
        end
      endcase
      if (tried % 5 < 4) begin
        op = OP_SET_QUEUE;
        value = {14'd0, 2'((tried + 1) % 4), 16'h1000 + 16'(16 * tried)};
      end else begin
        op = ((tried / 5) % 2 == 0) ? OP_GET_QUEUE : OP_GET_PORT;
        value = 32'(tried);
      end
      tag = tried % 256;
      drops_low = flood_sent[FLOOD_QUEUE];

      // Flood, then the operation among it
      flood_on = 1;
      offset = $urandom_range(80, 20);
      repeat (offset) @(posedge tick_core);
      drops_high = flood_sent[FLOOD_QUEUE];
      begin
        item_t item;
        item.cfg = 1;
        item.port = FLOOD_PORT;
        item.onu = FLOOD_QUEUE;
        item.op = op;
        item.tag = tag;
        item.gap = 0;
        item.ident = 0;
        item.value = value;
        ing_items.push_back(item);
        answers_due++;
      end
      begin
        int taken_before;
        taken_before = config_beats;
        start = $realtime;
        while (config_beats == taken_before && $realtime - start < 20000.0) @(posedge tick_core);
        if (config_beats == taken_before) begin
          fail($sformatf("try %0d: the configuration beat was never taken", tried));
          break;
        end
      end

      // The flood goes on until the answer or ten bounds after the beat
      while (answers.size() == 0 && now_cycles() - config_taken < 10 * answer_bound) @(posedge tick_core);
      flood_on = 0;
      start = $realtime;
      while (answers.size() == 0 && $realtime - start < 5000.0) @(posedge tick_core);
      if (answers.size() == 0) begin
        fail($sformatf("try %0d: op %0d never answered", tried, op));
        break;
      end
      while (answers[0].count < ((op == OP_SET_QUEUE) ? 1 : 4) && $realtime - start < 5000.0) @(posedge tick_core);
      reply = answers.pop_front();

      // Wait and content
      waited = $rtoi(reply.at - config_taken + 0.5);
      if (waited > longest[op]) longest[op] = waited;
      name = (op == OP_SET_QUEUE) ? "SET_QUEUE" : ((op == OP_GET_QUEUE) ? "GET_QUEUE" : "GET_PORT");
      if (waited > answer_bound) begin
        late++;
        $display("NOTE try %0d: %s answered %0d cycles after its beat, %0d beats a packet, %0d%% idle", tried, name,
                 waited, flood_beats, flood_idle);
        fail($sformatf("try %0d: %s answered %0d cycles after its beat, above the bound of %0d", tried, name, waited,
                       answer_bound));
      end
      if (reply.count != ((op == OP_SET_QUEUE) ? 1 : 4)) begin
        fail($sformatf("try %0d: %s answer of %0d words", tried, name, reply.count));
      end else if (op == OP_SET_QUEUE) begin
        check_word(tried, name, 0, reply.words[0], {4'(op), 4'd0, 8'(tag), 16'd0});
        setting = value;
      end else if (op == OP_GET_QUEUE) begin
        check_word(tried, name, 0, reply.words[0], {4'(op), 4'd0, 8'(tag), 16'd0});
        check_word(tried, name, 1, reply.words[1], 32'd0);
        check_word(tried, name, 2, reply.words[2], setting);
        check_word(tried, name, 3, {16'd0, reply.words[3][15:0]}, 32'h0000_8000);
        if (reply.words[3][31:16] < drops_low || reply.words[3][31:16] > drops_high) begin
          fail($sformatf("try %0d: GET_QUEUE shows %0d drops, expected %0d to %0d", tried, reply.words[3][31:16],
                         drops_low, drops_high));
        end
      end else begin
        check_word(tried, name, 0, reply.words[0], {4'(op), 4'd0, 8'(tag), 16'd0});
        check_word(tried, name, 1, reply.words[1], 32'(fr_words[FLOOD_PORT] * 8));
        check_word(tried, name, 2, reply.words[2], {4'd0, 12'(CELLS), 4'd0, 12'd1});
        check_word(tried, name, 3, reply.words[3], 32'd0);
      end

      // Settle before the next try
      wait_answers();
      repeat (64) @(posedge tick_core);
    end

    $display("NOTE %0d tries on port %0d queue %0d, %0d answers above %0d cycles; longest waits: SET_QUEUE %0d, GET_QUEUE %0d, GET_PORT %0d",
             FLOOD_TRIES, FLOOD_PORT, FLOOD_QUEUE, late, answer_bound, longest[OP_SET_QUEUE], longest[OP_GET_QUEUE],
             longest[OP_GET_PORT]);
    $display("FIGURE %s %0d", figure_name, longest[OP_SET_QUEUE]);
  endtask

  // WINDOW CASES
  // These cases measure lanes over one window of core cycles, each with a traffic manager rule of its
  // own. Busy ports' framers take every word, the other framers a word in a cycle with a chance of
  // 0.148, a port's line rate at the rated PON clock. SET_LIMIT is 2,048 on every port. In short_visit
  // and last_queue, frame_bytes keeps its reset value, so no frame starts in the window, and after
  // TRAFFIC_CYCLES of traffic the cycles of a window of CELL_WINDOW are divided by the whole cells that
  // left the busy ports of each lane in it. A packet is waiting from its last beat's transfer until its
  // first header leaves the port, and a busy port with fewer than FEW_PACKETS waiting at any time of the
  // window fails the run.
  //
  // The tiny case gives the worst port's bytes a cycle, counting data XGEM frames whole (header, payload
  // and padding, 12 bytes for a packet of 1 to 4 bytes). It is the mean over windows of BYTE_WINDOW
  // cycles that start in each of the BYTE_WINDOW cycles after TINY_SETTLE (or +settle), so that the
  // words' crossing into the PON clock does not move the third decimal.
  //
  // With +windows=N, short_visit and last_queue measure N consecutive windows of CELL_WINDOW instead, and
  // frames start inside them. A lane is judged in a window only if each of its busy ports had at least
  // JUDGE_PACKETS (or +judge_packets) waiting all through it, and the figure is the worst judged window.
  // FEW_PACKETS does not apply there, and a busy lane with no judged window fails the run.
  //
  // With +free_slots as well, a second figure counts the core cycles of each lane's judged windows in
  // which the lane had a free slot and started none, summed over the busy lanes. Without +windows that
  // figure is never printed, so such a row fails for want of it.
  //
  // With +hold_below=N the tiny case's traffic manager offers a port's packet after the framers' start
  // only while that port has fewer than N packets waiting. The backlog then falls from the preload and
  // stays at one or two packets a queue, and a port above N in the window fails the run.
  //
  // The accept case gives the rate at which ingress takes one-cell packets for one busy port while its
  // lane sends. Each packet goes to an empty queue among the first ACCEPT_QUEUES (or +queues), so every
  // visit sends one cell, and the other framers stay stalled, so every slot of the lane goes to the busy
  // port. The traffic manager offers packets back to back until ACCEPT_HIGH are waiting and resumes at
  // ACCEPT_LOW, because a port that takes packets faster than its lane sends them would otherwise run
  // out of empty queues within about 1,500 cycles. The figure is the mean gap in core cycles between
  // packets taken back to back in the window. The first ACCEPT_REFILL packets after a pause go into the
  // ingress buffer and the enqueue queue at one a cycle and end no gap. The run fails if the traffic
  // manager finds no empty queue for an offer in the window, or if the lane takes more than LANE_LIMIT
  // cycles a cell there. With +pace=N the busy port's framer takes a word every N cycles instead of
  // every cycle.
  bit busy_port [PORTS];
  int depth_of [PORTS][QUEUES];     // most packets a queue keeps
  int offer_port;
  int tiny_offered [PORTS];
  int hold_below;                   // 0 for no hold
  int tiny_settle;
  bit holding;
  real framers_at;                  // core cycles
  real check_from;
  real check_to;
  int window_cells_of [LANES];
  int windows;                                  // 0 for one window
  int judge_packets;
  int cells_in_window [LANES][MAX_WINDOWS];
  bit judged_window [LANES][MAX_WINDOWS];
  bit free_slots_on;
  int free_slots [LANES][MAX_WINDOWS];
  int fewest_in_window [PORTS][MAX_WINDOWS];
  int byte_trace [PORTS][$];
  int fewest [PORTS];
  int most [PORTS];
  bit few_seen;
  bit many_seen;
  int offer_beats;
  int offer_waits;
  bit accept_paused [PORTS];
  int accept_run [PORTS];           // packets taken since the last cycle without an offer
  real accept_last [PORTS];         // core cycles, the last packet taken
  real accept_cycles [PORTS];
  int accept_gaps [PORTS];
  int accept_packets [PORTS];       // every packet taken in the window
  int accept_pauses [PORTS];
  int accept_starved;
  int accept_port;
  real accept_cell_time [$];        // core cycles, cells of the busy port in the window
  int busy_pace;                    // cycles a word at the busy port's framer

  function automatic bit in_window();
    return now_cycles() >= check_from && now_cycles() < check_to;
  endfunction

  function automatic int waiting_packets(int p);
    return taken_packets[p] - started_packets[p] - drops[p];
  endfunction

  function automatic void accept_taken(int p);
    accept_run[p]++;
    if (in_window()) accept_packets[p]++;
    if (accept_run[p] > ACCEPT_REFILL && in_window() && accept_last[p] >= check_from) begin
      accept_cycles[p] += now_cycles() - accept_last[p];
      accept_gaps[p]++;
    end
    accept_last[p] = now_cycles();
  endfunction

  // Lane cycles a cell, the mean over the window's cells of the time to the cell half the window later,
  // so that a cell's place in its XGEM frame does not move the third decimal
  function automatic real accept_lane_figure();
    int span;
    real sum;
    span = accept_cell_time.size() / 2;
    if (span == 0) return 0.0;
    sum = 0.0;
    for (int i = 0; i + span < accept_cell_time.size(); i++) sum += accept_cell_time[i + span] - accept_cell_time[i];
    return sum / (accept_cell_time.size() - span) / span;
  endfunction

  // A cycle without an offer ends a run of packets taken back to back
  always @(posedge tick_core) begin
    if (seen_ing_valid !== 1'b1) begin
      for (int p = 0; p < PORTS; p++) accept_run[p] = 0;
    end
  end

  function automatic int window_index();
    int index;
    index = $rtoi((now_cycles() - check_from) / CELL_WINDOW);
    return (index < windows) ? index : windows - 1;
  endfunction

  function automatic void window_cell(int p);
    if (case_name == "accept" && busy_port[p] && in_window()) accept_cell_time.push_back(now_cycles());
    if (busy_port[p] && in_window()) window_cells_of[lane_of(p)]++;
    if (busy_port[p] && in_window() && windows > 0) cells_in_window[lane_of(p)][window_index()]++;
  endfunction

  // Queue of the port's next packet, or -1 when the port gets none in this turn
  function automatic int offer_queue(int p);
    int sent;
    int q;
    sent = sent_queue[p];
    if (case_name == "tiny") begin
      if (holding && waiting_packets(p) >= hold_below) return -1;
      tiny_offered[p]++;
      return (tiny_offered[p] - 1) % queues_used;
    end

    // accept: offers pause and resume, each onto the next empty queue after the one last fed
    if (case_name == "accept") begin
      if (accept_paused[p] && waiting_packets(p) > ACCEPT_LOW) return -1;
      if (!accept_paused[p] && waiting_packets(p) >= ACCEPT_HIGH) begin
        accept_paused[p] = 1;
        if (in_window()) accept_pauses[p]++;
        return -1;
      end
      accept_paused[p] = 0;
      for (int i = 0; i < queues_used; i++) begin
        q = (feed_queue[p] + i) % queues_used;
        if (expq[p][q].size() == 0) begin
          feed_queue[p] = (q + 1) % queues_used;
          return q;
        end
      end
      if (in_window()) accept_starved++;
      return -1;
    end
    if (held[p] >= WAIT_CELLS || sent < 0) return -1;
    if (case_name == "last_queue") return sent;

    // short_visit: half the ring ahead of the queue last sent, onto a queue below its depth
    for (int i = 0; i < OFFER_TRIES; i++) begin
      q = (sent + QUEUES / 2 + $urandom_range(31)) % QUEUES;
      if (expq[p][q].size() < depth_of[p][q]) return q;
    end
    return -1;
  endfunction

  // Busy ports in turn
  function automatic bit next_offer(output item_t item);
    for (int i = 0; i < PORTS; i++) begin
      int p;
      int q;
      p = (offer_port + i) % PORTS;
      if (!busy_port[p]) continue;
      q = offer_queue(p);
      if (q < 0) continue;
      item = packet_item(p, q, $urandom_range(length_max, length_min));
      offer_port = (p + 1) % PORTS;
      return 1;
    end
    return 0;
  endfunction

  // ing_valid stays high while the traffic manager has a packet
  task automatic offer_process();
    item_t item;
    forever begin
      if (next_offer(item)) send_item(item);
      else @(posedge tick_core);
    end
  endtask

  task automatic preload();
    case (case_name)
      "tiny": begin
        item_t item;
        for (int i = 0; i < TINY_PRELOAD * PORTS; i++) if (next_offer(item)) send_item(item);
      end
      "accept": begin
        item_t item;
        for (int i = 0; i < ACCEPT_PRELOAD; i++) if (next_offer(item)) send_item(item);
      end
      "last_queue": begin
        for (int q = 0; q < queues_used; q++) begin
          for (int p = 0; p < PORTS; p++) begin
            if (busy_port[p]) repeat ($urandom_range(12, 4)) send_item(packet_item(p, q, length_max));
          end
        end
      end
      default: begin
        for (int q = 0; q < QUEUES; q++) begin
          for (int p = 0; p < PORTS; p++) begin
            if (busy_port[p]) repeat (depth_of[p][q]) send_item(packet_item(p, q, length_max));
          end
        end
      end
    endcase
  endtask

  always @(posedge tick_core) begin
    if (window_run && in_window()) begin
      if (seen_ing_valid === 1'b1 && seen_ing_ready === 1'b1) offer_beats++;
      if (seen_ing_valid === 1'b1 && seen_ing_ready !== 1'b1) offer_waits++;
      for (int p = 0; p < PORTS; p++) begin
        int waiting;
        if (!busy_port[p]) continue;
        if (case_name == "tiny") byte_trace[p].push_back(data_bytes[p]);
        waiting = waiting_packets(p);
        if (waiting < fewest[p]) fewest[p] = waiting;
        if (waiting > most[p]) most[p] = waiting;
        if (windows > 0 && waiting < fewest_in_window[p][window_index()]) fewest_in_window[p][window_index()] = waiting;
        if (holding && waiting > hold_below && !many_seen) begin
          many_seen = 1;
          fail($sformatf("port %0d had %0d packets waiting at cycle %0.0f of the window, above the hold of %0d", p,
                         waiting, now_cycles() - check_from, hold_below));
        end
        if (waiting < FEW_PACKETS && !few_seen && windows == 0) begin
          few_seen = 1;
          fail($sformatf("port %0d had %0d packets waiting at cycle %0.0f of the window, fewer than %0d", p, waiting,
                         now_cycles() - check_from, FEW_PACKETS));
        end
      end
    end
  end

  // Free slots from the lane's internals
  for (genvar l = 0; l < LANES; l++) begin : g_free_slot
    always @(negedge clk_core) begin
      if (rst_core_n === 1'b1 && free_slots_on && windows > 0 && in_window()) begin
        if (dut.g_lane[l].u_lane.slot_free && !dut.g_lane[l].u_lane.start) free_slots[l][window_index()]++;
      end
    end
  end

  // Worst judged window over the busy lanes
  function automatic real worst_window();
    real worst;
    worst = 0.0;
    for (int l = 0; l < LANES; l++) begin
      bit lane_busy;
      int judged;
      real lane_worst;
      lane_busy = 0;
      for (int p = 0; p < PORTS; p++) if (busy_port[p] && lane_of(p) == l) lane_busy = 1;
      if (!lane_busy) continue;
      judged = 0;
      lane_worst = 0.0;
      for (int w = 0; w < windows; w++) begin
        int cells;
        bit full;
        string figure;
        string waiting;
        cells = cells_in_window[l][w];
        figure = (cells > 0) ? $sformatf("%0.3f cycles a cell", real'(CELL_WINDOW) / cells) : "no figure";

        // Backlog of each busy port
        full = 1;
        waiting = "";
        for (int p = 0; p < PORTS; p++) begin
          if (!busy_port[p] || lane_of(p) != l) continue;
          waiting = {waiting, $sformatf(", port %0d down to %0d packets waiting", p, fewest_in_window[p][w])};
          if (fewest_in_window[p][w] < judge_packets) full = 0;
        end
        if (!full) begin
          $display("NOTE lane %0d window %0d: %0d cells, %s, not judged%s, below %0d", l, w + 1, cells, figure, waiting,
                   judge_packets);
          continue;
        end
        $display("NOTE lane %0d window %0d: %0d cells, %s, judged%s", l, w + 1, cells, figure, waiting);
        judged++;
        judged_window[l][w] = 1;
        if (cells == 0) begin
          fail($sformatf("lane %0d: no cell left its busy ports in judged window %0d", l, w + 1));
          continue;
        end
        if (real'(CELL_WINDOW) / cells > lane_worst) lane_worst = real'(CELL_WINDOW) / cells;
      end

      // Lane summary
      if (judged == 0) begin
        fail($sformatf("lane %0d: none of %0d windows judged", l, windows));
        continue;
      end
      $display("NOTE lane %0d: %0d of %0d windows judged, worst %0.3f cycles a cell", l, judged, windows, lane_worst);
      if (lane_worst > worst) worst = lane_worst;
    end
    return worst;
  endfunction

  // Free slots of the judged windows over the busy lanes
  function automatic void print_free_slots();
    int total;
    total = 0;
    for (int l = 0; l < LANES; l++) begin
      bit lane_busy;
      int count;
      int judged;
      lane_busy = 0;
      for (int p = 0; p < PORTS; p++) if (busy_port[p] && lane_of(p) == l) lane_busy = 1;
      if (!lane_busy) continue;
      count = 0;
      judged = 0;
      for (int w = 0; w < windows; w++) begin
        if (!judged_window[l][w]) continue;
        count += free_slots[l][w];
        judged++;
      end
      $display("NOTE lane %0d: %0d cycles with a free slot and no start in %0d judged windows", l, count, judged);
      total += count;
    end
    if (errors == 0) $display("FIGURE free_slot_cycles %0d", total);
  endfunction

  task automatic run_window();
    real worst;

    // Configuration, then a PON reset for a new frame_bytes
    rst_pon_a_n = 1;
    rst_pon_b_n = 1;
    for (int p = 0; p < PORTS; p++) begin
      send_config(OP_SET_LIMIT, p, CELLS);
      fr_words[p] = RESET_FRAME / 8;
      if (case_name == "tiny") begin
        send_config(OP_SET_FRAME, p, TINY_FRAME);
        fr_words[p] = TINY_FRAME / 8;
      end
    end
    wait_answers();
    if (case_name == "tiny") begin
      rst_pon_a_n = 0;
      rst_pon_b_n = 0;
      #(TINY_RESET_NS);
      rst_pon_a_n = 1;
      rst_pon_b_n = 1;
    end
    #(100.0);

    // Queues filled before the framers start
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < QUEUES; q++) depth_of[p][q] = (case_name == "short_visit") ? $urandom_range(depth, 1) : 0;
    end
    preload();
    repeat (400) @(posedge tick_core);
    $display("NOTE %0.1f ns: %0d cells queued, framers start", $realtime, held_total);
    framers_at = now_cycles();
    check_from = framers_at + ((case_name == "tiny") ? tiny_settle : TRAFFIC_CYCLES);
    check_to = check_from + ((case_name == "tiny") ? 2 * BYTE_WINDOW : CELL_WINDOW * ((windows > 0) ? windows : 1));
    for (int p = 0; p < PORTS; p++) begin
      fr_pace[p] = busy_port[p] ? busy_pace : 1;
      fr_chance[p] = busy_port[p] ? 0 : IDLE_CHANCE;
      fr_kick[p] = 1;
      fr_on[p] = busy_port[p] || case_name != "accept";
    end
    holding = hold_below > 0 && case_name == "tiny";
    if (holding) $display("NOTE a port is offered packets only below %0d waiting", hold_below);
    fork
      offer_process();
    join_none
    while (now_cycles() < check_to + 1.0) @(posedge tick_core);

    // Figures
    $display("NOTE window of %0.0f cycles from cycle %0.0f after the framers' start: %0d beats taken, %0d cycles waiting on ing_ready",
             check_to - check_from, check_from - framers_at, offer_beats, offer_waits);
    worst = 0.0;
    for (int l = 0; l < LANES && windows == 0; l++) begin
      bit lane_busy;
      real figure;
      lane_busy = 0;
      for (int p = 0; p < PORTS; p++) if (busy_port[p] && lane_of(p) == l) lane_busy = 1;
      if (!lane_busy) continue;
      if (window_cells_of[l] == 0) begin
        fail($sformatf("lane %0d: no cell left its busy ports in the window", l));
        continue;
      end
      figure = (check_to - check_from) / window_cells_of[l];
      $display("NOTE lane %0d: %0d cells in %0.0f cycles, %0.3f cycles a cell", l, window_cells_of[l],
               check_to - check_from, figure);
      if (figure > worst) worst = figure;
    end
    if (windows > 0) worst = worst_window();
    for (int p = 0; p < PORTS; p++) begin
      if (busy_port[p]) $display("NOTE port %0d: %0d to %0d packets waiting in the window", p, fewest[p], most[p]);
    end
    if (case_name == "accept") begin
      string lane_figure;
      lane_figure = $sformatf("%0.3f", accept_lane_figure());
      $display("NOTE lane %0d: %s cycles a cell, the mean over %0d cells", lane_of(accept_port), lane_figure,
               accept_cell_time.size());
      if (accept_cell_time.size() < 2) begin
        fail($sformatf("lane %0d: fewer than two cells in the window", lane_of(accept_port)));
      end else if (lane_figure.atoreal() > LANE_LIMIT) begin
        fail($sformatf("lane %0d: %s cycles a cell in the window, above %0.1f", lane_of(accept_port), lane_figure,
                       LANE_LIMIT));
      end
      if (accept_starved > 0) fail($sformatf("no empty queue for an offer in %0d cycles of the window", accept_starved));
      worst = 0.0;
      for (int p = 0; p < PORTS; p++) begin
        real figure;
        if (!busy_port[p]) continue;
        $display("NOTE port %0d: %0d packets taken in the window, %0d pauses of the offers", p, accept_packets[p],
                 accept_pauses[p]);
        if (accept_gaps[p] == 0) begin
          fail($sformatf("port %0d: no packets taken back to back in the window", p));
          continue;
        end
        figure = accept_cycles[p] / accept_gaps[p];
        $display("NOTE port %0d: %0d gaps between packets taken back to back, %0.0f cycles, %0.3f cycles a packet", p,
                 accept_gaps[p], accept_cycles[p], figure);
        if (figure > worst) worst = figure;
      end
      if (errors == 0) $display("FIGURE window_cycles_per_cell %s", lane_figure);
    end
    if (case_name == "tiny") begin
      worst = 1.0e9;
      for (int p = 0; p < PORTS; p++) begin
        real sum;
        int count;
        real figure;
        if (!busy_port[p]) continue;
        sum = 0.0;
        count = 0;
        for (int j = 0; j + BYTE_WINDOW < byte_trace[p].size(); j++) begin
          sum += byte_trace[p][j + BYTE_WINDOW] - byte_trace[p][j];
          count++;
        end
        if (count == 0) begin
          fail($sformatf("port %0d: no byte window", p));
          continue;
        end
        figure = sum / count / BYTE_WINDOW;
        $display("NOTE port %0d: %0.4f bytes a cycle, the mean of %0d windows of %0d cycles", p, figure, count,
                 BYTE_WINDOW);
        if (figure < worst) worst = figure;
      end
    end
    if (errors == 0) $display("FIGURE %s %0.3f", figure_name, worst);
    if (windows > 0 && free_slots_on) print_free_slots();
    if (case_name == "tiny") print_refetch();
  endtask

  // PHASES
  // One phase measures the lanes of the ports in its mask. The framers of the other ports of those
  // lanes run too, so that an idle port sends idle frames as it would in service.
  task automatic run_phase(int mask, output real worst);
    real start;
    real limit;
    bit all_done;
    worst = 0.0;
    for (int p = 0; p < PORTS; p++) begin
      measured[p] = mask[p];
      feed_mask[p] = mask[p];
      win_idles[p] = 0;
      win_frames[p] = 0;
      visits[p] = 0;
      visits_shaped[p] = 0;
      visit_pid[p] = -1;
      visit_counted[p] = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      lane_measured[l] = 0;
      lane_cells[l] = 0;
      cell_time[l].delete();
      win_open[l] = 0;
      win_done[l] = 0;
    end
    for (int p = 0; p < PORTS; p++) if (mask[p]) lane_measured[lane_of(p)] = 1;
    backlog_short = 0;
    win_cycles = 0;
    win_beats = 0;
    win_waits = 0;

    // Fill the queues before the framers start
    start = $realtime;
    forever begin
      int ready_ports;
      ready_ports = 0;
      for (int p = 0; p < PORTS; p++) if (!mask[p] || filled(p)) ready_ports++;
      if (ready_ports == PORTS || CELLS - held_total < 64 + 16 + 2 * cells_of(length_max)) break;
      if ($realtime - start > 20000.0) begin
        fail("the queues did not fill");
        break;
      end
      @(posedge tick_core);
    end
    $display("NOTE %0.1f ns: %0d cells queued, framers start", $realtime, held_total);
    for (int p = 0; p < PORTS; p++) begin
      if (lane_measured[lane_of(p)] && !fr_on[p]) begin
        fr_pace[p] = mask[p] ? 1 : idle_pace;
        fr_kick[p] = idle_pace > 0 || mask[p];
        fr_on[p] = idle_pace > 0 || mask[p];
      end
    end

    // Wait for every measured lane's window
    limit = $realtime + core_ns * (WARM_CELLS + window_cells + WINDOWS) * 40.0;
    do begin
      @(posedge tick_core);
      all_done = 1;
      for (int l = 0; l < LANES; l++) if (lane_measured[l] && !win_done[l]) all_done = 0;
    end while (!all_done && $realtime < limit);
    for (int p = 0; p < PORTS; p++) feed_mask[p] = 0;
    $display("NOTE ingress over %0d cycles of open windows: %0d beats taken, %0d cycles waiting on ing_ready",
             win_cycles, win_beats, win_waits);

    if (backlog_short) begin
      fail($sformatf("port %0d ran out of backlog at %0.1f ns with %0d cells held", backlog_port, backlog_ns,
                     backlog_cells));
    end
    for (int l = 0; l < LANES; l++) begin
      real figure;
      real span;
      real shortest;
      real longest;
      if (!lane_measured[l]) continue;
      if (!win_done[l]) begin
        fail($sformatf("lane %0d: window short, %0d of %0d cells", l, cell_time[l].size(), window_cells + WINDOWS));
        continue;
      end
      span = 0.0;
      shortest = 1.0e9;
      longest = 0.0;
      for (int i = 0; i < WINDOWS; i++) begin
        real cycles;
        cycles = cell_time[l][i + window_cells] - cell_time[l][i];
        span += cycles;
        if (cycles < shortest) shortest = cycles;
        if (cycles > longest) longest = cycles;
      end
      figure = span / WINDOWS / window_cells;
      $display("NOTE lane %0d: %0d cells in %0.1f to %0.1f cycles, %0.4f cycles a cell", l, window_cells, shortest,
               longest, figure);
      if (figure > worst) worst = figure;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (!mask[p]) continue;
      $display("NOTE port %0d: %0d visits, %0d of them of %0d to %0d packets, %0d idle frames, %0d frame starts",
               p, visits[p], visits_shaped[p], visit_min, visit_max, win_idles[p], win_frames[p]);
      if (visits[p] == 0 || visits_shaped[p] < 0.95 * visits[p]) begin
        fail($sformatf("port %0d: only %0d of %0d visits had %0d to %0d packets", p, visits_shaped[p], visits[p],
                       visit_min, visit_max));
      end
      if (win_idles[p] > 0) fail($sformatf("port %0d: %0d idle frames inside the window", p, win_idles[p]));
      if (win_frames[p] > 0) fail($sformatf("port %0d: a frame started inside the window", p));
    end

    // Drain before the next phase
    start = $realtime;
    while ($realtime - start < 60000.0) begin
      int left;
      left = 0;
      for (int p = 0; p < PORTS; p++) if (mask[p]) left += held[p];
      if (left == 0) break;
      @(posedge tick_core);
    end
  endtask

  // START
  initial begin
    real worst;
    real phase_worst;
    int masks [$];
    errors = 0;
    next_ident = 0;
    held_total = 0;
    drops_total = 0;
    drop_overtakes = 0;
    answers_due = 0;
    answer.count = 0;
    config_beats = 0;
    flood_on = 0;
    feed_port = 0;
    if (!$value$plusargs("case=%s", case_name)) case_name = "one_cell";
    if (!$value$plusargs("busy=%s", busy)) busy = "both";
    if (!$value$plusargs("ports=%h", busy_ports)) busy_ports = 0;
    if (busy == "ports" && (busy_ports <= 0 || busy_ports > 255)) fail("+busy=ports needs +ports=HEX, a mask of ports");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("window=%d", window_cells)) window_cells = 4000;
    if (!$value$plusargs("idle_pace=%d", idle_pace)) idle_pace = 7;
    if (window_cells < 2000) fail("a window holds at least 2,000 cells");
    if (!$value$plusargs("period_ns=%f", core_ns)) core_ns = 0.952;
    if (!$value$plusargs("forget_drop=%d", forget_drop)) forget_drop = 0;
    if (!$value$plusargs("hide_drop=%d", hide_drop)) hide_drop = 0;
    if (!$value$plusargs("hold_below=%d", hold_below)) hold_below = 0;
    if (hold_below < 0 || (hold_below > 0 && case_name != "tiny")) fail("+hold_below=N is for tiny, N above 0");
    if (!$value$plusargs("settle=%d", tiny_settle)) tiny_settle = TINY_SETTLE;
    if (!$value$plusargs("pace=%d", busy_pace)) busy_pace = 1;
    if (busy_pace < 1 || (busy_pace > 1 && case_name != "accept")) begin
      fail("+pace=N is for accept, N above 0");
      busy_pace = 1;
    end
    if (!$value$plusargs("windows=%d", windows)) windows = 0;
    if (windows < 0 || windows > MAX_WINDOWS || (windows > 0 && case_name != "short_visit" && case_name != "last_queue")) begin
      fail($sformatf("+windows=N is for short_visit and last_queue, N from 1 to %0d", MAX_WINDOWS));
      windows = 0;
    end
    if (!$value$plusargs("judge_packets=%d", judge_packets)) judge_packets = JUDGE_PACKETS;
    free_slots_on = $test$plusargs("free_slots");
    stalls_from_start = $test$plusargs("stalls_from_start");
    void'($urandom(seed));
    set_case();
    pon_ns[0] = (case_name == "tiny") ? TINY_PON_NS[0] : core_ns;
    pon_ns[1] = (case_name == "tiny") ? TINY_PON_NS[1] : core_ns;
    figure_name = (LANES == 8) ? $sformatf("%s_l8", case_name) : $sformatf("%s_%s_l%0d", case_name, busy, LANES);
    if (busy == "ports") figure_name = $sformatf("%s_ports%02h_l%0d", case_name, busy_ports, LANES);
    if (case_name == "key") figure_name = "key_packets_checked";
    if (case_name == "set_queue_flood") figure_name = "set_queue_wait_cycles";
    if (window_run) figure_name = (case_name == "tiny") ? "port_bytes_a_cycle" : "window_cycles_per_cell";
    if (case_name == "accept") figure_name = "accept_cycles_a_packet";
    clk_pon_a = 0;
    clk_pon_b = 0;
    scan_clk = 0;
    rst_core_n = 0;
    rst_pon_a_n = 0;
    rst_pon_b_n = 0;
    rsp_ready = 1;
    idle_ingress();
    for (int p = 0; p < PORTS; p++) begin
      held[p] = 0;
      drops[p] = 0;
      drop_grants[p] = 0;
      drop_due[p] = 0;
      untracked[p] = 0;
      fr_on[p] = 0;
      fr_kick[p] = 0;
      fr_taken[p] = 0;
      fr_pace[p] = 1;
      fr_chance[p] = 0;
      fr_wait[p] = 0;
      frames[p] = 0;
      pon_ready[p] = 0;
      pon_fs[p] = 0;
      hdr_half[p] = 0;
      xg_left[p] = 0;
      cur_queue[p] = -1;
      sending_queue[p] = -1;
      sending_packets[p] = 0;
      idles[p] = 0;
      measured[p] = 0;
      feed_mask[p] = 0;
      feed_queue[p] = 0;
      track_steps[p] = 0;
      ring_next[p] = 0;
      if (feed_rule == "ring") ring_left[p] = $urandom_range(depth, depth_min);
      busy_port[p] = (case_name == "tiny") || busy_ports[p];
      taken_packets[p] = 0;
      started_packets[p] = 0;
      data_bytes[p] = 0;
      tiny_offered[p] = 0;
      accept_paused[p] = 0;
      accept_run[p] = 0;
      accept_last[p] = -1.0;
      accept_cycles[p] = 0.0;
      accept_gaps[p] = 0;
      accept_packets[p] = 0;
      accept_pauses[p] = 0;
      sent_queue[p] = -1;
      fewest[p] = 1 << 30;
      for (int w = 0; w < MAX_WINDOWS; w++) fewest_in_window[p][w] = 1 << 30;
      most[p] = 0;
    end
    accept_port = 0;
    for (int p = PORTS - 1; p >= 0; p--) if (busy_port[p]) accept_port = p;
    if (case_name == "accept" && $countones(8'(busy_ports)) != 1) begin
      fail("+case=accept takes one busy port, +busy=ports +ports=HEX");
    end
    offer_port = 0;
    few_seen = 0;
    many_seen = 0;
    holding = 0;
    offer_beats = 0;
    offer_waits = 0;
    accept_starved = 0;
    check_from = 1.0e12;
    check_to = 1.0e12;
    for (int l = 0; l < LANES; l++) begin
      window_cells_of[l] = 0;
      for (int w = 0; w < MAX_WINDOWS; w++) begin
        cells_in_window[l][w] = 0;
        judged_window[l][w] = 0;
        free_slots[l][w] = 0;
      end
      step_waits[l] = 0;
      refetch_stalls[l] = 0;
      for (int k = 0; k < 8; k++) grant_cycle[l][k] = 0;
    end
    key_packets = 0;
    key_strict = 0;
    key_either = 0;
    key_cut = 0;
    key_cut_across = 0;
    fork
      clock_core();
      clock_pon(0);
      clock_pon(1);
      forever #5.0 scan_clk = ~scan_clk;
      ingress_process();
      feeder();
    join_none
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int port = p;
        port_process(port);
      join_none
    end
    if (window_run) begin
      $display("NOTE case %s, %0d lanes, busy ports %02h, seed %0d", case_name, LANES, (case_name == "tiny") ? 8'hFF :
               busy_ports, seed);
      if (windows > 0) $display("NOTE %0d windows of %0d cycles, judged with at least %0d packets waiting at each busy port",
                                windows, CELL_WINDOW, judge_packets);
    end else begin
      $display("NOTE case %s, %0d lanes, busy %s, seed %0d, window %0d cells, idle port a word every %0d cycles",
               case_name, LANES, busy, seed, window_cells, idle_pace);
    end

    // Core first, so that the first frame of every port takes the configured length
    #(RESET_NS + 0.3);
    rst_core_n = 1;
    if (window_run) begin
      run_window();
      finish_run();
    end
    for (int p = 0; p < PORTS; p++) begin
      send_config(OP_SET_LIMIT, p, CELLS);
      fr_words[p] = (case_name == "key" && p == KEY_PORT) ? KEY_FRAME / 8 : FRAME_BYTES / 8;
      send_config(OP_SET_FRAME, p, fr_words[p] * 8);
    end
    if (case_name == "key") send_key(0);
    wait_answers();
    rst_pon_a_n = 1;
    rst_pon_b_n = 1;
    #(100.0);

    // Eight lanes at one cell in six cycles need 1.33 cells a cycle, more than the one beat a cycle
    // that ingress takes. Two lanes are measured at a time, one in each quad, because four lanes with
    // one-cell packets already leave ingress waiting on the enqueues and the queues thin out.
    if (case_name == "key") begin
      $display("NOTE %0.1f ns: key changes on port %0d queue 0", $realtime, KEY_PORT);
      run_key();
    end else if (case_name == "set_queue_flood") begin
      $display("NOTE %0.1f ns: configuration among dropped packets of port %0d", $realtime, FLOOD_PORT);
      run_flood();
    end else if (busy == "ports") begin
      masks.push_back(busy_ports);
    end else if (LANES == 8 && busy == "all") begin
      // every lane at once, beyond what ingress can feed, for the bank grant probe
      masks.push_back(8'hFF);
    end else if (LANES == 8) begin
      if (busy != "both") fail("with eight lanes every lane has one port: use +busy=both or +busy=all");
      masks.push_back(8'h11);
      masks.push_back(8'h22);
      masks.push_back(8'h44);
      masks.push_back(8'h88);
    end else if (busy == "both") begin
      masks.push_back(8'hFF);
    end else if (busy == "one") begin
      masks.push_back(8'h11);
      masks.push_back(8'h44);
    end else begin
      fail({"unknown busy setting ", busy});
    end
    worst = 0.0;
    foreach (masks[i]) begin
      $display("NOTE %0.1f ns: phase %0d, ports %02h", $realtime, i + 1, masks[i]);
      run_phase(masks[i], phase_worst);
      if (phase_worst > worst) worst = phase_worst;
    end
    if (worst > 0.0) $display("FIGURE %s %0.3f", figure_name, worst);
    print_probe();
    finish_run();
  end

  // WATCHDOG
  initial begin
    #(2000000.0);
    fail("watchdog: the run did not finish in time");
    print_probe();
    finish_run();
  end

endmodule
