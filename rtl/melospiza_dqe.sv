// Downstream XGEM fragmentation and per-ONU dequeue engine for eight XGS-PON ports.
module melospiza_dqe #(
  parameter int LANES = 4
) (
  input  logic         clk_core,
  input  logic         clk_pon_a,
  input  logic         clk_pon_b,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_pon_a_n,
  input  logic         rst_pon_b_n,

  // Ingress
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [255:0] ing_data,
  input  logic         ing_sop,
  input  logic         ing_eop,
  input  logic [4:0]   ing_mty,
  input  logic         ing_cfg,
  input  logic [2:0]   ing_port,
  input  logic [6:0]   ing_onu,
  input  logic [15:0]  ing_pid,

  // Responses
  output logic         rsp_valid,
  output logic [31:0]  rsp_data,
  output logic         rsp_last,
  input  logic         rsp_ready,

  // PON ports
  output logic [63:0]  pon0_data,
  output logic         pon0_valid,
  input  logic         pon0_ready,
  input  logic         pon0_fs,
  output logic [63:0]  pon1_data,
  output logic         pon1_valid,
  input  logic         pon1_ready,
  input  logic         pon1_fs,
  output logic [63:0]  pon2_data,
  output logic         pon2_valid,
  input  logic         pon2_ready,
  input  logic         pon2_fs,
  output logic [63:0]  pon3_data,
  output logic         pon3_valid,
  input  logic         pon3_ready,
  input  logic         pon3_fs,
  output logic [63:0]  pon4_data,
  output logic         pon4_valid,
  input  logic         pon4_ready,
  input  logic         pon4_fs,
  output logic [63:0]  pon5_data,
  output logic         pon5_valid,
  input  logic         pon5_ready,
  input  logic         pon5_fs,
  output logic [63:0]  pon6_data,
  output logic         pon6_valid,
  input  logic         pon6_ready,
  input  logic         pon6_fs,
  output logic [63:0]  pon7_data,
  output logic         pon7_valid,
  input  logic         pon7_ready,
  input  logic         pon7_fs,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,            // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int PPL = 8 / LANES;

  // CLOCKS AND RESETS
  logic clk;
  logic clk_pon_a_g;
  logic clk_pon_b_g;
  logic rst;
  logic pon_a_rst;
  logic pon_b_rst;
  logic core_rst_in_pon_a;
  logic core_rst_in_pon_b;
  logic pon_a_rst_in_core;
  logic pon_b_rst_in_core;

  dqe_clkrst u_clkrst (
    .clk_core          (clk_core),
    .clk_pon_a         (clk_pon_a),
    .clk_pon_b         (clk_pon_b),
    .scan_clk          (scan_clk),
    .test_mode         (test_mode),
    .rst_core_n        (rst_core_n),
    .rst_pon_a_n       (rst_pon_a_n),
    .rst_pon_b_n       (rst_pon_b_n),
    .clk_core_g        (clk),
    .clk_pon_a_g       (clk_pon_a_g),
    .clk_pon_b_g       (clk_pon_b_g),
    .core_rst          (rst),
    .pon_a_rst         (pon_a_rst),
    .pon_b_rst         (pon_b_rst),
    .core_rst_in_pon_a (core_rst_in_pon_a),
    .core_rst_in_pon_b (core_rst_in_pon_b),
    .pon_a_rst_in_core (pon_a_rst_in_core),
    .pon_b_rst_in_core (pon_b_rst_in_core)
  );

  // The layout connects each chain end to scan_out.
  assign scan_out = '0;

  // INTERCONNECT
  logic                   link_init_done;
  logic [7:0]             qs_init_done;

  logic [7:0]             free_valid;
  logic [7:0][7:0]        free_row;
  logic [7:0]             free_take;
  logic [11:0]            free_cells;

  logic                   dw_req;
  logic [10:0]            dw_cell;
  logic [33:0]            dw_word;
  logic                   dw_grant;

  logic                   seg_req;
  logic [10:0]            seg_first;
  logic [10:0]            seg_last;
  logic                   seg_grant;
  logic                   seg_busy;

  logic [7:0]             wr_req;
  logic [7:0][7:0]        wr_row;
  logic [255:0]           wr_data;
  logic [7:0]             wr_grant;
  logic [7:0]             wr_avail;

  logic [7:0]             lk_req;
  logic [7:0][10:0]       lk_cell;
  logic [7:0][33:0]       lk_word;
  logic [7:0]             lk_grant;
  logic [7:0]             ln_valid;
  logic [7:0][10:0]       ln_cell;
  logic [7:0][10:0]       ln_next;

  logic [7:0]             eq_req;
  logic [6:0]             eq_queue;
  logic [10:0]            eq_first;
  logic [10:0]            eq_last;
  logic [21:0]            eq_fields;
  logic [6:0]             eq_cells;
  logic [7:0]             eq_grant;
  logic [7:0]             dp_req;
  logic [7:0][6:0]        dp_queue;
  logic [7:0]             dp_grant;

  logic                   cfg_valid;
  logic [3:0]             cfg_op;
  logic [7:0]             cfg_tag;
  logic [2:0]             cfg_port;
  logic [6:0]             cfg_onu;
  logic [17:0]            cfg_value;
  logic                   reserve_valid;
  logic                   reserve_four;
  logic [3:0]             cfg_credits;
  logic                   cfg_limit_busy;
  logic [7:0][17:0]       frame_bytes;
  logic [7:0][11:0]       cell_limit;
  logic [7:0][11:0]       port_cells;
  logic [7:0][15:0]       mis_count;

  logic [7:0]             cq_req;
  logic                   cq_write;
  logic [6:0]             cq_queue;
  logic [15:0]            cq_quantum;
  logic [1:0]             cq_key;
  logic [7:0]             cq_grant;
  logic [7:0]             cq_valid;
  logic [7:0][63:0]       cq_a;
  logic [7:0][63:0]       cq_b;
  logic [7:0]             cq_set_busy;

  logic                   ingress_ready;
  logic                   cfg_rsp_valid;

  // Per port, lane side
  logic [7:0][127:0]      active;
  logic [7:0]             lr_req;
  logic [7:0]             lr_rmw;
  logic [7:0][6:0]        lr_queue;
  logic [7:0]             lr_grant;
  logic [7:0]             lr_valid;
  logic [7:0][63:0]       lr_a;
  logic [7:0][63:0]       lr_b;
  logic [7:0]             lw_req;
  logic [7:0][6:0]        lw_queue;
  logic [7:0][63:0]       lw_a;
  logic [7:0][63:0]       lw_b;
  logic [7:0]             restart_req;
  logic [7:0]             restart_stop;
  logic [7:0]             fw_valid;
  logic [7:0][63:0]       fw_data;
  logic [7:0]             fw_flag;
  logic [7:0][4:0]        fw_free;

  // Per lane
  logic [LANES-1:0][7:0]  lane_rd_req;
  logic [LANES-1:0][7:0]  lane_rd_row;
  logic [LANES-1:0][7:0]  lane_rd_grant;
  logic [LANES-1:0][7:0]  lane_rd_valid;
  logic [7:0][255:0]      bank_rd_data;
  logic [LANES-1:0]       dr_req;
  logic [LANES-1:0][10:0] dr_cell;
  logic [LANES-1:0]       dr_grant;
  logic [LANES-1:0]       dr_valid;
  logic [LANES-1:0][33:0] dr_word;
  logic [LANES-1:0]       fr_req;
  logic [LANES-1:0][10:0] fr_cell;
  logic [LANES-1:0]       fr_port;
  logic [LANES-1:0]       fr_grant;

  // PON side
  logic [7:0][63:0]       pon_data;
  logic [7:0]             pon_valid;
  logic [7:0]             pon_ready;
  logic [7:0]             pon_fs;

  // INGRESS AND CONFIGURATION
  dqe_ingress #(.LANES(LANES)) u_ingress (
    .clk            (clk),
    .rst            (rst),
    .ing_valid      (ing_valid),
    .ing_ready      (ingress_ready),
    .ing_data       (ing_data),
    .ing_sop        (ing_sop),
    .ing_eop        (ing_eop),
    .ing_mty        (ing_mty),
    .ing_cfg        (ing_cfg),
    .ing_port       (ing_port),
    .ing_onu        (ing_onu),
    .ing_pid        (ing_pid),
    .link_init_done (link_init_done),
    .qs_init_done   (qs_init_done),
    .free_valid     (free_valid),
    .free_row       (free_row),
    .free_take      (free_take),
    .free_cells     (free_cells),
    .wr_req         (wr_req),
    .wr_row         (wr_row),
    .wr_data        (wr_data),
    .wr_grant       (wr_grant),
    .wr_avail       (wr_avail),
    .dw_req         (dw_req),
    .dw_cell        (dw_cell),
    .dw_word        (dw_word),
    .dw_grant       (dw_grant),
    .seg_req        (seg_req),
    .seg_first      (seg_first),
    .seg_last       (seg_last),
    .seg_grant      (seg_grant),
    .seg_busy       (seg_busy),
    .fr_req         (fr_req),
    .fr_grant       (fr_grant),
    .fr_port        (fr_port),
    .eq_req         (eq_req),
    .eq_queue       (eq_queue),
    .eq_first       (eq_first),
    .eq_last        (eq_last),
    .eq_fields      (eq_fields),
    .eq_cells       (eq_cells),
    .eq_grant       (eq_grant),
    .dp_req         (dp_req),
    .dp_queue       (dp_queue),
    .dp_grant       (dp_grant),
    .cfg_valid      (cfg_valid),
    .cfg_op         (cfg_op),
    .cfg_tag        (cfg_tag),
    .cfg_port       (cfg_port),
    .cfg_onu        (cfg_onu),
    .cfg_value      (cfg_value),
    .reserve_valid  (reserve_valid),
    .reserve_four   (reserve_four),
    .cfg_credits    (cfg_credits),
    .cfg_limit_busy (cfg_limit_busy),
    .cell_limit     (cell_limit),
    .port_cells     (port_cells)
  );

  dqe_cfg u_cfg (
    .clk            (clk),
    .rst            (rst),
    .cfg_valid      (cfg_valid),
    .cfg_op         (cfg_op),
    .cfg_tag        (cfg_tag),
    .cfg_port       (cfg_port),
    .cfg_onu        (cfg_onu),
    .cfg_value      (cfg_value),
    .reserve_valid  (reserve_valid),
    .reserve_four   (reserve_four),
    .cfg_credits    (cfg_credits),
    .cfg_limit_busy (cfg_limit_busy),
    .frame_bytes    (frame_bytes),
    .cell_limit     (cell_limit),
    .port_cells     (port_cells),
    .free_cells     (free_cells),
    .mis_count      (mis_count),
    .cq_req         (cq_req),
    .cq_write       (cq_write),
    .cq_queue       (cq_queue),
    .cq_quantum     (cq_quantum),
    .cq_key         (cq_key),
    .cq_grant       (cq_grant),
    .cq_valid       (cq_valid),
    .cq_a           (cq_a),
    .cq_b           (cq_b),
    .cq_set_busy    (cq_set_busy),
    .rsp_valid      (cfg_rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_last       (rsp_last),
    .rsp_ready      (rsp_ready)
  );

  // Nothing transfers while the core logic is in reset
  assign ing_ready = ingress_ready & rst_core_n;
  assign rsp_valid = cfg_rsp_valid & rst_core_n;

  // LINK MANAGER
  dqe_link #(.LANES(LANES)) u_link (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .init_done  (link_init_done),
    .free_valid (free_valid),
    .free_row   (free_row),
    .free_take  (free_take),
    .free_cells (free_cells),
    .dw_req     (dw_req),
    .dw_cell    (dw_cell),
    .dw_word    (dw_word),
    .dw_grant   (dw_grant),
    .lk_req     (lk_req),
    .lk_cell    (lk_cell),
    .lk_word    (lk_word),
    .lk_grant   (lk_grant),
    .dr_req     (dr_req),
    .dr_cell    (dr_cell),
    .dr_grant   (dr_grant),
    .dr_valid   (dr_valid),
    .dr_word    (dr_word),
    .fr_req     (fr_req),
    .fr_cell    (fr_cell),
    .fr_grant   (fr_grant),
    .seg_req    (seg_req),
    .seg_first  (seg_first),
    .seg_last   (seg_last),
    .seg_grant  (seg_grant),
    .seg_busy   (seg_busy)
  );

  // PAYLOAD BANKS
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [LANES-1:0]      rd_req;
    logic [LANES-1:0][7:0] rd_row;
    logic [LANES-1:0]      rd_grant;
    logic [LANES-1:0]      rd_valid;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign rd_req[l] = lane_rd_req[l][b];
      assign rd_row[l] = lane_rd_row[l];
      assign lane_rd_grant[l][b] = rd_grant[l];
      assign lane_rd_valid[l][b] = rd_valid[l];
    end

    dqe_bank #(.LANES(LANES)) u_bank (
      .clk       (clk),
      .rst       (rst),
      .test_mode (test_mode),
      .rd_req    (rd_req),
      .rd_row    (rd_row),
      .rd_grant  (rd_grant),
      .rd_data   (bank_rd_data[b]),
      .rd_valid  (rd_valid),
      .wr_req    (wr_req[b]),
      .wr_row    (wr_row[b]),
      .wr_data   (wr_data),
      .wr_grant  (wr_grant[b]),
      .wr_avail  (wr_avail[b])
    );
  end

  // QUEUE STATE
  for (genvar p = 0; p < 8; p++) begin : g_qstate
    dqe_qstate u_qstate (
      .clk        (clk),
      .rst        (rst),
      .test_mode  (test_mode),
      .init_done  (qs_init_done[p]),
      .active     (active[p]),
      .lr_req     (lr_req[p]),
      .lr_rmw     (lr_rmw[p]),
      .lr_queue   (lr_queue[p]),
      .lr_grant   (lr_grant[p]),
      .lr_valid   (lr_valid[p]),
      .lr_a       (lr_a[p]),
      .lr_b       (lr_b[p]),
      .lw_req     (lw_req[p]),
      .lw_queue   (lw_queue[p]),
      .lw_a       (lw_a[p]),
      .lw_b       (lw_b[p]),
      .eq_req     (eq_req[p]),
      .eq_queue   (eq_queue),
      .eq_first   (eq_first),
      .eq_last    (eq_last),
      .eq_fields  (eq_fields),
      .eq_cells   (eq_cells),
      .eq_grant   (eq_grant[p]),
      .dp_req     (dp_req[p]),
      .dp_queue   (dp_queue[p]),
      .dp_grant   (dp_grant[p]),
      .lk_req     (lk_req[p]),
      .lk_cell    (lk_cell[p]),
      .lk_word    (lk_word[p]),
      .lk_grant   (lk_grant[p]),
      .ln_valid   (ln_valid[p]),
      .ln_cell    (ln_cell[p]),
      .ln_next    (ln_next[p]),
      .cq_req     (cq_req[p]),
      .cq_write   (cq_write),
      .cq_queue   (cq_queue),
      .cq_quantum (cq_quantum),
      .cq_key     (cq_key),
      .cq_grant   (cq_grant[p]),
      .cq_valid   (cq_valid[p]),
      .cq_a       (cq_a[p]),
      .cq_b       (cq_b[p]),
      .cq_set_busy (cq_set_busy[p])
    );
  end

  // DEQUEUE LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    dqe_lane #(.PPL(PPL)) u_lane (
      .clk          (clk),
      .rst          (rst),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .active       (active[l*PPL +: PPL]),
      .lr_req       (lr_req[l*PPL +: PPL]),
      .lr_rmw       (lr_rmw[l*PPL +: PPL]),
      .lr_queue     (lr_queue[l*PPL +: PPL]),
      .lr_grant     (lr_grant[l*PPL +: PPL]),
      .lr_valid     (lr_valid[l*PPL +: PPL]),
      .lr_a         (lr_a[l*PPL +: PPL]),
      .lr_b         (lr_b[l*PPL +: PPL]),
      .lw_req       (lw_req[l*PPL +: PPL]),
      .lw_queue     (lw_queue[l*PPL +: PPL]),
      .lw_a         (lw_a[l*PPL +: PPL]),
      .lw_b         (lw_b[l*PPL +: PPL]),
      .ln_valid     (ln_valid[l*PPL +: PPL]),
      .ln_cell      (ln_cell[l*PPL +: PPL]),
      .ln_next      (ln_next[l*PPL +: PPL]),
      .frame_bytes  (frame_bytes[l*PPL +: PPL]),
      .restart_req  (restart_req[l*PPL +: PPL]),
      .restart_stop (restart_stop[l*PPL +: PPL]),
      .fw_valid     (fw_valid[l*PPL +: PPL]),
      .fw_data      (fw_data[l*PPL +: PPL]),
      .fw_flag      (fw_flag[l*PPL +: PPL]),
      .fw_free      (fw_free[l*PPL +: PPL]),
      .rd_req       (lane_rd_req[l]),
      .rd_row       (lane_rd_row[l]),
      .rd_grant     (lane_rd_grant[l]),
      .rd_valid     (lane_rd_valid[l]),
      .rd_data      (bank_rd_data),
      .dr_req       (dr_req[l]),
      .dr_cell      (dr_cell[l]),
      .dr_grant     (dr_grant[l]),
      .dr_valid     (dr_valid[l]),
      .dr_word      (dr_word[l]),
      .fr_req       (fr_req[l]),
      .fr_cell      (fr_cell[l]),
      .fr_port      (fr_port[l]),
      .fr_grant     (fr_grant[l])
    );
  end

  // PORT FIFOS
  // Ports 0-3 run on clk_pon_a, ports 4-7 on clk_pon_b.
  for (genvar p = 0; p < 8; p++) begin : g_port
    localparam bit QUAD_B = p >= 4;

    dqe_port_fifo u_fifo (
      .wclk            (clk),
      .wrst            (rst),
      .fw_valid        (fw_valid[p]),
      .fw_data         (fw_data[p]),
      .fw_flag         (fw_flag[p]),
      .fw_free         (fw_free[p]),
      .restart_req     (restart_req[p]),
      .restart_stop    (restart_stop[p]),
      .mis_count       (mis_count[p]),
      .pon_rst_in_core (QUAD_B ? pon_b_rst_in_core : pon_a_rst_in_core),
      .rclk            (QUAD_B ? clk_pon_b_g : clk_pon_a_g),
      .rrst            (QUAD_B ? pon_b_rst : pon_a_rst),
      .rrst_n_raw      (QUAD_B ? rst_pon_b_n : rst_pon_a_n),
      .pon_data        (pon_data[p]),
      .pon_valid       (pon_valid[p]),
      .pon_ready       (pon_ready[p]),
      .pon_fs          (pon_fs[p]),
      .core_rst_in_pon (QUAD_B ? core_rst_in_pon_b : core_rst_in_pon_a),
      .scan_en         (scan_en)
    );
  end

  // PORT PINS
  assign pon0_data = pon_data[0];
  assign pon0_valid = pon_valid[0];
  assign pon_ready[0] = pon0_ready;
  assign pon_fs[0] = pon0_fs;

  assign pon1_data = pon_data[1];
  assign pon1_valid = pon_valid[1];
  assign pon_ready[1] = pon1_ready;
  assign pon_fs[1] = pon1_fs;

  assign pon2_data = pon_data[2];
  assign pon2_valid = pon_valid[2];
  assign pon_ready[2] = pon2_ready;
  assign pon_fs[2] = pon2_fs;

  assign pon3_data = pon_data[3];
  assign pon3_valid = pon_valid[3];
  assign pon_ready[3] = pon3_ready;
  assign pon_fs[3] = pon3_fs;

  assign pon4_data = pon_data[4];
  assign pon4_valid = pon_valid[4];
  assign pon_ready[4] = pon4_ready;
  assign pon_fs[4] = pon4_fs;

  assign pon5_data = pon_data[5];
  assign pon5_valid = pon_valid[5];
  assign pon_ready[5] = pon5_ready;
  assign pon_fs[5] = pon5_fs;

  assign pon6_data = pon_data[6];
  assign pon6_valid = pon_valid[6];
  assign pon_ready[6] = pon6_ready;
  assign pon_fs[6] = pon6_fs;

  assign pon7_data = pon_data[7];
  assign pon7_valid = pon_valid[7];
  assign pon_ready[7] = pon7_ready;
  assign pon_fs[7] = pon7_fs;

endmodule
