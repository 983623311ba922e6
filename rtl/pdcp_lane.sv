// Reorder lane

module pdcp_lane #(
  parameter int NUM_CONTEXTS = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,

  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [127:0] rel_data,
  output logic [1:0]   rel_dest,

  output logic         tmr_arm_valid,
  input  logic         tmr_arm_ready,
  output logic [4:0]   tmr_arm_ctx,
  output logic [3:0]   tmr_arm_gen,
  output logic [15:0]  tmr_arm_dur,
  output logic         tmr_stop_valid,
  output logic [4:0]   tmr_stop_ctx,
  input  logic         tmr_exp_valid,
  output logic         tmr_exp_ready,
  input  logic [4:0]   tmr_exp_ctx,
  input  logic [3:0]   tmr_exp_gen,

  output logic         init_done
);

  localparam int OP_WIDTH = 97;

  logic rst_sync_n;

  assign scan_out = '0;

  // synchronize the reset
  pdcp_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_sync_n)
  );

  // clear the state and bitmap memories after reset
  // The port keeps a register of its own, so that the wide fan-out of the
  // clear's end stays off the path to the partition boundary.
  logic [7:0] clear_count;
  logic       clear_done;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      clear_count <= '0;
      clear_done  <= 1'b0;
      init_done   <= 1'b0;
    end else if (!clear_done) begin
      clear_count <= clear_count + 8'd1;
      clear_done  <= clear_count == 8'd127;
      init_done   <= clear_count == 8'd127;
    end
  end

  // Partitions of the lane

  logic                          iss_valid;
  logic [OP_WIDTH-1:0]           iss_op;
  logic                          iss_take;
  logic                          cmt_take;
  logic                          rewind;
  logic                          exp_valid;
  logic [4:0]                    exp_ctx;
  logic [3:0]                    exp_gen;
  logic                          exp_pop;

  logic                          tmr_arm_ready_q;

  logic [3:0]                    st_rd_en;
  logic [6:0]                    st_rd_addr;
  logic [3:0][127:0]             st_rd_data;
  logic [3:0]                    st_wr_en;
  logic [6:0]                    st_wr_addr;
  logic [127:0]                  st_wr_data;
  logic                          bm_rd_en;
  logic [5:0]                    bm_rd_addr;
  logic [63:0]                   bm_rd_data;
  logic                          bm_wr_en;
  logic [5:0]                    bm_wr_addr;
  logic [63:0]                   bm_wr_data;
  logic [63:0]                   bm_wr_mask;

  logic [NUM_CONTEXTS-1:0]       ctx_owned;
  logic [NUM_CONTEXTS-1:0][8:0]  ctx_owner;
  logic [NUM_CONTEXTS-1:0][31:0] ctx_deliv;
  logic [NUM_CONTEXTS-1:0][17:0] ctx_rp;
  logic [NUM_CONTEXTS-1:0][17:0] ctx_next;
  logic [NUM_CONTEXTS-1:0][31:0] ctx_reord;
  logic [NUM_CONTEXTS-1:0]       ctx_armed;
  logic [NUM_CONTEXTS-1:0]       ctx_arm_pend;
  logic [NUM_CONTEXTS-1:0][3:0]  ctx_gen;
  logic [NUM_CONTEXTS-1:0]       ctx_flush;
  logic [NUM_CONTEXTS-1:0]       ctx_work;
  logic [NUM_CONTEXTS-1:0]       ctx_free_req;
  logic [NUM_CONTEXTS-1:0]       ctx_ooo;
  logic [NUM_CONTEXTS-1:0]       ctx_egress;
  logic [NUM_CONTEXTS-1:0][15:0] ctx_treord;
  logic [NUM_CONTEXTS-1:0][7:0]  ctx_parked;

  logic                          upd_en;
  logic [NUM_CONTEXTS-1:0]       upd_sel;
  logic                          upd_alloc;
  logic [8:0]                    upd_owner;
  logic [31:0]                   upd_init_deliv;
  logic                          upd_ooo;
  logic                          upd_egress;
  logic [15:0]                   upd_treord;
  logic                          upd_deliv_we;
  logic [31:0]                   upd_deliv;
  logic                          upd_rp_we;
  logic                          upd_next_we;
  logic [17:0]                   upd_next;
  logic                          upd_work_set;
  logic                          upd_flush_set;
  logic                          upd_free_req_clr;
  logic                          upd_park;
  logic [7:0]                    upd_parked_value;
  logic                          upd_free;

  logic                          eng_en;
  logic [4:0]                    eng_ctx;
  logic                          eng_rp_inc;
  logic                          eng_rp_jump;
  logic [17:0]                   eng_rp_value;
  logic [7:0]                    eng_parked_value;
  logic                          eng_release;
  logic                          eng_work_clr;
  logic                          eng_free_req;
  logic                          eng_flush_free;

  logic                          tmr_pend_valid;
  logic [4:0]                    tmr_pend_ctx;
  logic                          tmr_en;
  logic [NUM_CONTEXTS-1:0]       tmr_sel;
  logic [4:0]                    tmr_ctx;
  logic                          tmr_deliv_we;
  logic [31:0]                   tmr_deliv;
  logic                          tmr_arm;
  logic [31:0]                   tmr_reord;
  logic                          tmr_stop;
  logic                          tmr_expire;
  logic                          tmr_work_set;
  logic                          tmr_free_req;
  logic                          eng_word_valid;
  logic [4:0]                    eng_word_ctx;
  logic                          eng_word_half;
  logic [63:0]                   eng_clear_pending;
  logic                          eng_bm_rd_req;
  logic [5:0]                    eng_bm_rd_addr;
  logic                          eng_clr_req;
  logic                          eng_clr_urgent;
  logic [5:0]                    eng_clr_addr;
  logic [63:0]                   eng_clr_mask;
  logic                          eng_clr_grant;
  logic                          eng_out_ok;
  logic                          eng_ev_valid;
  logic [129:0]                  eng_ev_data;
  logic                          fill_valid;
  logic                          fill_seen;
  logic [4:0]                    fill_ctx;
  logic                          fill_half;
  logic [63:0]                   fill_word;
  logic                          s6_ctx_valid;
  logic [4:0]                    s6_ctx;
  logic                          bw_prev_valid;
  logic [5:0]                    bw_prev_addr;
  logic [63:0]                   bw_prev_set;
  logic [63:0]                   bw_prev_clr;
  logic                          bw_now_valid;
  logic [5:0]                    bw_now_addr;
  logic [63:0]                   bw_now_set;
  logic [63:0]                   bw_now_clr;
  logic                          def_valid;
  logic [5:0]                    def_addr;
  logic [63:0]                   def_set;

  logic                          park_valid;
  logic                          park_next_valid;
  logic [5:0]                    park_next_addr;
  logic [5:0]                    park_next_bit;
  logic [1:0]                    park_bank;
  logic [7:0]                    park_addr;
  logic [1:0]                    park_slot;
  logic [31:0]                   park_handle;
  logic [3:0]                    park_occupied;
  logic                          hold_valid;
  logic [1:0]                    hold_bank;
  logic [7:0]                    hold_addr;
  logic [3:0][1:0]               buf_valid;
  logic [3:0][1:0][7:0]          buf_addr;
  logic [3:0]                    wait_banks;
  logic                          wait_room;
  logic                          wait_fill;
  logic                          hd_rd_req;
  logic [1:0]                    hd_rd_bank;
  logic [7:0]                    hd_rd_addr;
  logic                          hd_rd_valid;
  logic [3:0][31:0]              hd_rd_data;

  logic [3:0]                    out_used;
  logic                          pipe_ev_valid;
  logic [129:0]                  pipe_ev_data;

  // register the arm ready input
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tmr_arm_ready_q <= 1'b0;
    end else begin
      tmr_arm_ready_q <= tmr_arm_ready;
    end
  end

  pdcp_lane_input #(
    .OP_WIDTH (OP_WIDTH)
  ) u_input (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_mode     (scan_mode),
    .init_done     (clear_done),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_ready      (in_ready),
    .tmr_exp_valid (tmr_exp_valid),
    .tmr_exp_ctx   (tmr_exp_ctx),
    .tmr_exp_gen   (tmr_exp_gen),
    .tmr_exp_ready (tmr_exp_ready),
    .iss_valid     (iss_valid),
    .iss_op        (iss_op),
    .iss_take      (iss_take),
    .cmt_take      (cmt_take),
    .rewind        (rewind),
    .exp_valid     (exp_valid),
    .exp_ctx       (exp_ctx),
    .exp_gen       (exp_gen),
    .exp_pop       (exp_pop)
  );

  pdcp_lane_pipe #(
    .NUM_CONTEXTS (NUM_CONTEXTS),
    .OP_WIDTH     (OP_WIDTH)
  ) u_pipe (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_mode         (scan_mode),
    .init_done         (clear_done),
    .iss_valid         (iss_valid),
    .iss_op            (iss_op),
    .iss_take          (iss_take),
    .cmt_take          (cmt_take),
    .rewind            (rewind),
    .exp_valid         (exp_valid),
    .exp_ctx           (exp_ctx),
    .exp_gen           (exp_gen),
    .exp_pop           (exp_pop),
    .st_rd_en          (st_rd_en),
    .st_rd_addr        (st_rd_addr),
    .st_rd_data        (st_rd_data),
    .st_wr_en          (st_wr_en),
    .st_wr_addr        (st_wr_addr),
    .st_wr_data        (st_wr_data),
    .bm_rd_en          (bm_rd_en),
    .bm_rd_addr        (bm_rd_addr),
    .bm_rd_data        (bm_rd_data),
    .bm_wr_en          (bm_wr_en),
    .bm_wr_addr        (bm_wr_addr),
    .bm_wr_data        (bm_wr_data),
    .bm_wr_mask        (bm_wr_mask),
    .eng_bm_rd_req     (eng_bm_rd_req),
    .eng_bm_rd_addr    (eng_bm_rd_addr),
    .eng_clr_req       (eng_clr_req),
    .eng_clr_urgent    (eng_clr_urgent),
    .eng_clr_addr      (eng_clr_addr),
    .eng_clr_mask      (eng_clr_mask),
    .eng_clr_grant     (eng_clr_grant),
    .eng_ctx           (eng_ctx),
    .eng_en            (eng_en),
    .eng_rp_inc        (eng_rp_inc),
    .eng_rp_jump       (eng_rp_jump),
    .eng_rp_value      (eng_rp_value),
    .eng_flush_free    (eng_flush_free),
    .eng_word_valid    (eng_word_valid),
    .eng_word_ctx      (eng_word_ctx),
    .eng_word_half     (eng_word_half),
    .eng_clear_pending (eng_clear_pending),
    .eng_ev_valid      (eng_ev_valid),
    .eng_out_ok        (eng_out_ok),
    .fill_valid        (fill_valid),
    .fill_seen         (fill_seen),
    .fill_ctx          (fill_ctx),
    .fill_half         (fill_half),
    .fill_word         (fill_word),
    .s6_ctx_valid      (s6_ctx_valid),
    .s6_ctx            (s6_ctx),
    .bw_prev_valid     (bw_prev_valid),
    .bw_prev_addr      (bw_prev_addr),
    .bw_prev_set       (bw_prev_set),
    .bw_prev_clr       (bw_prev_clr),
    .bw_now_valid      (bw_now_valid),
    .bw_now_addr       (bw_now_addr),
    .bw_now_set        (bw_now_set),
    .bw_now_clr        (bw_now_clr),
    .def_valid         (def_valid),
    .def_addr          (def_addr),
    .def_set           (def_set),
    .ctx_owned         (ctx_owned),
    .ctx_owner         (ctx_owner),
    .ctx_deliv         (ctx_deliv),
    .ctx_rp            (ctx_rp),
    .ctx_next          (ctx_next),
    .ctx_reord         (ctx_reord),
    .ctx_armed         (ctx_armed),
    .ctx_arm_pend      (ctx_arm_pend),
    .ctx_gen           (ctx_gen),
    .ctx_flush         (ctx_flush),
    .ctx_work          (ctx_work),
    .ctx_free_req      (ctx_free_req),
    .ctx_ooo           (ctx_ooo),
    .ctx_parked        (ctx_parked),
    .upd_en            (upd_en),
    .upd_sel           (upd_sel),
    .upd_alloc         (upd_alloc),
    .upd_owner         (upd_owner),
    .upd_init_deliv    (upd_init_deliv),
    .upd_ooo           (upd_ooo),
    .upd_egress        (upd_egress),
    .upd_treord        (upd_treord),
    .upd_deliv_we      (upd_deliv_we),
    .upd_deliv         (upd_deliv),
    .upd_rp_we         (upd_rp_we),
    .upd_next_we       (upd_next_we),
    .upd_next          (upd_next),
    .upd_work_set      (upd_work_set),
    .upd_flush_set     (upd_flush_set),
    .upd_free_req_clr  (upd_free_req_clr),
    .upd_park          (upd_park),
    .upd_parked_value  (upd_parked_value),
    .upd_free          (upd_free),
    .tmr_pend_valid    (tmr_pend_valid),
    .tmr_pend_ctx      (tmr_pend_ctx),
    .tmr_en            (tmr_en),
    .tmr_sel           (tmr_sel),
    .tmr_ctx           (tmr_ctx),
    .tmr_deliv_we      (tmr_deliv_we),
    .tmr_deliv         (tmr_deliv),
    .tmr_arm           (tmr_arm),
    .tmr_reord         (tmr_reord),
    .tmr_stop          (tmr_stop),
    .tmr_expire        (tmr_expire),
    .tmr_work_set      (tmr_work_set),
    .tmr_free_req      (tmr_free_req),
    .park_valid        (park_valid),
    .park_bank         (park_bank),
    .park_addr         (park_addr),
    .park_slot         (park_slot),
    .park_handle       (park_handle),
    .park_occupied     (park_occupied),
    .park_next_valid   (park_next_valid),
    .park_next_addr    (park_next_addr),
    .park_next_bit     (park_next_bit),
    .hold_valid        (hold_valid),
    .hold_bank         (hold_bank),
    .hold_addr         (hold_addr),
    .buf_valid         (buf_valid),
    .buf_addr          (buf_addr),
    .wait_banks        (wait_banks),
    .wait_room         (wait_room),
    .wait_fill         (wait_fill),
    .out_used          (out_used),
    .ev_valid          (pipe_ev_valid),
    .ev_data           (pipe_ev_data)
  );

  pdcp_lane_context #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_context (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .upd_en           (upd_en),
    .upd_sel          (upd_sel),
    .upd_alloc        (upd_alloc),
    .upd_owner        (upd_owner),
    .upd_init_deliv   (upd_init_deliv),
    .upd_ooo          (upd_ooo),
    .upd_egress       (upd_egress),
    .upd_treord       (upd_treord),
    .upd_deliv_we     (upd_deliv_we),
    .upd_deliv        (upd_deliv),
    .upd_rp_we        (upd_rp_we),
    .upd_next_we      (upd_next_we),
    .upd_next         (upd_next),
    .upd_work_set     (upd_work_set),
    .upd_flush_set    (upd_flush_set),
    .upd_free_req_clr (upd_free_req_clr),
    .upd_park         (upd_park),
    .upd_parked_value (upd_parked_value),
    .upd_free         (upd_free),
    .eng_en           (eng_en),
    .eng_ctx          (eng_ctx),
    .eng_rp_inc       (eng_rp_inc),
    .eng_rp_jump      (eng_rp_jump),
    .eng_rp_value     (eng_rp_value),
    .eng_parked_value (eng_parked_value),
    .eng_release      (eng_release),
    .eng_work_clr     (eng_work_clr),
    .eng_free_req     (eng_free_req),
    .eng_flush_free   (eng_flush_free),
    .tmr_en           (tmr_en),
    .tmr_sel          (tmr_sel),
    .tmr_deliv_we     (tmr_deliv_we),
    .tmr_deliv        (tmr_deliv),
    .tmr_arm          (tmr_arm),
    .tmr_reord        (tmr_reord),
    .tmr_stop         (tmr_stop),
    .tmr_expire       (tmr_expire),
    .tmr_work_set     (tmr_work_set),
    .tmr_free_req     (tmr_free_req),
    .ctx_owned        (ctx_owned),
    .ctx_owner        (ctx_owner),
    .ctx_deliv        (ctx_deliv),
    .ctx_rp           (ctx_rp),
    .ctx_next         (ctx_next),
    .ctx_reord        (ctx_reord),
    .ctx_armed        (ctx_armed),
    .ctx_arm_pend     (ctx_arm_pend),
    .ctx_gen          (ctx_gen),
    .ctx_flush        (ctx_flush),
    .ctx_work         (ctx_work),
    .ctx_free_req     (ctx_free_req),
    .ctx_ooo          (ctx_ooo),
    .ctx_egress       (ctx_egress),
    .ctx_treord       (ctx_treord),
    .ctx_parked       (ctx_parked),
    .tmr_arm_ready_q  (tmr_arm_ready_q),
    .tmr_arm_valid    (tmr_arm_valid),
    .tmr_arm_ctx      (tmr_arm_ctx),
    .tmr_arm_gen      (tmr_arm_gen),
    .tmr_arm_dur      (tmr_arm_dur),
    .tmr_stop_valid   (tmr_stop_valid),
    .tmr_stop_ctx     (tmr_stop_ctx)
  );

  pdcp_lane_release #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_release (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .ctx_owned      (ctx_owned),
    .ctx_owner      (ctx_owner),
    .ctx_deliv      (ctx_deliv),
    .ctx_rp         (ctx_rp),
    .ctx_next       (ctx_next),
    .ctx_flush      (ctx_flush),
    .ctx_work       (ctx_work),
    .ctx_egress     (ctx_egress),
    .ctx_ooo        (ctx_ooo),
    .ctx_parked     (ctx_parked),
    .eng_en         (eng_en),
    .eng_ctx        (eng_ctx),
    .eng_rp_inc     (eng_rp_inc),
    .eng_rp_jump    (eng_rp_jump),
    .eng_rp_value   (eng_rp_value),
    .eng_parked_value (eng_parked_value),
    .eng_release    (eng_release),
    .eng_work_clr   (eng_work_clr),
    .eng_free_req   (eng_free_req),
    .eng_flush_free (eng_flush_free),
    .word_valid     (eng_word_valid),
    .word_ctx       (eng_word_ctx),
    .word_half      (eng_word_half),
    .clear_pending  (eng_clear_pending),
    .fill_valid     (fill_valid),
    .fill_seen      (fill_seen),
    .fill_ctx       (fill_ctx),
    .fill_half      (fill_half),
    .fill_word      (fill_word),
    .s6_ctx_valid   (s6_ctx_valid),
    .s6_ctx         (s6_ctx),
    .upd_en         (upd_en),
    .upd_deliv_we   (upd_deliv_we),
    .upd_rp_we      (upd_rp_we),
    .upd_deliv      (upd_deliv),
    .tmr_pend_valid (tmr_pend_valid),
    .tmr_pend_ctx   (tmr_pend_ctx),
    .tmr_en         (tmr_en),
    .tmr_ctx        (tmr_ctx),
    .tmr_deliv_we   (tmr_deliv_we),
    .tmr_deliv      (tmr_deliv),
    .bm_rd_req      (eng_bm_rd_req),
    .bm_rd_addr     (eng_bm_rd_addr),
    .bm_rd_data     (bm_rd_data),
    .bm_clr_req     (eng_clr_req),
    .bm_clr_urgent  (eng_clr_urgent),
    .bm_clr_addr    (eng_clr_addr),
    .bm_clr_mask    (eng_clr_mask),
    .bm_clr_grant   (eng_clr_grant),
    .bw_prev_valid  (bw_prev_valid),
    .bw_prev_addr   (bw_prev_addr),
    .bw_prev_set    (bw_prev_set),
    .bw_prev_clr    (bw_prev_clr),
    .bw_now_valid   (bw_now_valid),
    .bw_now_addr    (bw_now_addr),
    .bw_now_set     (bw_now_set),
    .bw_now_clr     (bw_now_clr),
    .def_valid      (def_valid),
    .def_addr       (def_addr),
    .def_set        (def_set),
    .park_valid     (park_valid),
    .park_bank      (park_bank),
    .park_addr      (park_addr),
    .park_slot      (park_slot),
    .park_handle    (park_handle),
    .park_next_valid (park_next_valid),
    .park_next_addr  (park_next_addr),
    .park_next_bit   (park_next_bit),
    .hd_rd_req      (hd_rd_req),
    .hd_rd_bank     (hd_rd_bank),
    .hd_rd_addr     (hd_rd_addr),
    .hd_rd_valid    (hd_rd_valid),
    .hd_rd_data     (hd_rd_data),
    .out_ok         (eng_out_ok),
    .ev_valid       (eng_ev_valid),
    .ev_data        (eng_ev_data)
  );

  pdcp_lane_handles u_handles (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_mode     (scan_mode),
    .park_valid    (park_valid),
    .park_bank     (park_bank),
    .park_addr     (park_addr),
    .park_slot     (park_slot),
    .park_handle   (park_handle),
    .park_occupied (park_occupied),
    .hold_valid    (hold_valid),
    .hold_bank     (hold_bank),
    .hold_addr     (hold_addr),
    .buf_valid     (buf_valid),
    .buf_addr      (buf_addr),
    .wait_banks    (wait_banks),
    .wait_room     (wait_room),
    .wait_fill     (wait_fill),
    .eng_rd_req    (hd_rd_req),
    .eng_rd_bank   (hd_rd_bank),
    .eng_rd_addr   (hd_rd_addr),
    .eng_rd_valid  (hd_rd_valid),
    .eng_rd_data   (hd_rd_data)
  );

  pdcp_lane_output u_output (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_mode  (scan_mode),
    .pipe_valid (pipe_ev_valid),
    .pipe_event (pipe_ev_data),
    .eng_valid  (eng_ev_valid),
    .eng_event  (eng_ev_data),
    .used       (out_used),
    .rel_ready  (rel_ready),
    .rel_valid  (rel_valid),
    .rel_data   (rel_data),
    .rel_dest   (rel_dest)
  );

  // Memories

  // bearer state, two macros per bank; the clear after reset owns the write port
  for (genvar b = 0; b < 4; b++) begin : g_state
    for (genvar h = 0; h < 2; h++) begin : g_half
      pdcp_rf128x64 u_state (
        .clk     (clk),
        .rd_en   (st_rd_en[b]),
        .rd_addr (st_rd_addr),
        .rd_data (st_rd_data[b][64*h +: 64]),
        .wr_en   (clear_done ? st_wr_en[b] : 1'b1),
        .wr_addr (clear_done ? st_wr_addr : clear_count[6:0]),
        .wr_data (clear_done ? st_wr_data[64*h +: 64] : 64'd0),
        .wr_mask ({64{1'b1}})
      );
    end
  end

  // park bitmap
  pdcp_rf64x64 u_bitmap (
    .clk     (clk),
    .rd_en   (bm_rd_en),
    .rd_addr (bm_rd_addr),
    .rd_data (bm_rd_data),
    .wr_en   (clear_done ? bm_wr_en : 1'b1),
    .wr_addr (clear_done ? bm_wr_addr : clear_count[5:0]),
    .wr_data (clear_done ? bm_wr_data : 64'd0),
    .wr_mask (clear_done ? bm_wr_mask : {64{1'b1}})
  );

endmodule
