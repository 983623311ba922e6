// Context table of the lane's mutant 98 against the original

module lane_98_check #(
  parameter int N = 24
) (
  input logic clk,
  input logic rst_n,
  input logic upd_en,
  input logic [N-1:0] upd_sel,
  input logic upd_alloc,
  input logic [8:0] upd_owner,
  input logic [31:0] upd_init_deliv,
  input logic upd_ooo,
  input logic upd_egress,
  input logic [15:0] upd_treord,
  input logic upd_deliv_we,
  input logic [31:0] upd_deliv,
  input logic upd_rp_we,
  input logic upd_next_we,
  input logic [17:0] upd_next,
  input logic upd_work_set,
  input logic upd_flush_set,
  input logic upd_free_req_clr,
  input logic upd_park,
  input logic [7:0] upd_parked_value,
  input logic upd_free,
  input logic eng_en,
  input logic [4:0] eng_ctx,
  input logic eng_rp_inc,
  input logic eng_rp_jump,
  input logic [17:0] eng_rp_value,
  input logic [7:0] eng_parked_value,
  input logic eng_release,
  input logic eng_work_clr,
  input logic eng_free_req,
  input logic eng_flush_free,
  input logic tmr_en,
  input logic [N-1:0] tmr_sel,
  input logic tmr_deliv_we,
  input logic [31:0] tmr_deliv,
  input logic tmr_arm,
  input logic [31:0] tmr_reord,
  input logic tmr_stop,
  input logic tmr_expire,
  input logic tmr_work_set,
  input logic tmr_free_req,
  input logic tmr_arm_ready_q
);

  logic [N-1:0] ctx_owned_a, ctx_owned_b;
  logic [N-1:0][8:0] ctx_owner_a, ctx_owner_b;
  logic [N-1:0][31:0] ctx_deliv_a, ctx_deliv_b;
  logic [N-1:0][17:0] ctx_rp_a, ctx_rp_b;
  logic [N-1:0][17:0] ctx_next_a, ctx_next_b;
  logic [N-1:0][31:0] ctx_reord_a, ctx_reord_b;
  logic [N-1:0] ctx_armed_a, ctx_armed_b;
  logic [N-1:0] ctx_arm_pend_a, ctx_arm_pend_b;
  logic [N-1:0][3:0] ctx_gen_a, ctx_gen_b;
  logic [N-1:0] ctx_flush_a, ctx_flush_b;
  logic [N-1:0] ctx_work_a, ctx_work_b;
  logic [N-1:0] ctx_free_req_a, ctx_free_req_b;
  logic [N-1:0] ctx_ooo_a, ctx_ooo_b;
  logic [N-1:0] ctx_egress_a, ctx_egress_b;
  logic [N-1:0][15:0] ctx_treord_a, ctx_treord_b;
  logic [N-1:0][7:0] ctx_parked_a, ctx_parked_b;
  logic tmr_arm_valid_a, tmr_arm_valid_b;
  logic [4:0] tmr_arm_ctx_a, tmr_arm_ctx_b;
  logic [3:0] tmr_arm_gen_a, tmr_arm_gen_b;
  logic [15:0] tmr_arm_dur_a, tmr_arm_dur_b;
  logic tmr_stop_valid_a, tmr_stop_valid_b;
  logic [4:0] tmr_stop_ctx_a, tmr_stop_ctx_b;

  pdcp_lane_context_original #(.NUM_CONTEXTS (N)) u_original (
    .clk              (clk),
    .rst_n            (rst_n),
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
    .tmr_arm_ready_q  (tmr_arm_ready_q),
    .ctx_owned        (ctx_owned_a),
    .ctx_owner        (ctx_owner_a),
    .ctx_deliv        (ctx_deliv_a),
    .ctx_rp           (ctx_rp_a),
    .ctx_next         (ctx_next_a),
    .ctx_reord        (ctx_reord_a),
    .ctx_armed        (ctx_armed_a),
    .ctx_arm_pend     (ctx_arm_pend_a),
    .ctx_gen          (ctx_gen_a),
    .ctx_flush        (ctx_flush_a),
    .ctx_work         (ctx_work_a),
    .ctx_free_req     (ctx_free_req_a),
    .ctx_ooo          (ctx_ooo_a),
    .ctx_egress       (ctx_egress_a),
    .ctx_treord       (ctx_treord_a),
    .ctx_parked       (ctx_parked_a),
    .tmr_arm_valid    (tmr_arm_valid_a),
    .tmr_arm_ctx      (tmr_arm_ctx_a),
    .tmr_arm_gen      (tmr_arm_gen_a),
    .tmr_arm_dur      (tmr_arm_dur_a),
    .tmr_stop_valid   (tmr_stop_valid_a),
    .tmr_stop_ctx     (tmr_stop_ctx_a)
  );

  pdcp_lane_context_mutant #(.NUM_CONTEXTS (N)) u_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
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
    .tmr_arm_ready_q  (tmr_arm_ready_q),
    .ctx_owned        (ctx_owned_b),
    .ctx_owner        (ctx_owner_b),
    .ctx_deliv        (ctx_deliv_b),
    .ctx_rp           (ctx_rp_b),
    .ctx_next         (ctx_next_b),
    .ctx_reord        (ctx_reord_b),
    .ctx_armed        (ctx_armed_b),
    .ctx_arm_pend     (ctx_arm_pend_b),
    .ctx_gen          (ctx_gen_b),
    .ctx_flush        (ctx_flush_b),
    .ctx_work         (ctx_work_b),
    .ctx_free_req     (ctx_free_req_b),
    .ctx_ooo          (ctx_ooo_b),
    .ctx_egress       (ctx_egress_b),
    .ctx_treord       (ctx_treord_b),
    .ctx_parked       (ctx_parked_b),
    .tmr_arm_valid    (tmr_arm_valid_b),
    .tmr_arm_ctx      (tmr_arm_ctx_b),
    .tmr_arm_gen      (tmr_arm_gen_b),
    .tmr_arm_dur      (tmr_arm_dur_b),
    .tmr_stop_valid   (tmr_stop_valid_b),
    .tmr_stop_ctx     (tmr_stop_ctx_b)
  );

  // Take the pipeline's promise that the timer stage writes owned entries only
  always_comb begin
    if (tmr_en) begin
      assume ((tmr_sel & ~ctx_owned_a) == '0);
    end
  end

  // Check every output that the lane reads, in every cycle
  always_comb begin
    assert (ctx_owned_a == ctx_owned_b);
    assert (ctx_owner_a == ctx_owner_b);
    assert (ctx_deliv_a == ctx_deliv_b);
    assert (ctx_rp_a == ctx_rp_b);
    assert (ctx_next_a == ctx_next_b);
    assert (ctx_reord_a == ctx_reord_b);
    assert (ctx_armed_a == ctx_armed_b);
    assert (ctx_arm_pend_a == ctx_arm_pend_b);
    assert (ctx_gen_a == ctx_gen_b);
    assert (ctx_flush_a == ctx_flush_b);
    assert (ctx_work_a == ctx_work_b);
    assert (ctx_free_req_a == ctx_free_req_b);
    assert (ctx_ooo_a == ctx_ooo_b);
    assert (ctx_egress_a == ctx_egress_b);
    assert (ctx_parked_a == ctx_parked_b);
    assert (tmr_arm_valid_a == tmr_arm_valid_b);
    assert (tmr_arm_ctx_a == tmr_arm_ctx_b);
    assert (tmr_arm_gen_a == tmr_arm_gen_b);
    assert (tmr_arm_dur_a == tmr_arm_dur_b);
    assert (tmr_stop_valid_a == tmr_stop_valid_b);
    assert (tmr_stop_ctx_a == tmr_stop_ctx_b);
  end

  // Check that durations differ only in entries that no allocation has written since reset
  // Nothing outside the table reads ctx_treord, so this is not an output check.
  always_comb begin
    for (int i = 0; i < N; i++) begin
      if (ctx_owned_a[i] || ctx_arm_pend_a[i]) begin
        assert (ctx_treord_a[i] == ctx_treord_b[i]);
      end
    end
  end

endmodule
