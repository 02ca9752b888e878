// Port FIFO from the core clock to a PON clock, with frame-start alignment.
module dqe_port_fifo (
  // Core side
  input  logic        wclk,
  input  logic        wrst,
  input  logic        fw_valid,
  input  logic [63:0] fw_data,
  input  logic        fw_flag,
  output logic [4:0]  fw_free,
  output logic        restart_req,
  input  logic        restart_stop,
  output logic [15:0] mis_count,
  input  logic        pon_rst_in_core,

  // PON side
  input  logic        rclk,
  input  logic        rrst,
  input  logic        rrst_n_raw,
  output logic [63:0] pon_data,
  output logic        pon_valid,
  input  logic        pon_ready,
  input  logic        pon_fs,
  input  logic        core_rst_in_pon,

  // Test
  input  logic        scan_en
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] to_gray5(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  // Each binary bit is the parity of the Gray bits at and above it, written as one reduction per bit
  // so that it becomes a balanced tree rather than a chain.
  function automatic logic [4:0] from_gray5(input logic [4:0] value);
    logic [4:0] result;
    for (int i = 0; i < 5; i++) begin
      result[i] = ^(value >> i);
    end
    return result;
  endfunction

  function automatic logic [15:0] to_gray16(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [15:0] from_gray16(input logic [15:0] value);
    logic [15:0] result;
    for (int i = 0; i < 16; i++) begin
      result[i] = ^(value >> i);
    end
    return result;
  endfunction

  // CROSSING SIGNALS
  logic [4:0]  wptr_gray;
  logic [4:0]  rptr_gray;
  logic [4:0]  wptr_gray_sync;       // in the PON domain
  logic [4:0]  rptr_gray_sync;       // in the core domain
  logic        flush_req;            // PON side restart request
  logic        flush_req_sync;
  logic        ack;                  // core side restart acknowledge
  logic        ack_sync;
  logic        core_rst_seen;        // PON side has taken the core reset
  logic [15:0] mis_gray;
  logic [15:0] mis_gray_sync;

  dqe_sync #(.WIDTH(5)) u_rptr_sync (
    .clk (wclk),
    .d   (rptr_gray),
    .q   (rptr_gray_sync)
  );

  dqe_sync #(.WIDTH(1)) u_req_sync (
    .clk (wclk),
    .d   (flush_req),
    .q   (flush_req_sync)
  );

  dqe_sync #(.WIDTH(1)) u_seen_sync (
    .clk (wclk),
    .d   (core_rst_in_pon),
    .q   (core_rst_seen)
  );

  dqe_sync #(.WIDTH(16)) u_mis_sync (
    .clk (wclk),
    .d   (mis_gray),
    .q   (mis_gray_sync)
  );

  dqe_sync #(.WIDTH(5)) u_wptr_sync (
    .clk (rclk),
    .d   (wptr_gray),
    .q   (wptr_gray_sync)
  );

  dqe_sync #(.WIDTH(1)) u_ack_sync (
    .clk (rclk),
    .d   (ack),
    .q   (ack_sync)
  );

  // WRITE POINTER
  // A core reset clears the write pointer only once the PON side holds its read pointer,
  // so the PON side never sees the pointer jump while it is reading.
  logic [4:0] wptr_bin;
  logic [4:0] wptr_next;
  logic [4:0] rptr_bin_sync;
  logic       reset_hold;            // lane not yet stopped after a PON reset
  logic       wptr_clear;
  logic       write;

  assign wptr_clear = pon_rst_in_core | reset_hold | (wrst & core_rst_seen);
  assign write = fw_valid & ~wrst & ~pon_rst_in_core & ~reset_hold;
  assign rptr_bin_sync = from_gray5(rptr_gray_sync);

  always_comb begin
    if (wptr_clear) begin
      wptr_next = '0;
    end else if (write) begin
      wptr_next = wptr_bin + 5'd1;
    end else begin
      wptr_next = wptr_bin;
    end
  end

  always_ff @(posedge wclk) begin
    wptr_bin <= wptr_next;
    wptr_gray <= to_gray5(wptr_next);
  end

  always_ff @(posedge wclk) begin
    if (wrst | wptr_clear) begin
      fw_free <= '0;
    end else begin
      fw_free <= 5'(DEPTH) - (wptr_next - rptr_bin_sync);
    end
  end

  // RESTART HANDSHAKE, CORE SIDE
  always_ff @(posedge wclk) begin
    if (wrst) begin
      reset_hold <= 1'b0;
    end else if (pon_rst_in_core) begin
      reset_hold <= 1'b1;
    end else if (restart_stop) begin
      reset_hold <= 1'b0;
    end
  end

  always_ff @(posedge wclk) begin
    if (wrst | pon_rst_in_core | ~flush_req_sync) begin
      ack <= 1'b0;
    end else if (restart_stop & ~fw_valid & (wptr_gray == rptr_gray_sync)) begin
      ack <= 1'b1;
    end
  end

  always_ff @(posedge wclk) begin
    if (wrst) begin
      restart_req <= 1'b0;
    end else begin
      restart_req <= flush_req_sync | ack | pon_rst_in_core | reset_hold;
    end
  end

  always_ff @(posedge wclk) begin
    mis_count <= from_gray16(mis_gray_sync);
  end

  // STORAGE
  logic [64:0] words [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic        word_clk;
    logic        word_en;
    logic [64:0] stored;

    assign word_en = write & (wptr_bin[3:0] == 4'(i));

    dqe_icg u_icg (
      .clk     (wclk),
      .en      (word_en),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= {fw_flag, fw_data};
    end

    assign words[i] = stored;
  end

  // READ SIDE STATE
  typedef enum logic [1:0] {
    WAIT  = 2'd0,
    RUN   = 2'd1,
    FLUSH = 2'd2
  } read_state_t;

  read_state_t state;
  read_state_t state_next;
  logic [4:0]  rptr_bin;
  logic        clear;
  logic        head_present;
  logic [64:0] head;
  logic        head_flag;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_free;
  logic        pop;
  logic        load;
  logic        misalign;
  logic        fs_pending;           // frame start seen, its first word not yet here
  logic        fs_pending_next;
  logic [15:0] mis_bin;
  logic [15:0] mis_next;

  assign clear = rrst | core_rst_in_pon;
  assign head_present = rptr_gray != wptr_gray_sync;
  assign head = words[rptr_bin[3:0]];
  assign head_flag = head[64];
  assign out_free = ~out_valid | pon_ready;

  // Flagged words wait for a frame start. A frame start that finds the FIFO empty is kept until the next
  // word arrives, because a reader as fast as the lane drains the FIFO at every frame end.
  always_comb begin
    pop = 1'b0;
    load = 1'b0;
    misalign = 1'b0;
    fs_pending_next = fs_pending;
    state_next = state;
    case (state)
      WAIT: begin
        if (head_present & ~head_flag) begin
          pop = 1'b1;
        end else if (head_present & pon_fs & ~ack_sync) begin
          pop = 1'b1;
          load = 1'b1;
          state_next = RUN;
        end
      end
      RUN: begin
        if (pon_fs) begin
          if (~out_free | fs_pending | (head_present & ~head_flag)) begin
            misalign = 1'b1;
          end else if (head_present) begin
            pop = 1'b1;
            load = 1'b1;
          end else begin
            fs_pending_next = 1'b1;
          end
        end else if (fs_pending) begin
          if (head_present & head_flag) begin
            pop = 1'b1;
            load = 1'b1;
            fs_pending_next = 1'b0;
          end else if (head_present) begin
            misalign = 1'b1;
          end
        end else if (head_present & ~head_flag & out_free) begin
          pop = 1'b1;
          load = 1'b1;
        end
        if (misalign) begin
          fs_pending_next = 1'b0;
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        pop = head_present;
        if (ack_sync) begin
          state_next = WAIT;
        end
      end
      default: begin
        state_next = WAIT;
      end
    endcase
  end

  always_ff @(posedge rclk) begin
    if (clear) begin
      state <= WAIT;
      fs_pending <= 1'b0;
      flush_req <= 1'b0;
      rptr_bin <= '0;
      rptr_gray <= '0;
    end else begin
      state <= state_next;
      fs_pending <= fs_pending_next;
      flush_req <= state_next == FLUSH;
      if (pop) begin
        rptr_bin <= rptr_bin + 5'd1;
        rptr_gray <= to_gray5(rptr_bin + 5'd1);
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge rclk) begin
    if (clear) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
    end else if ((state != RUN) | misalign | pon_ready) begin
      out_valid <= 1'b0;
    end
  end

  // The data follows the head word whenever the register is free, because a word that is not
  // loaded is never presented. This keeps the head flag, which arrives late from the storage words,
  // off the enable of the 64 data flops.
  always_ff @(posedge rclk) begin
    if (out_free) begin
      out_data <= head[63:0];
    end
  end

  assign pon_data = out_data;
  assign pon_valid = out_valid & rrst_n_raw;

  // MISALIGNMENT COUNT
  assign mis_next = (mis_bin == 16'hFFFF) ? mis_bin : mis_bin + 16'd1;

  always_ff @(posedge rclk) begin
    if (clear) begin
      mis_bin <= '0;
      mis_gray <= '0;
    end else if (misalign) begin
      mis_bin <= mis_next;
      mis_gray <= to_gray16(mis_next);
    end
  end

  // CHECKS
  no_overflow : assert property (@(posedge wclk) disable iff (wrst) !write || ((wptr_bin - rptr_bin_sync) < 5'(DEPTH)));
  load_when_free : assert property (@(posedge rclk) disable iff (clear) !load || out_free);

endmodule
