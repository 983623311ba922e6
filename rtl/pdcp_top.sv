// PDCP receive engine top

module pdcp_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tb_clk,
  input  logic         tb_rst_n,
  input  logic         ing_a_valid,
  output logic         ing_a_ready,
  input  logic [127:0] ing_a_data,
  input  logic         ing_b_valid,
  output logic         ing_b_ready,
  input  logic [127:0] ing_b_data,
  output logic         egr_0_valid,
  input  logic         egr_0_ready,
  output logic [127:0] egr_0_data,
  output logic         egr_1_valid,
  input  logic         egr_1_ready,
  output logic [127:0] egr_1_data,
  output logic         exc_valid,
  input  logic         exc_ready,
  output logic [127:0] exc_data,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [101:0] scan_in,
  output logic [101:0] scan_out
);

  logic         core_rst_n;
  logic         port_rst_n;
  logic         tb_core_rst_n;

  logic         init_done_all;
  logic [3:0]   lane_init_done;
  logic         delivery_init_done;

  logic         head_a_valid;
  logic         head_a_ready;
  logic [127:0] head_a_data;
  logic         head_b_valid;
  logic         head_b_ready;
  logic [127:0] head_b_data;
  logic         ing_a_ready_q;
  logic         ing_b_ready_q;

  logic [3:0]   to_lane_a;
  logic [3:0]   to_lane_b;
  logic         to_config_a;
  logic         to_config_b;
  logic         top_write;
  logic [127:0] config_word_a;
  logic [127:0] config_word_b;
  logic [63:0]  read_data;
  logic [15:0]  timer_unit;
  logic         leg_policy;

  logic [3:0]   lane_grant_a;
  logic [3:0]   lane_grant_b;
  logic         config_grant_a;
  logic         config_grant_b;

  logic [3:0]   lane_in_valid;
  logic [3:0]   lane_in_ready;
  logic [127:0] lane_in_data [4];

  logic         cfg_valid;
  logic         cfg_ready;
  logic [127:0] cfg_data;

  logic [3:0]   rel_valid;
  logic [3:0]   rel_ready;
  logic [127:0] rel_data [4];
  logic [1:0]   rel_dest [4];
  logic [3:0]   tmr_arm_valid;
  logic [3:0]   tmr_arm_ready;
  logic [4:0]   tmr_arm_ctx [4];
  logic [3:0]   tmr_arm_gen [4];
  logic [15:0]  tmr_arm_dur [4];
  logic [3:0]   tmr_stop_valid;
  logic [4:0]   tmr_stop_ctx [4];
  logic [3:0]   tmr_exp_valid;
  logic [3:0]   tmr_exp_ready;
  logic [4:0]   tmr_exp_ctx [4];
  logic [3:0]   tmr_exp_gen [4];

  logic         egr0_valid;
  logic         egr0_ready;
  logic [127:0] egr0_data;
  logic         egr1_valid;
  logic         egr1_ready;
  logic [127:0] egr1_data;
  logic         exception_valid;
  logic         exception_ready;
  logic [127:0] exception_data;
  logic         egr_0_valid_q;
  logic         egr_1_valid_q;
  logic         exc_valid_q;

  logic         tb_pulse;
  logic         tick;

  logic [19:0]  lane_scan_out [4];
  logic [13:0]  delivery_scan_out;

  // Synchronize the core reset
  pdcp_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // Gate the port handshakes from a synchronizer of their own, so that its output drives five gates only
  pdcp_reset_sync u_port_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (port_rst_n)
  );

  // Synchronize the time-base reset
  pdcp_reset_sync u_tb_reset_sync (
    .clk       (tb_clk),
    .rst_n_in  (tb_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (tb_core_rst_n)
  );

  // Open the legs once every partition has cleared its memories
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_done_all <= 1'b0;
    end else begin
      init_done_all <= &lane_init_done & delivery_init_done;
    end
  end

  // Register the ingress ports
  pdcp_top_skid u_ing_a (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .allow     (init_done_all),
    .in_valid  (ing_a_valid),
    .in_ready  (ing_a_ready_q),
    .in_data   (ing_a_data),
    .out_valid (head_a_valid),
    .out_ready (head_a_ready),
    .out_data  (head_a_data)
  );

  pdcp_top_skid u_ing_b (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .allow     (init_done_all),
    .in_valid  (ing_b_valid),
    .in_ready  (ing_b_ready_q),
    .in_data   (ing_b_data),
    .out_valid (head_b_valid),
    .out_ready (head_b_ready),
    .out_data  (head_b_data)
  );

  // Hold the readies low from the moment a reset asserts
  assign ing_a_ready = ing_a_ready_q & port_rst_n;
  assign ing_b_ready = ing_b_ready_q & port_rst_n;

  // Steer each leg
  pdcp_top_steer #(
    .CONFIG_LEG (1'b1)
  ) u_steer_a (
    .valid       (head_a_valid),
    .data        (head_a_data),
    .read_data   (read_data),
    .to_lane     (to_lane_a),
    .to_config   (to_config_a),
    .top_write   (top_write),
    .config_word (config_word_a)
  );

  pdcp_top_steer #(
    .CONFIG_LEG (1'b0)
  ) u_steer_b (
    .valid       (head_b_valid),
    .data        (head_b_data),
    .read_data   (64'd0),
    .to_lane     (to_lane_b),
    .to_config   (to_config_b),
    .top_write   (),
    .config_word (config_word_b)
  );

  // Global registers
  pdcp_top_config u_config (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .write_valid     (top_write),
    .space           (head_a_data[123:120]),
    .register_number (head_a_data[107:96]),
    .write_data      (head_a_data[15:0]),
    .read_data       (read_data),
    .timer_unit      (timer_unit),
    .leg_policy      (leg_policy)
  );

  // Arbitrate the legs per lane
  for (genvar k = 0; k < 4; k++) begin : g_lane_arbiter
    pdcp_top_arbiter u_arbiter (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_mode   (scan_mode),
      .leg_a_first (leg_policy),
      .request_a   (to_lane_a[k]),
      .data_a      (head_a_data),
      .grant_a     (lane_grant_a[k]),
      .request_b   (to_lane_b[k]),
      .data_b      (head_b_data),
      .grant_b     (lane_grant_b[k]),
      .out_valid   (lane_in_valid[k]),
      .out_ready   (lane_in_ready[k]),
      .out_data    (lane_in_data[k])
    );
  end

  // Arbitrate the legs toward the configuration path
  pdcp_top_arbiter u_config_arbiter (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_mode   (scan_mode),
    .leg_a_first (leg_policy),
    .request_a   (to_config_a),
    .data_a      (config_word_a),
    .grant_a     (config_grant_a),
    .request_b   (to_config_b),
    .data_b      (config_word_b),
    .grant_b     (config_grant_b),
    .out_valid   (cfg_valid),
    .out_ready   (cfg_ready),
    .out_data    (cfg_data)
  );

  // Pop a leg when its word has moved on
  assign head_a_ready = |lane_grant_a | config_grant_a | top_write;
  assign head_b_ready = |lane_grant_b | config_grant_b;

  // Reorder lane 0
  pdcp_lane u_lane0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[27:8]),
    .scan_out       (lane_scan_out[0]),
    .in_valid       (lane_in_valid[0]),
    .in_ready       (lane_in_ready[0]),
    .in_data        (lane_in_data[0]),
    .rel_valid      (rel_valid[0]),
    .rel_ready      (rel_ready[0]),
    .rel_data       (rel_data[0]),
    .rel_dest       (rel_dest[0]),
    .tmr_arm_valid  (tmr_arm_valid[0]),
    .tmr_arm_ready  (tmr_arm_ready[0]),
    .tmr_arm_ctx    (tmr_arm_ctx[0]),
    .tmr_arm_gen    (tmr_arm_gen[0]),
    .tmr_arm_dur    (tmr_arm_dur[0]),
    .tmr_stop_valid (tmr_stop_valid[0]),
    .tmr_stop_ctx   (tmr_stop_ctx[0]),
    .tmr_exp_valid  (tmr_exp_valid[0]),
    .tmr_exp_ready  (tmr_exp_ready[0]),
    .tmr_exp_ctx    (tmr_exp_ctx[0]),
    .tmr_exp_gen    (tmr_exp_gen[0]),
    .init_done      (lane_init_done[0])
  );

  // Reorder lane 1
  pdcp_lane u_lane1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[47:28]),
    .scan_out       (lane_scan_out[1]),
    .in_valid       (lane_in_valid[1]),
    .in_ready       (lane_in_ready[1]),
    .in_data        (lane_in_data[1]),
    .rel_valid      (rel_valid[1]),
    .rel_ready      (rel_ready[1]),
    .rel_data       (rel_data[1]),
    .rel_dest       (rel_dest[1]),
    .tmr_arm_valid  (tmr_arm_valid[1]),
    .tmr_arm_ready  (tmr_arm_ready[1]),
    .tmr_arm_ctx    (tmr_arm_ctx[1]),
    .tmr_arm_gen    (tmr_arm_gen[1]),
    .tmr_arm_dur    (tmr_arm_dur[1]),
    .tmr_stop_valid (tmr_stop_valid[1]),
    .tmr_stop_ctx   (tmr_stop_ctx[1]),
    .tmr_exp_valid  (tmr_exp_valid[1]),
    .tmr_exp_ready  (tmr_exp_ready[1]),
    .tmr_exp_ctx    (tmr_exp_ctx[1]),
    .tmr_exp_gen    (tmr_exp_gen[1]),
    .init_done      (lane_init_done[1])
  );

  // Reorder lane 2
  pdcp_lane u_lane2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[67:48]),
    .scan_out       (lane_scan_out[2]),
    .in_valid       (lane_in_valid[2]),
    .in_ready       (lane_in_ready[2]),
    .in_data        (lane_in_data[2]),
    .rel_valid      (rel_valid[2]),
    .rel_ready      (rel_ready[2]),
    .rel_data       (rel_data[2]),
    .rel_dest       (rel_dest[2]),
    .tmr_arm_valid  (tmr_arm_valid[2]),
    .tmr_arm_ready  (tmr_arm_ready[2]),
    .tmr_arm_ctx    (tmr_arm_ctx[2]),
    .tmr_arm_gen    (tmr_arm_gen[2]),
    .tmr_arm_dur    (tmr_arm_dur[2]),
    .tmr_stop_valid (tmr_stop_valid[2]),
    .tmr_stop_ctx   (tmr_stop_ctx[2]),
    .tmr_exp_valid  (tmr_exp_valid[2]),
    .tmr_exp_ready  (tmr_exp_ready[2]),
    .tmr_exp_ctx    (tmr_exp_ctx[2]),
    .tmr_exp_gen    (tmr_exp_gen[2]),
    .init_done      (lane_init_done[2])
  );

  // Reorder lane 3
  pdcp_lane u_lane3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[87:68]),
    .scan_out       (lane_scan_out[3]),
    .in_valid       (lane_in_valid[3]),
    .in_ready       (lane_in_ready[3]),
    .in_data        (lane_in_data[3]),
    .rel_valid      (rel_valid[3]),
    .rel_ready      (rel_ready[3]),
    .rel_data       (rel_data[3]),
    .rel_dest       (rel_dest[3]),
    .tmr_arm_valid  (tmr_arm_valid[3]),
    .tmr_arm_ready  (tmr_arm_ready[3]),
    .tmr_arm_ctx    (tmr_arm_ctx[3]),
    .tmr_arm_gen    (tmr_arm_gen[3]),
    .tmr_arm_dur    (tmr_arm_dur[3]),
    .tmr_stop_valid (tmr_stop_valid[3]),
    .tmr_stop_ctx   (tmr_stop_ctx[3]),
    .tmr_exp_valid  (tmr_exp_valid[3]),
    .tmr_exp_ready  (tmr_exp_ready[3]),
    .tmr_exp_ctx    (tmr_exp_ctx[3]),
    .tmr_exp_gen    (tmr_exp_gen[3]),
    .init_done      (lane_init_done[3])
  );

  // Delivery
  pdcp_delivery u_delivery (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[101:88]),
    .scan_out         (delivery_scan_out),
    .rel0_valid       (rel_valid[0]),
    .rel0_ready       (rel_ready[0]),
    .rel0_data        (rel_data[0]),
    .rel0_dest        (rel_dest[0]),
    .tmr0_arm_valid   (tmr_arm_valid[0]),
    .tmr0_arm_ready   (tmr_arm_ready[0]),
    .tmr0_arm_ctx     (tmr_arm_ctx[0]),
    .tmr0_arm_gen     (tmr_arm_gen[0]),
    .tmr0_arm_dur     (tmr_arm_dur[0]),
    .tmr0_stop_valid  (tmr_stop_valid[0]),
    .tmr0_stop_ctx    (tmr_stop_ctx[0]),
    .tmr0_exp_valid   (tmr_exp_valid[0]),
    .tmr0_exp_ready   (tmr_exp_ready[0]),
    .tmr0_exp_ctx     (tmr_exp_ctx[0]),
    .tmr0_exp_gen     (tmr_exp_gen[0]),
    .rel1_valid       (rel_valid[1]),
    .rel1_ready       (rel_ready[1]),
    .rel1_data        (rel_data[1]),
    .rel1_dest        (rel_dest[1]),
    .tmr1_arm_valid   (tmr_arm_valid[1]),
    .tmr1_arm_ready   (tmr_arm_ready[1]),
    .tmr1_arm_ctx     (tmr_arm_ctx[1]),
    .tmr1_arm_gen     (tmr_arm_gen[1]),
    .tmr1_arm_dur     (tmr_arm_dur[1]),
    .tmr1_stop_valid  (tmr_stop_valid[1]),
    .tmr1_stop_ctx    (tmr_stop_ctx[1]),
    .tmr1_exp_valid   (tmr_exp_valid[1]),
    .tmr1_exp_ready   (tmr_exp_ready[1]),
    .tmr1_exp_ctx     (tmr_exp_ctx[1]),
    .tmr1_exp_gen     (tmr_exp_gen[1]),
    .rel2_valid       (rel_valid[2]),
    .rel2_ready       (rel_ready[2]),
    .rel2_data        (rel_data[2]),
    .rel2_dest        (rel_dest[2]),
    .tmr2_arm_valid   (tmr_arm_valid[2]),
    .tmr2_arm_ready   (tmr_arm_ready[2]),
    .tmr2_arm_ctx     (tmr_arm_ctx[2]),
    .tmr2_arm_gen     (tmr_arm_gen[2]),
    .tmr2_arm_dur     (tmr_arm_dur[2]),
    .tmr2_stop_valid  (tmr_stop_valid[2]),
    .tmr2_stop_ctx    (tmr_stop_ctx[2]),
    .tmr2_exp_valid   (tmr_exp_valid[2]),
    .tmr2_exp_ready   (tmr_exp_ready[2]),
    .tmr2_exp_ctx     (tmr_exp_ctx[2]),
    .tmr2_exp_gen     (tmr_exp_gen[2]),
    .rel3_valid       (rel_valid[3]),
    .rel3_ready       (rel_ready[3]),
    .rel3_data        (rel_data[3]),
    .rel3_dest        (rel_dest[3]),
    .tmr3_arm_valid   (tmr_arm_valid[3]),
    .tmr3_arm_ready   (tmr_arm_ready[3]),
    .tmr3_arm_ctx     (tmr_arm_ctx[3]),
    .tmr3_arm_gen     (tmr_arm_gen[3]),
    .tmr3_arm_dur     (tmr_arm_dur[3]),
    .tmr3_stop_valid  (tmr_stop_valid[3]),
    .tmr3_stop_ctx    (tmr_stop_ctx[3]),
    .tmr3_exp_valid   (tmr_exp_valid[3]),
    .tmr3_exp_ready   (tmr_exp_ready[3]),
    .tmr3_exp_ctx     (tmr_exp_ctx[3]),
    .tmr3_exp_gen     (tmr_exp_gen[3]),
    .cfg_valid        (cfg_valid),
    .cfg_ready        (cfg_ready),
    .cfg_data         (cfg_data),
    .tick             (tick),
    .egr0_valid       (egr0_valid),
    .egr0_ready       (egr0_ready),
    .egr0_data        (egr0_data),
    .egr1_valid       (egr1_valid),
    .egr1_ready       (egr1_ready),
    .egr1_data        (egr1_data),
    .exc_valid        (exception_valid),
    .exc_ready        (exception_ready),
    .exc_data         (exception_data),
    .init_done        (delivery_init_done)
  );

  // Register the egress and exception ports
  // Their output entries keep the free clock, since the ports show the data
  // that passes while they are idle.
  pdcp_top_skid #(
    .GATE_OUTPUT (1'b0)
  ) u_egr_0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .allow     (1'b1),
    .in_valid  (egr0_valid),
    .in_ready  (egr0_ready),
    .in_data   (egr0_data),
    .out_valid (egr_0_valid_q),
    .out_ready (egr_0_ready),
    .out_data  (egr_0_data)
  );

  pdcp_top_skid #(
    .GATE_OUTPUT (1'b0)
  ) u_egr_1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .allow     (1'b1),
    .in_valid  (egr1_valid),
    .in_ready  (egr1_ready),
    .in_data   (egr1_data),
    .out_valid (egr_1_valid_q),
    .out_ready (egr_1_ready),
    .out_data  (egr_1_data)
  );

  pdcp_top_skid #(
    .GATE_OUTPUT (1'b0)
  ) u_exc (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .allow     (1'b1),
    .in_valid  (exception_valid),
    .in_ready  (exception_ready),
    .in_data   (exception_data),
    .out_valid (exc_valid_q),
    .out_ready (exc_ready),
    .out_data  (exc_data)
  );

  // Hold the valids low from the moment a reset asserts
  assign egr_0_valid = egr_0_valid_q & port_rst_n;
  assign egr_1_valid = egr_1_valid_q & port_rst_n;
  assign exc_valid   = exc_valid_q & port_rst_n;

  // Time base
  pdcp_top_timebase u_timebase (
    .tb_clk (tb_clk),
    .rst_n  (tb_core_rst_n),
    .pulse  (tb_pulse)
  );

  pdcp_top_tick u_tick (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .pulse      (tb_pulse),
    .timer_unit (timer_unit),
    .tick       (tick)
  );

  // Tie the top's own chain ends until scan insertion
  assign scan_out[7:0]   = 8'd0;

  // Pass the partitions' chain ends
  assign scan_out[27:8]  = lane_scan_out[0];
  assign scan_out[47:28] = lane_scan_out[1];
  assign scan_out[67:48] = lane_scan_out[2];
  assign scan_out[87:68] = lane_scan_out[3];
  assign scan_out[101:88] = delivery_scan_out;

endmodule
