// Descriptor memories, free chains and descriptor port arbitration of the eight banks.
module dqe_link #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,
  output logic                   init_done,

  // Allocation
  output logic [7:0]             free_valid,
  output logic [7:0][7:0]        free_row,
  input  logic [7:0]             free_take,
  output logic [11:0]            free_cells,

  // Ingress descriptor writes
  input  logic                   dw_req,
  input  logic [10:0]            dw_cell,
  input  logic [33:0]            dw_word,
  output logic                   dw_grant,

  // Link writes
  input  logic [7:0]             lk_req,
  input  logic [7:0][10:0]       lk_cell,
  input  logic [7:0][33:0]       lk_word,
  output logic [7:0]             lk_grant,

  // Lane descriptor reads
  input  logic [LANES-1:0]       dr_req,
  input  logic [LANES-1:0][10:0] dr_cell,
  output logic [LANES-1:0]       dr_grant,
  output logic [LANES-1:0]       dr_valid,
  output logic [LANES-1:0][33:0] dr_word,

  // Lane frees
  input  logic [LANES-1:0]       fr_req,
  input  logic [LANES-1:0][10:0] fr_cell,
  output logic [LANES-1:0]       fr_grant,

  // Segment free
  input  logic                   seg_req,
  input  logic [10:0]            seg_first,
  input  logic [10:0]            seg_last,
  output logic                   seg_grant,
  output logic                   seg_busy
);

  // INITIALIZATION
  logic [7:0] init_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_row <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_row <= init_row + 8'd1;
      init_done <= &init_row;
    end
  end

  // SEGMENT WALK STATE
  typedef enum logic [1:0] {
    SEG_IDLE,
    SEG_READ,
    SEG_WAIT,
    SEG_FREE
  } seg_state_t;

  seg_state_t  seg_state;
  logic [10:0] seg_cell;               // cell being walked
  logic [10:0] seg_end;
  logic [10:0] seg_next;
  logic        seg_stage1;
  logic        seg_stage2;
  logic        seg_read;
  logic        seg_free;
  logic        seg_read_grant;
  logic        seg_free_grant;

  assign seg_read = seg_state == SEG_READ;
  assign seg_free = seg_state == SEG_FREE;
  assign seg_busy = seg_state != SEG_IDLE;
  // A waiting ingress descriptor write holds the walk back, so it never reads a word before its write.
  assign seg_grant = seg_req & ~seg_busy & ~dw_req & init_done;

  // BANK STATE
  logic [7:0][1:0]       prefetch_count;   // prefetched free cells
  logic [7:0][7:0]       prefetch_row0;
  logic [7:0][7:0]       prefetch_row1;
  logic [7:0][7:0]       head;             // chain head row
  logic [7:0][8:0]       chain_count;
  logic [7:0]            pop_stage1;
  logic [7:0]            pop_stage2;
  logic [7:0]            pending;          // pop in flight, head unknown
  logic [7:0]            release_valid;    // freed cell waiting for the prefetch or the chain
  logic [7:0][7:0]       release_row;

  // Requests sorted by bank
  logic [7:0][7:0]       lk_hit;
  logic [7:0][LANES-1:0] dr_hit;
  logic [7:0][LANES:0]   fr_hit;           // lanes, then the segment walk
  logic [7:0]            dw_hit;
  logic [7:0]            seg_read_hit;

  // Winners
  logic [7:0][7:0]       lk_pick;
  logic [7:0][LANES-1:0] dr_pick;
  logic [7:0][LANES:0]   fr_pick;
  logic [7:0][7:0]       lk_above;
  logic [7:0][LANES-1:0] dr_above;
  logic [7:0][LANES:0]   fr_above;

  // Descriptor port use
  logic [7:0]            use_lk;
  logic [7:0]            use_dr;
  logic [7:0]            use_dw;
  logic [7:0]            use_push;
  logic [7:0]            use_seg_read;
  logic [7:0]            use_pop;
  logic [7:0]            release_direct;
  logic [7:0]            release_leave;
  logic [7:0]            fr_do;

  // SRAM ports
  logic [7:0]            sram_ce;
  logic [7:0]            sram_we;
  logic [7:0][7:0]       sram_addr;
  logic [7:0][33:0]      sram_wd;
  logic [7:0][33:0]      sram_rd;

  logic [LANES:0][10:0]  fr_source;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      fr_source[l] = fr_cell[l];
    end
    fr_source[LANES] = seg_cell;
  end

  assign pending = pop_stage1 | pop_stage2;

  for (genvar b = 0; b < 8; b++) begin : g_bank

    // REQUESTS OF THIS BANK
    for (genvar p = 0; p < 8; p++) begin : g_port
      assign lk_hit[b][p] = lk_req[p] & (lk_cell[p][10:8] == b);
    end
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign dr_hit[b][l] = dr_req[l] & (dr_cell[l][10:8] == b);
      assign fr_hit[b][l] = fr_req[l] & (fr_cell[l][10:8] == b);
    end
    assign fr_hit[b][LANES] = seg_free & (seg_cell[10:8] == b);
    assign dw_hit[b] = dw_req & (dw_cell[10:8] == b);
    assign seg_read_hit[b] = seg_read & (seg_cell[10:8] == b);

    // ROUND ROBIN
    logic [7:0]       lk_masked;
    logic [LANES-1:0] dr_masked;
    logic [LANES:0]   fr_masked;

    assign lk_masked = lk_hit[b] & lk_above[b];
    assign dr_masked = dr_hit[b] & dr_above[b];
    assign fr_masked = fr_hit[b] & fr_above[b];
    assign lk_pick[b] = (|lk_masked) ? (lk_masked & (~lk_masked + 1'b1)) : (lk_hit[b] & (~lk_hit[b] + 1'b1));
    assign dr_pick[b] = (|dr_masked) ? (dr_masked & (~dr_masked + 1'b1)) : (dr_hit[b] & (~dr_hit[b] + 1'b1));
    assign fr_pick[b] = (|fr_masked) ? (fr_masked & (~fr_masked + 1'b1)) : (fr_hit[b] & (~fr_hit[b] + 1'b1));

    always_ff @(posedge clk) begin
      if (rst) begin
        lk_above[b] <= '1;
        dr_above[b] <= '1;
        fr_above[b] <= '1;
      end else begin
        if (use_lk[b]) begin
          lk_above[b] <= ~(lk_pick[b] | (lk_pick[b] - 1'b1));
        end
        if (use_dr[b]) begin
          dr_above[b] <= ~(dr_pick[b] | (dr_pick[b] - 1'b1));
        end
        if (fr_do[b]) begin
          fr_above[b] <= ~(fr_pick[b] | (fr_pick[b] - 1'b1));
        end
      end
    end

    // PORT PRIORITY
    // Initialization, link writes, lane reads, ingress writes, then chain work: pushes, segment reads, pops.
    logic fr_any;
    logic chain_free;                  // port left for chain work
    logic prefetch_full;

    assign fr_any = |fr_hit[b];
    assign prefetch_full = prefetch_count[b] == 2'd2;
    assign chain_free = init_done & ~(|lk_hit[b]) & ~(|dr_hit[b]) & ~dw_hit[b];
    assign use_lk[b] = init_done & (|lk_hit[b]);
    assign use_dr[b] = init_done & ~(|lk_hit[b]) & (|dr_hit[b]);
    assign use_dw[b] = init_done & ~(|lk_hit[b]) & ~(|dr_hit[b]) & dw_hit[b];

    // A freed cell first waits in the release register, so that a free request from a lane reaches
    // only that register and its grant, never the descriptor port. From there it fills a prefetch
    // register when one is empty, and is pushed on the chain otherwise.
    assign release_direct[b] = init_done & release_valid[b] & ~prefetch_full;
    assign use_push[b] = chain_free & release_valid[b] & prefetch_full & ~pending[b];
    assign release_leave[b] = release_direct[b] | use_push[b];
    assign fr_do[b] = init_done & fr_any & (~release_valid[b] | release_leave[b]);
    assign use_seg_read[b] = chain_free & ~use_push[b] & seg_read_hit[b];
    assign use_pop[b] = chain_free & ~use_push[b] & ~seg_read_hit[b] & ~release_valid[b] & ~prefetch_full & (chain_count[b] != 9'd0) & ~pending[b];

    // PORT INPUTS
    logic [7:0]  lk_row;
    logic [33:0] lk_data;
    logic [7:0]  dr_row;
    logic [7:0]  fr_row;
    logic [7:0]  addr_next;
    logic [33:0] wd_next;

    always_comb begin
      lk_row = '0;
      lk_data = '0;
      for (int p = 0; p < 8; p++) begin
        lk_row = lk_row | (lk_pick[b][p] ? lk_cell[p][7:0] : 8'd0);
        lk_data = lk_data | (lk_pick[b][p] ? lk_word[p] : 34'd0);
      end
      dr_row = '0;
      for (int l = 0; l < LANES; l++) begin
        dr_row = dr_row | (dr_pick[b][l] ? dr_cell[l][7:0] : 8'd0);
      end
      fr_row = '0;
      for (int l = 0; l <= LANES; l++) begin
        fr_row = fr_row | (fr_pick[b][l] ? fr_source[l][7:0] : 8'd0);
      end
    end

    // The address and write word follow the port order by the raw requests, and load in every cycle:
    // they matter only where the chip enable or the write enable is set.
    always_comb begin
      if (!init_done) begin
        addr_next = init_row;
      end else if (|lk_hit[b]) begin
        addr_next = lk_row;
      end else if (|dr_hit[b]) begin
        addr_next = dr_row;
      end else if (dw_hit[b]) begin
        addr_next = dw_cell[7:0];
      end else if (use_push[b]) begin
        addr_next = release_row[b];
      end else if (seg_read_hit[b]) begin
        addr_next = seg_cell[7:0];
      end else begin
        addr_next = head[b];
      end
    end

    always_comb begin
      if (!init_done) begin
        wd_next = {3'(b), init_row + 8'd1, 23'd0};
      end else if (|lk_hit[b]) begin
        wd_next = lk_data;
      end else if (dw_hit[b]) begin
        wd_next = dw_word;
      end else begin
        wd_next = {3'(b), head[b], 23'd0};
      end
    end

    logic ce_next;
    logic we_next;

    assign ce_next = ~init_done | use_lk[b] | use_dr[b] | use_dw[b] | use_push[b] | use_seg_read[b] | use_pop[b];
    assign we_next = ~init_done | use_lk[b] | use_dw[b] | use_push[b];

    always_ff @(posedge clk) begin
      sram_ce[b] <= ce_next;
      sram_we[b] <= we_next;
      sram_addr[b] <= addr_next;
      sram_wd[b] <= wd_next;
    end

    dqe_sram_256x34 u_desc (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (sram_ce[b]),
      .we        (sram_we[b]),
      .addr      (sram_addr[b]),
      .wd        (sram_wd[b]),
      .rd        (sram_rd[b])
    );

    always_ff @(posedge clk) begin
      if (fr_do[b]) begin
        release_row[b] <= fr_row;
      end
    end

    // FREE CHAIN AND PREFETCH
    // After the sweep, rows 0 and 1 sit in the prefetch registers and the chain runs from row 2.
    logic       take;
    logic       fill;
    logic [7:0] fill_row;

    assign take = free_take[b] & free_valid[b];
    assign fill = release_direct[b] | use_pop[b];
    assign fill_row = release_direct[b] ? release_row[b] : head[b];
    assign free_valid[b] = init_done & (prefetch_count[b] != 2'd0);
    assign free_row[b] = prefetch_row0[b];

    always_ff @(posedge clk) begin
      if (rst) begin
        prefetch_count[b] <= 2'd2;
        prefetch_row0[b] <= 8'd0;
        prefetch_row1[b] <= 8'd1;
        head[b] <= 8'd2;
        chain_count[b] <= 9'd254;
        pop_stage1[b] <= 1'b0;
        pop_stage2[b] <= 1'b0;
        release_valid[b] <= 1'b0;
      end else begin
        pop_stage1[b] <= use_pop[b];
        pop_stage2[b] <= pop_stage1[b];
        if (fr_do[b]) begin
          release_valid[b] <= 1'b1;
        end else if (release_leave[b]) begin
          release_valid[b] <= 1'b0;
        end
        if (use_push[b]) begin
          head[b] <= release_row[b];
          chain_count[b] <= chain_count[b] + 9'd1;
        end
        if (use_pop[b]) begin
          chain_count[b] <= chain_count[b] - 9'd1;
        end
        if (pop_stage2[b]) begin
          head[b] <= sram_rd[b][30:23];
        end
        if (take) begin
          prefetch_row0[b] <= prefetch_full ? prefetch_row1[b] : fill_row;
        end else if (fill && prefetch_count[b] == 2'd0) begin
          prefetch_row0[b] <= fill_row;
        end
        if (fill && !take && prefetch_count[b] == 2'd1) begin
          prefetch_row1[b] <= fill_row;
        end
        prefetch_count[b] <= prefetch_count[b] + {1'b0, fill} - {1'b0, take};
      end
    end

  end

  // GRANTS
  always_comb begin
    lk_grant = '0;
    dr_grant = '0;
    fr_grant = '0;
    dw_grant = 1'b0;
    seg_read_grant = 1'b0;
    seg_free_grant = 1'b0;
    for (int b = 0; b < 8; b++) begin
      lk_grant = lk_grant | (use_lk[b] ? lk_pick[b] : 8'd0);
      dr_grant = dr_grant | (use_dr[b] ? dr_pick[b] : '0);
      fr_grant = fr_grant | (fr_do[b] ? fr_pick[b][LANES-1:0] : '0);
      dw_grant = dw_grant | use_dw[b];
      seg_read_grant = seg_read_grant | use_seg_read[b];
      seg_free_grant = seg_free_grant | (fr_do[b] & fr_pick[b][LANES]);
    end
  end

  // FREE COUNT
  // A freed cell enters the count two cycles after it leaves the release register, to keep the port
  // logic and the bit count away from the adder. The count can then show a few cells too few, but
  // never too many. Ingress takes one cell a cycle at most, so its late take only selects between two
  // sums formed in advance.
  logic [7:0]  freed;
  logic [3:0]  freed_sum;
  logic [3:0]  freed_count;
  logic        took;
  logic [11:0] total;
  logic [11:0] total_kept;
  logic [11:0] total_taken;

  always_comb begin
    freed_sum = '0;
    for (int b = 0; b < 8; b++) begin
      freed_sum = freed_sum + {3'd0, freed[b]};
    end
  end

  assign took = |(free_take & free_valid);
  assign total_kept = total + {8'd0, freed_count};
  assign total_taken = total + {8'd0, freed_count} - 12'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      freed <= '0;
      freed_count <= '0;
      total <= 12'd2048;
    end else begin
      freed <= release_leave;
      freed_count <= freed_sum;
      total <= took ? total_taken : total_kept;
    end
  end

  assign free_cells = total;

  // LANE READ PIPELINE
  logic [LANES-1:0]      dr_stage1;
  logic [LANES-1:0]      dr_stage2;
  logic [LANES-1:0][2:0] dr_bank1;
  logic [LANES-1:0][2:0] dr_bank2;

  always_ff @(posedge clk) begin
    if (rst) begin
      dr_stage1 <= '0;
      dr_stage2 <= '0;
      dr_valid <= '0;
    end else begin
      dr_stage1 <= dr_grant;
      dr_stage2 <= dr_stage1;
      dr_valid <= dr_stage2;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      dr_bank1[l] <= dr_cell[l][10:8];
      dr_bank2[l] <= dr_bank1[l];
      if (dr_stage2[l]) begin
        dr_word[l] <= sram_rd[dr_bank2[l]];
      end
    end
  end

  // SEGMENT WALK
  // Every cell from the first to the last is freed, and the word of each cell but the last gives the next.
  always_ff @(posedge clk) begin
    if (rst) begin
      seg_state <= SEG_IDLE;
      seg_stage1 <= 1'b0;
      seg_stage2 <= 1'b0;
    end else begin
      seg_stage1 <= seg_read_grant;
      seg_stage2 <= seg_stage1;
      case (seg_state)
        SEG_IDLE: begin
          if (seg_grant) begin
            seg_state <= (seg_first == seg_last) ? SEG_FREE : SEG_READ;
          end
        end
        SEG_READ: begin
          if (seg_read_grant) begin
            seg_state <= SEG_WAIT;
          end
        end
        SEG_WAIT: begin
          if (seg_stage2) begin
            seg_state <= SEG_FREE;
          end
        end
        default: begin
          if (seg_free_grant) begin
            if (seg_cell == seg_end) begin
              seg_state <= SEG_IDLE;
            end else begin
              seg_state <= (seg_next == seg_end) ? SEG_FREE : SEG_READ;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (seg_grant) begin
      seg_cell <= seg_first;
      seg_end <= seg_last;
    end
    if (seg_free_grant) begin
      seg_cell <= seg_next;
    end
    if (seg_stage2) begin
      seg_next <= sram_rd[seg_cell[10:8]][33:23];
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) (free_take & ~free_valid) == 8'd0);
  assert property (@(posedge clk) disable iff (rst) $onehot0(free_take));
  assert property (@(posedge clk) disable iff (rst) free_cells <= 12'd2048);
  assert property (@(posedge clk) disable iff (rst) (fr_grant & ~fr_req) == '0);
  assert property (@(posedge clk) disable iff (rst) (use_push & use_pop) == 8'd0);
  assert property (@(posedge clk) disable iff (rst) (use_push & pending) == 8'd0);

endmodule
