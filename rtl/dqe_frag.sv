// Fragmenter: packs lane commands into 64-bit port FIFO words.
module dqe_frag #(
  parameter int PPL = 1,
  localparam int PORT_BITS = (PPL > 1) ? $clog2(PPL) : 1
) (
  input  logic                 clk,
  input  logic                 rst,

  // Commands from the lane
  input  logic                 fc_valid,
  output logic                 fc_ready,
  input  logic [PORT_BITS-1:0] fc_port,
  input  logic                 fc_first,
  input  logic                 fc_hdr,
  input  logic [13:0]          fc_pli,
  input  logic [1:0]           fc_key,
  input  logic [15:0]          fc_pid,
  input  logic                 fc_lf,
  input  logic [5:0]           fc_len,
  output logic                 fc_end,         // the command being written ends
  input  logic [255:0]         run_cell,       // cell of the command being written
  input  logic [4:0]           fc_off,
  input  logic                 fc_pad,
  input  logic [5:0]           fc_zero,
  input  logic [PPL-1:0]       drop,

  // Idle frames of 40 bytes, written beside the commands of the other ports
  input  logic [PPL-1:0]       id_req,
  input  logic [PPL-1:0]       id_first,
  output logic [PPL-1:0]       id_take,
  output logic [PPL-1:0]       id_aligned,     // the port's stream is at a word boundary

  // Port FIFO writes
  output logic [PPL-1:0]       fw_valid,
  output logic [PPL-1:0][63:0] fw_data,
  output logic [PPL-1:0]       fw_flag,
  input  logic [PPL-1:0][4:0]  fw_free
);

  // The stream is built in halves of 4 bytes, because every XGEM frame, payload and cut starts on
  // a 4-byte boundary. Only the last cell bytes of a packet can end inside a half, and that half is
  // padded.
  localparam logic [5:0] MAX_WORDS = 6'd6;

  // COMMAND REGISTER
  // The step counters count halves from the current word: halves left in the command, halves of
  // the partial word and header still ahead, and halves up to the end of the cell bytes.
  logic                 cmd_valid;
  logic                 cmd_begin;      // first word
  logic [4:0]           cmd_left;
  logic [1:0]           cmd_head_left;
  logic [3:0]           cmd_cell_left;
  logic [2:0]           cmd_index;      // cell half of the first half of the word
  logic                 cmd_use_part;   // the word starts with the partial half
  logic [1:0]           cmd_head;       // per half of the word: header
  logic [1:0]           cmd_body;       // per half of the word: cell bytes
  logic [1:0][3:1]      cmd_keep;       // per half of the word: cell bytes before the end
  logic [PORT_BITS-1:0] cmd_port;
  logic                 cmd_first;
  logic                 cmd_prefix;     // a half waits in the partial word
  logic [1:0]           cmd_tail_bytes; // bytes of the last cell half, 0 for all four
  logic [13:0]          cmd_pli;
  logic [1:0]           cmd_key;
  logic [15:0]          cmd_pid;
  logic                 cmd_lf;
  logic [12:0]          cmd_hec;

  // PER PORT STATE
  logic [PPL-1:0]        tail_half;     // partial half after every accepted command
  logic [PPL-1:0][31:0]  part_data;
  logic [PPL-1:0]        out_valid;
  logic [63:0]           out_data;
  logic                  out_flag;
  logic [PPL-1:0][2:0]   iw_left;       // idle frame words still to write
  logic [PPL-1:0]        iw_valid;
  logic [PPL-1:0]        iw_head;
  logic [PPL-1:0]        iw_flag;

  // ACCEPT
  logic                 cmd_done;
  logic                 cmd_free;
  logic                 cmd_step;
  logic                 capture;
  logic [PPL-1:0]       room;
  logic                 take;
  logic                 load;
  logic                 prefix;
  logic [1:0]           cell_start;
  logic [3:0]           cell_halves;
  logic [3:0]           cell_end;
  logic [4:0]           total;
  logic [12:0]          head_hec;
  logic [1:0]           next_head_left;
  logic [3:0]           next_cell_left;
  logic [1:0]           word_head;
  logic [1:0]           word_body;
  logic [1:0][3:1]      word_keep;

  assign cmd_done = (cmd_left[4:2] == 3'd0) & ~(cmd_left[1] & cmd_left[0]);
  assign cmd_free = ~cmd_valid | cmd_done;
  assign cmd_step = cmd_valid;
  assign fc_end = cmd_valid & (cmd_done | drop[cmd_port]);

  // Room for six words beyond those still in flight
  always_comb begin
    for (int j = 0; j < PPL; j++) begin
      logic [5:0] in_flight;
      in_flight = {5'b0, out_valid[j]} + {5'b0, iw_valid[j]} + {5'b0, cmd_valid & (cmd_port == PORT_BITS'(j))};
      room[j] = {1'b0, fw_free[j]} >= MAX_WORDS + in_flight;
    end
  end

  assign fc_ready = cmd_free & room[fc_port] & (iw_left[fc_port] == 3'd0);
  assign take = fc_valid & fc_ready;
  assign load = take & ~drop[fc_port];

  // The command register follows the lane while it is free, so that the lane's late valid and the
  // ready decision stay off its enables.
  assign capture = cmd_free;

  assign prefix = tail_half[fc_port];
  assign cell_start = {fc_hdr, prefix};
  assign cell_halves = fc_len[5:2] + {3'b0, |fc_len[1:0]};
  assign cell_end = {2'b0, cell_start} + cell_halves;

  // Zero bytes come only with idle frames, which carry no cell bytes, so one sum serves both.
  assign total = {2'b0, cell_start} + {1'b0, fc_len[5:2] | fc_zero[5:2]} + {4'b0, |fc_len[1:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
    end else if (load) begin
      cmd_valid <= 1'b1;
    end else begin
      if (cmd_valid & (cmd_done | drop[cmd_port])) begin
        cmd_valid <= 1'b0;
      end
    end
  end

  // Half selection of the next word, registered so that the word assembly starts from flops
  assign next_head_left = capture ? cell_start : {1'b0, &cmd_head_left};
  assign next_cell_left = capture ? cell_end : ((cmd_cell_left > 4'd2) ? cmd_cell_left - 4'd2 : 4'd0);

  always_comb begin
    logic [1:0] tail_bytes;
    tail_bytes = capture ? fc_len[1:0] : cmd_tail_bytes;
    for (int h = 0; h < 2; h++) begin
      word_head[h] = next_head_left > 2'(h);
      word_body[h] = ~word_head[h] & (next_cell_left > 4'(h));
      for (int k = 1; k < 4; k++) begin
        word_keep[h][k] = ~((next_cell_left == 4'(h + 1)) & (tail_bytes != 2'd0) & (2'(k) >= tail_bytes));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture | cmd_step) begin
      cmd_head_left <= next_head_left;
      cmd_cell_left <= next_cell_left;
      cmd_head <= word_head;
      cmd_body <= word_body;
      cmd_keep <= word_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      cmd_begin <= 1'b1;
      cmd_use_part <= prefix;
      cmd_left <= total;
      cmd_index <= fc_off[4:2] - {1'b0, cell_start};
    end else if (cmd_step) begin
      cmd_begin <= 1'b0;
      cmd_use_part <= 1'b0;
      cmd_left <= cmd_left - 5'd2;
      cmd_index <= cmd_index + 3'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      cmd_port <= fc_port;
      cmd_first <= fc_first;
      cmd_prefix <= prefix;
      cmd_tail_bytes <= fc_len[1:0];
      cmd_pli <= fc_pli;
      cmd_key <= fc_key;
      cmd_pid <= fc_pid;
      cmd_lf <= fc_lf;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < PPL; j++) begin
      if (rst | drop[j]) begin
        tail_half[j] <= 1'b0;
      end else if (take & (fc_port == PORT_BITS'(j))) begin
        tail_half[j] <= total[0];
      end
    end
  end

  // HEC
  // Computed from the lane's command and captured with it, so that a header that starts the first
  // word costs no cycle.
  dqe_hec u_hec (
    .head ({fc_pli, fc_key, fc_pid, 18'b0, fc_lf}),
    .hec  (head_hec)
  );

  always_ff @(posedge clk) begin
    if (capture) begin
      cmd_hec <= head_hec;
    end
  end

  // WORD ASSEMBLY
  // The second half reads the cell through a rotation by one half, so both halves share the index.
  logic [7:0][31:0] cell_halves_in;
  logic [1:0][31:0] half;
  logic [31:0]      first_half;
  logic [63:0]      word;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 4; k++) begin
        cell_halves_in[i][31 - 8*k -: 8] = run_cell[32*i + 8*k +: 8];
      end
    end
    for (int h = 0; h < 2; h++) begin
      logic [31:0] cell_bytes;
      cell_bytes = cell_halves_in[3'(cmd_index + 3'(h))];
      for (int k = 1; k < 4; k++) begin
        cell_bytes[31 - 8*k -: 8] = cell_bytes[31 - 8*k -: 8] & {8{cmd_keep[h][k]}};
      end
      if (cmd_head[h]) begin
        half[h] = (1'(h) ^ cmd_prefix) ? {18'b0, cmd_lf, cmd_hec} : {cmd_pli, cmd_key, cmd_pid};
      end else if (cmd_body[h]) begin
        half[h] = cell_bytes;
      end else begin
        half[h] = 32'h0;
      end
    end
    first_half = cmd_use_part ? part_data[cmd_port] : half[0];
    word = {first_half, half[1]};
  end

  // OUTPUT REGISTERS
  logic emit;

  assign emit = cmd_step & (cmd_left[4:1] != 4'd0) & ~drop[cmd_port];

  always_ff @(posedge clk) begin
    for (int j = 0; j < PPL; j++) begin
      if (rst) begin
        out_valid[j] <= 1'b0;
      end else begin
        out_valid[j] <= emit & (cmd_port == PORT_BITS'(j));
      end
    end
  end

  // The word and flag are loaded every cycle: the FIFO reads them only with fw_valid.
  always_ff @(posedge clk) begin
    out_data <= word;
    out_flag <= cmd_first & cmd_begin;
  end

  // The first half of every word goes to the partial word of its port, so the last one stays there.
  // A word that starts with the partial half leaves it in place.
  always_ff @(posedge clk) begin
    for (int j = 0; j < PPL; j++) begin
      if (cmd_step & ~cmd_use_part & (cmd_port == PORT_BITS'(j))) begin
        part_data[j] <= half[0];
      end
    end
  end

  // IDLE FRAME WRITER
  // A 40-byte idle frame (header and 32 zero bytes, five words) of a port whose stream is at a word
  // boundary is written here, while the command path serves the other port. The port's commands wait
  // until its last word is out.
  localparam logic [13:0] IDLE_PLI = 14'd32;
  logic [12:0] idle_hec;
  logic [63:0] idle_header;

  dqe_hec u_idle_hec (
    .head ({IDLE_PLI, 2'b0, 16'hFFFF, 18'b0, 1'b1}),
    .hec  (idle_hec)
  );

  assign idle_header = {IDLE_PLI, 2'b0, 16'hFFFF, 18'b0, 1'b1, idle_hec};

  always_comb begin
    for (int j = 0; j < PPL; j++) begin
      logic [5:0] in_flight;
      in_flight = {5'b0, out_valid[j]} + {5'b0, iw_valid[j]};
      id_aligned[j] = ~tail_half[j];
      id_take[j] = id_req[j] & ~tail_half[j] & (iw_left[j] == 3'd0) & ~drop[j]
                   & ~(cmd_valid & (cmd_port == PORT_BITS'(j))) & ~out_valid[j]
                   & ~(take & (fc_port == PORT_BITS'(j))) & ({1'b0, fw_free[j]} >= 6'd5 + in_flight);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < PPL; j++) begin
      if (rst | drop[j]) begin
        iw_left[j] <= 3'd0;
        iw_valid[j] <= 1'b0;
      end else begin
        iw_valid[j] <= iw_left[j] != 3'd0;
        if (id_take[j]) begin
          iw_left[j] <= 3'd5;
        end else if (iw_left[j] != 3'd0) begin
          iw_left[j] <= iw_left[j] - 3'd1;
        end
      end
      iw_head[j] <= iw_left[j] == 3'd5;
      if (id_take[j]) begin
        iw_flag[j] <= id_first[j];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < PPL; j++) begin
      fw_valid[j] = out_valid[j] | iw_valid[j];
      fw_data[j] = iw_valid[j] ? (iw_head[j] ? idle_header : 64'd0) : out_data;
      fw_flag[j] = iw_valid[j] ? (iw_head[j] & iw_flag[j]) : out_flag;
    end
  end

  // CHECKS
  command_fits : assert property (@(posedge clk) disable iff (rst) !take || (total[4:1] <= 4'(MAX_WORDS)));
  frame_aligned : assert property (@(posedge clk) disable iff (rst) !(take & fc_first) || !prefix);
  offset_aligned : assert property (@(posedge clk) disable iff (rst) !take || (fc_off[1:0] == 2'd0));
  length_aligned : assert property (@(posedge clk) disable iff (rst) !take || fc_pad || (fc_len[1:0] == 2'd0));
  zero_aligned : assert property (@(posedge clk) disable iff (rst) !take || (fc_zero[1:0] == 2'd0));
  idle_apart : assert property (@(posedge clk) disable iff (rst) (out_valid & iw_valid) == '0);
  zero_alone : assert property (@(posedge clk) disable iff (rst) !take || (fc_len == 6'd0) || (fc_zero == 6'd0));

endmodule
