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
  logic [7:0]            fr_direct;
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

    // A freed cell fills a prefetch register when one is empty, and is pushed on the chain otherwise.
    assign fr_direct[b] = init_done & fr_any & ~prefetch_full;
    assign use_push[b] = chain_free & fr_any & prefetch_full & ~pending[b];
    assign fr_do[b] = fr_direct[b] | use_push[b];
    assign use_seg_read[b] = chain_free & ~use_push[b] & seg_read_hit[b];
    assign use_pop[b] = chain_free & ~use_push[b] & ~seg_read_hit[b] & ~fr_any & ~prefetch_full & (chain_count[b] != 9'd0) & ~pending[b];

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

    assign addr_next = ({8{~init_done}} & init_row)
                     | ({8{use_lk[b]}} & lk_row)
                     | ({8{use_dr[b]}} & dr_row)
                     | ({8{use_dw[b]}} & dw_cell[7:0])
                     | ({8{use_push[b]}} & fr_row)
                     | ({8{use_seg_read[b]}} & seg_cell[7:0])
                     | ({8{use_pop[b]}} & head[b]);

    assign wd_next = ({34{~init_done}} & {3'(b), init_row + 8'd1, 23'd0})
                   | ({34{use_lk[b]}} & lk_data)
                   | ({34{use_dw[b]}} & dw_word)
                   | ({34{use_push[b]}} & {3'(b), head[b], 23'd0});

    logic ce_next;
    logic we_next;

    assign ce_next = ~init_done | use_lk[b] | use_dr[b] | use_dw[b] | use_push[b] | use_seg_read[b] | use_pop[b];
    assign we_next = ~init_done | use_lk[b] | use_dw[b] | use_push[b];

    always_ff @(posedge clk) begin
      sram_ce[b] <= ce_next;
      sram_we[b] <= we_next;
      if (ce_next) begin
        sram_addr[b] <= addr_next;
      end
      if (we_next) begin
        sram_wd[b] <= wd_next;
      end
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

    // FREE CHAIN AND PREFETCH
    // After the sweep, rows 0 and 1 sit in the prefetch registers and the chain runs from row 2.
    logic       take;
    logic       fill;
    logic [7:0] fill_row;

    assign take = free_take[b] & free_valid[b];
    assign fill = fr_direct[b] | use_pop[b];
    assign fill_row = fr_direct[b] ? fr_row : head[b];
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
      end else begin
        pop_stage1[b] <= use_pop[b];
        pop_stage2[b] <= pop_stage1[b];
        if (use_push[b]) begin
          head[b] <= fr_row;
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
  // Frees enter the count a cycle late to keep the grant logic away from the adder. The count can
  // then show one cycle of frees too few, but never too many.
  logic [7:0]  freed;
  logic [3:0]  count_frees;
  logic [3:0]  count_takes;
  logic [11:0] total;

  always_comb begin
    count_frees = '0;
    count_takes = '0;
    for (int b = 0; b < 8; b++) begin
      count_frees = count_frees + {3'd0, freed[b]};
      count_takes = count_takes + {3'd0, free_take[b] & free_valid[b]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      freed <= '0;
      total <= 12'd2048;
    end else begin
      freed <= fr_do;
      total <= total + {8'd0, count_frees} - {8'd0, count_takes};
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
  assert property (@(posedge clk) disable iff (rst) free_cells <= 12'd2048);
  assert property (@(posedge clk) disable iff (rst) (fr_grant & ~fr_req) == '0);
  assert property (@(posedge clk) disable iff (rst) (use_push & use_pop) == 8'd0);
  assert property (@(posedge clk) disable iff (rst) (use_push & pending) == 8'd0);

endmodule
