// Delivery partition

module pdcp_delivery (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [13:0]  scan_in,
  output logic [13:0]  scan_out,

  input  logic         rel0_valid,
  output logic         rel0_ready,
  input  logic [127:0] rel0_data,
  input  logic [1:0]   rel0_dest,
  input  logic         tmr0_arm_valid,
  output logic         tmr0_arm_ready,
  input  logic [4:0]   tmr0_arm_ctx,
  input  logic [3:0]   tmr0_arm_gen,
  input  logic [15:0]  tmr0_arm_dur,
  input  logic         tmr0_stop_valid,
  input  logic [4:0]   tmr0_stop_ctx,
  output logic         tmr0_exp_valid,
  input  logic         tmr0_exp_ready,
  output logic [4:0]   tmr0_exp_ctx,
  output logic [3:0]   tmr0_exp_gen,

  input  logic         rel1_valid,
  output logic         rel1_ready,
  input  logic [127:0] rel1_data,
  input  logic [1:0]   rel1_dest,
  input  logic         tmr1_arm_valid,
  output logic         tmr1_arm_ready,
  input  logic [4:0]   tmr1_arm_ctx,
  input  logic [3:0]   tmr1_arm_gen,
  input  logic [15:0]  tmr1_arm_dur,
  input  logic         tmr1_stop_valid,
  input  logic [4:0]   tmr1_stop_ctx,
  output logic         tmr1_exp_valid,
  input  logic         tmr1_exp_ready,
  output logic [4:0]   tmr1_exp_ctx,
  output logic [3:0]   tmr1_exp_gen,

  input  logic         rel2_valid,
  output logic         rel2_ready,
  input  logic [127:0] rel2_data,
  input  logic [1:0]   rel2_dest,
  input  logic         tmr2_arm_valid,
  output logic         tmr2_arm_ready,
  input  logic [4:0]   tmr2_arm_ctx,
  input  logic [3:0]   tmr2_arm_gen,
  input  logic [15:0]  tmr2_arm_dur,
  input  logic         tmr2_stop_valid,
  input  logic [4:0]   tmr2_stop_ctx,
  output logic         tmr2_exp_valid,
  input  logic         tmr2_exp_ready,
  output logic [4:0]   tmr2_exp_ctx,
  output logic [3:0]   tmr2_exp_gen,

  input  logic         rel3_valid,
  output logic         rel3_ready,
  input  logic [127:0] rel3_data,
  input  logic [1:0]   rel3_dest,
  input  logic         tmr3_arm_valid,
  output logic         tmr3_arm_ready,
  input  logic [4:0]   tmr3_arm_ctx,
  input  logic [3:0]   tmr3_arm_gen,
  input  logic [15:0]  tmr3_arm_dur,
  input  logic         tmr3_stop_valid,
  input  logic [4:0]   tmr3_stop_ctx,
  output logic         tmr3_exp_valid,
  input  logic         tmr3_exp_ready,
  output logic [4:0]   tmr3_exp_ctx,
  output logic [3:0]   tmr3_exp_gen,

  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic [127:0] cfg_data,
  input  logic         tick,

  output logic         egr0_valid,
  input  logic         egr0_ready,
  output logic [127:0] egr0_data,
  output logic         egr1_valid,
  input  logic         egr1_ready,
  output logic [127:0] egr1_data,
  output logic         exc_valid,
  input  logic         exc_ready,
  output logic [127:0] exc_data,
  output logic         init_done
);

  logic              reset_n;
  logic              init_busy;
  logic [6:0]        init_address;
  logic              init_done_q;
  logic              init_done_port;

  logic [3:0]        rel_valid;
  logic [3:0]        rel_ready;
  logic [3:0][127:0] rel_data;
  logic [3:0][1:0]   rel_dest;

  logic [3:0]        egr0_head_valid;
  logic [3:0][80:0]  egr0_head_data;
  logic [3:0]        egr0_pop;
  logic [3:0]        egr1_head_valid;
  logic [3:0][80:0]  egr1_head_data;
  logic [3:0]        egr1_pop;
  logic [3:0]        exc_head_valid;
  logic [3:0][127:0] exc_head_data;
  logic [3:0]        exc_pop;

  logic [3:0]        event_valid;
  logic [3:0]        event_discard;
  logic [3:0][8:0]   event_index;
  logic [3:0]        lane_block;

  logic              read_valid;
  logic [1:0]        read_lane;
  logic [8:0]        read_index;
  logic              read_take;
  logic              response_valid;
  logic [31:0]       response_data;

  logic              config_valid;
  logic [127:0]      config_data;
  logic              config_take;

  logic [3:0]        arm_valid;
  logic [3:0]        arm_ready;
  logic [3:0][4:0]   arm_ctx;
  logic [3:0][3:0]   arm_gen;
  logic [3:0][15:0]  arm_dur;
  logic [3:0]        stop_valid;
  logic [3:0][4:0]   stop_ctx;
  logic [3:0]        exp_valid;
  logic [3:0]        exp_ready;
  logic [3:0][4:0]   exp_ctx;
  logic [3:0][3:0]   exp_gen;

  // synchronize the reset release
  pdcp_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reset_n)
  );

  // clear the timer and counter macros after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_address <= 7'd0;
      init_done_q  <= 1'b0;
    end else if (!init_done_q) begin
      init_address <= init_address + 7'd1;
      if (init_address == 7'd127) begin
        init_done_q <= 1'b1;
      end
    end
  end

  assign init_busy = !init_done_q;

  // drive the port from a register of its own, a cycle behind, because the clear fans out widely
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_done_port <= 1'b0;
    end else begin
      init_done_port <= init_done_q;
    end
  end

  assign init_done = init_done_port;
  assign scan_out  = 14'd0;

  // gather the lane ports
  assign rel_valid = {rel3_valid, rel2_valid, rel1_valid, rel0_valid};
  assign rel_data  = {rel3_data, rel2_data, rel1_data, rel0_data};
  assign rel_dest  = {rel3_dest, rel2_dest, rel1_dest, rel0_dest};

  assign rel0_ready = rel_ready[0];
  assign rel1_ready = rel_ready[1];
  assign rel2_ready = rel_ready[2];
  assign rel3_ready = rel_ready[3];

  assign arm_valid  = {tmr3_arm_valid, tmr2_arm_valid, tmr1_arm_valid, tmr0_arm_valid};
  assign arm_ctx    = {tmr3_arm_ctx, tmr2_arm_ctx, tmr1_arm_ctx, tmr0_arm_ctx};
  assign arm_gen    = {tmr3_arm_gen, tmr2_arm_gen, tmr1_arm_gen, tmr0_arm_gen};
  assign arm_dur    = {tmr3_arm_dur, tmr2_arm_dur, tmr1_arm_dur, tmr0_arm_dur};
  assign stop_valid = {tmr3_stop_valid, tmr2_stop_valid, tmr1_stop_valid, tmr0_stop_valid};
  assign stop_ctx   = {tmr3_stop_ctx, tmr2_stop_ctx, tmr1_stop_ctx, tmr0_stop_ctx};
  assign exp_ready  = {tmr3_exp_ready, tmr2_exp_ready, tmr1_exp_ready, tmr0_exp_ready};

  assign tmr0_arm_ready = arm_ready[0];
  assign tmr1_arm_ready = arm_ready[1];
  assign tmr2_arm_ready = arm_ready[2];
  assign tmr3_arm_ready = arm_ready[3];
  assign tmr0_exp_valid = exp_valid[0];
  assign tmr1_exp_valid = exp_valid[1];
  assign tmr2_exp_valid = exp_valid[2];
  assign tmr3_exp_valid = exp_valid[3];
  assign tmr0_exp_ctx   = exp_ctx[0];
  assign tmr1_exp_ctx   = exp_ctx[1];
  assign tmr2_exp_ctx   = exp_ctx[2];
  assign tmr3_exp_ctx   = exp_ctx[3];
  assign tmr0_exp_gen   = exp_gen[0];
  assign tmr1_exp_gen   = exp_gen[1];
  assign tmr2_exp_gen   = exp_gen[2];
  assign tmr3_exp_gen   = exp_gen[3];

  // queue each lane's events by stream
  generate
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      pdcp_delivery_queue #(
        .LANE (2'(lane))
      ) u_queue (
        .clk             (clk),
        .rst_n           (reset_n),
        .init_done       (init_done_q),
        .rel_valid       (rel_valid[lane]),
        .rel_ready       (rel_ready[lane]),
        .rel_data        (rel_data[lane]),
        .rel_dest        (rel_dest[lane]),
        .egr0_head_valid (egr0_head_valid[lane]),
        .egr0_head_data  (egr0_head_data[lane]),
        .egr0_pop        (egr0_pop[lane]),
        .egr1_head_valid (egr1_head_valid[lane]),
        .egr1_head_data  (egr1_head_data[lane]),
        .egr1_pop        (egr1_pop[lane]),
        .exc_head_valid  (exc_head_valid[lane]),
        .exc_head_data   (exc_head_data[lane]),
        .exc_pop         (exc_pop[lane])
      );
    end
  endgenerate

  // merge onto the egress streams
  pdcp_delivery_merge u_merge (
    .clk             (clk),
    .rst_n           (reset_n),
    .egr0_head_valid (egr0_head_valid),
    .egr0_head_data  (egr0_head_data),
    .egr0_pop        (egr0_pop),
    .egr1_head_valid (egr1_head_valid),
    .egr1_head_data  (egr1_head_data),
    .egr1_pop        (egr1_pop),
    .lane_block      (lane_block),
    .event_valid     (event_valid),
    .event_discard   (event_discard),
    .event_index     (event_index),
    .egr0_valid      (egr0_valid),
    .egr0_ready      (egr0_ready),
    .egr0_data       (egr0_data),
    .egr1_valid      (egr1_valid),
    .egr1_ready      (egr1_ready),
    .egr1_data       (egr1_data)
  );

  // count deliveries and discards
  pdcp_delivery_counters u_counters (
    .clk            (clk),
    .rst_n          (reset_n),
    .init_busy      (init_busy),
    .init_address   (init_address),
    .event_valid    (event_valid),
    .event_discard  (event_discard),
    .event_index    (event_index),
    .read_valid     (read_valid),
    .read_lane      (read_lane),
    .read_index     (read_index),
    .read_take      (read_take),
    .lane_block     (lane_block),
    .response_valid (response_valid),
    .response_data  (response_data)
  );

  // serve configuration words
  pdcp_delivery_config u_config (
    .clk            (clk),
    .rst_n          (reset_n),
    .init_done      (init_done_q),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .cfg_data       (cfg_data),
    .read_valid     (read_valid),
    .read_lane      (read_lane),
    .read_index     (read_index),
    .read_take      (read_take),
    .response_valid (response_valid),
    .response_data  (response_data),
    .out_valid      (config_valid),
    .out_data       (config_data),
    .out_take       (config_take)
  );

  // queue slow-path traffic
  pdcp_delivery_exception u_exception (
    .clk          (clk),
    .rst_n        (reset_n),
    .lane_valid   (exc_head_valid),
    .lane_data    (exc_head_data),
    .lane_pop     (exc_pop),
    .config_valid (config_valid),
    .config_data  (config_data),
    .config_take  (config_take),
    .exc_valid    (exc_valid),
    .exc_ready    (exc_ready),
    .exc_data     (exc_data)
  );

  // run the t-Reordering timers
  pdcp_delivery_timers u_timers (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_mode    (scan_mode),
    .init_busy    (init_busy),
    .init_address (init_address),
    .init_done    (init_done_q),
    .tick         (tick),
    .arm_valid    (arm_valid),
    .arm_ready    (arm_ready),
    .arm_ctx      (arm_ctx),
    .arm_gen      (arm_gen),
    .arm_dur      (arm_dur),
    .stop_valid   (stop_valid),
    .stop_ctx     (stop_ctx),
    .exp_valid    (exp_valid),
    .exp_ready    (exp_ready),
    .exp_ctx      (exp_ctx),
    .exp_gen      (exp_gen)
  );

endmodule
