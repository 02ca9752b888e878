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
  input  logic [255:0]         fc_cell,
  input  logic [4:0]           fc_off,
  input  logic                 fc_pad,
  input  logic [5:0]           fc_zero,
  input  logic [PPL-1:0]       drop,

  // Port FIFO writes
  output logic [PPL-1:0]       fw_valid,
  output logic [PPL-1:0][63:0] fw_data,
  output logic [PPL-1:0]       fw_flag,
  input  logic [PPL-1:0][4:0]  fw_free
);

  localparam logic [5:0] MAX_WORDS = 6'd6;

  // COMMAND REGISTER
  logic                 cmd_valid;
  logic [PORT_BITS-1:0] cmd_port;
  logic                 cmd_first;
  logic [63:0]          cmd_head;
  logic [255:0]         cmd_cell;
  logic [2:0]           cmd_prefix;     // bytes waiting in the partial word
  logic [3:0]           cmd_cell_start;
  logic [6:0]           cmd_cell_end;
  logic [4:0]           cmd_base;       // cell byte of stream byte 0
  logic [3:0]           cmd_full;       // whole words to emit
  logic [3:0]           cmd_last_step;
  logic [3:0]           cmd_step;

  // PER PORT STATE
  logic [PPL-1:0][2:0]  tail_count;     // partial bytes after every accepted command
  logic [PPL-1:0][55:0] part_data;
  logic [PPL-1:0]       out_valid;
  logic [63:0]          out_data;
  logic                 out_flag;

  // ACCEPT
  logic                 cmd_done;
  logic                 cmd_free;
  logic [PPL-1:0]       room;
  logic                 take;
  logic                 load;
  logic [2:0]           prefix;
  logic [3:0]           cell_start;
  logic [6:0]           cell_end;
  logic [6:0]           body;
  logic [1:0]           pad;
  logic [6:0]           total;
  logic [6:0]           steps;
  logic [50:0]          head_fields;
  logic [12:0]          head_hec;

  assign cmd_done = cmd_step == cmd_last_step;
  assign cmd_free = ~cmd_valid | cmd_done;

  // Room for six words beyond those still in flight
  always_comb begin
    for (int j = 0; j < PPL; j++) begin
      logic [5:0] in_flight;
      in_flight = {5'b0, out_valid[j]} + {5'b0, cmd_valid & (cmd_port == PORT_BITS'(j))};
      room[j] = {1'b0, fw_free[j]} >= MAX_WORDS + in_flight;
    end
  end

  assign fc_ready = cmd_free & room[fc_port];
  assign take = fc_valid & fc_ready;
  assign load = take & ~drop[fc_port];

  assign prefix = tail_count[fc_port];
  assign cell_start = {1'b0, prefix} + {fc_hdr, 3'b000};
  assign cell_end = {3'b0, cell_start} + {1'b0, fc_len};
  assign body = cell_end + {1'b0, fc_zero};
  assign pad = fc_pad ? 2'(-body[1:0]) : 2'b00;
  assign total = body + {5'b0, pad};
  assign steps = (total == 7'd0) ? 7'd1 : (total + 7'd7) >> 3;

  assign head_fields = {fc_pli, fc_key, fc_pid, 18'b0, fc_lf};

  dqe_hec u_hec (
    .head (head_fields),
    .hec  (head_hec)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
      cmd_step <= '0;
    end else if (load) begin
      cmd_valid <= 1'b1;
      cmd_step <= '0;
    end else if (cmd_valid & (cmd_done | drop[cmd_port])) begin
      cmd_valid <= 1'b0;
      cmd_step <= '0;
    end else if (cmd_valid) begin
      cmd_step <= cmd_step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_port <= '0;
      cmd_first <= 1'b0;
      cmd_prefix <= '0;
      cmd_cell_start <= '0;
      cmd_cell_end <= '0;
      cmd_base <= '0;
      cmd_full <= '0;
      cmd_last_step <= '0;
    end else if (take) begin
      cmd_port <= fc_port;
      cmd_first <= fc_first;
      cmd_prefix <= prefix;
      cmd_cell_start <= cell_start;
      cmd_cell_end <= cell_end;
      cmd_base <= fc_off - {1'b0, cell_start};
      cmd_full <= total[6:3];
      cmd_last_step <= 4'(steps - 7'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cmd_head <= {head_fields, head_hec};
      cmd_cell <= fc_cell;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < PPL; j++) begin
      if (rst | drop[j]) begin
        tail_count[j] <= '0;
      end else if (take & (fc_port == PORT_BITS'(j))) begin
        tail_count[j] <= total[2:0];
      end
    end
  end

  // WORD ASSEMBLY
  logic [63:0] word;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [6:0] position;
      logic [4:0] cell_byte;
      logic [2:0] head_byte;
      position = {cmd_step[3:0], 3'(b)};
      cell_byte = 5'(position) + cmd_base;
      head_byte = 3'(b) - cmd_prefix;
      if (position < {4'b0, cmd_prefix}) begin
        word[63 - 8*b -: 8] = part_data[cmd_port][55 - 8*b -: 8];
      end else if (position < {3'b0, cmd_cell_start}) begin
        word[63 - 8*b -: 8] = cmd_head[63 - 8*head_byte -: 8];
      end else if (position < cmd_cell_end) begin
        word[63 - 8*b -: 8] = cmd_cell[8*cell_byte +: 8];
      end else begin
        word[63 - 8*b -: 8] = 8'h00;
      end
    end
  end

  // OUTPUT REGISTERS
  logic emit;

  assign emit = cmd_valid & (cmd_step < cmd_full) & ~drop[cmd_port];

  always_ff @(posedge clk) begin
    for (int j = 0; j < PPL; j++) begin
      if (rst) begin
        out_valid[j] <= 1'b0;
      end else begin
        out_valid[j] <= emit & (cmd_port == PORT_BITS'(j));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      out_data <= word;
      out_flag <= cmd_first & (cmd_step == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid & cmd_done) begin
      part_data[cmd_port] <= word[63:8];
    end
  end

  always_comb begin
    for (int j = 0; j < PPL; j++) begin
      fw_valid[j] = out_valid[j];
      fw_data[j] = out_data;
      fw_flag[j] = out_flag;
    end
  end

  // CHECKS
  command_fits : assert property (@(posedge clk) disable iff (rst) !take || (total[6:3] <= 4'(MAX_WORDS)));
  frame_aligned : assert property (@(posedge clk) disable iff (rst) !(take & fc_first) || (prefix == 3'd0));
  header_aligned : assert property (@(posedge clk) disable iff (rst) !(take & fc_hdr) || (prefix[1:0] == 2'd0));

endmodule
