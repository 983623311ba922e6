// Reorder lane context table

module pdcp_lane_context #(
  parameter int NUM_CONTEXTS = 32
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // update stage writes
  input  logic                          upd_en,
  input  logic [NUM_CONTEXTS-1:0]       upd_sel,
  input  logic                          upd_alloc,
  input  logic [8:0]                    upd_owner,
  input  logic [31:0]                   upd_init_deliv,
  input  logic                          upd_ooo,
  input  logic                          upd_egress,
  input  logic [15:0]                   upd_treord,
  input  logic                          upd_deliv_we,
  input  logic [31:0]                   upd_deliv,
  input  logic                          upd_rp_we,
  input  logic                          upd_next_we,
  input  logic [17:0]                   upd_next,
  input  logic                          upd_work_set,
  input  logic                          upd_flush_set,
  input  logic                          upd_free_req_clr,
  input  logic                          upd_park,
  input  logic [7:0]                    upd_parked_value,
  input  logic                          upd_free,

  // release engine writes
  input  logic                          eng_en,
  input  logic [4:0]                    eng_ctx,
  input  logic                          eng_rp_inc,
  input  logic                          eng_rp_jump,
  input  logic [17:0]                   eng_rp_value,
  input  logic [7:0]                    eng_parked_value,
  input  logic                          eng_release,
  input  logic                          eng_work_clr,
  input  logic                          eng_free_req,
  input  logic                          eng_flush_free,

  // timer stage writes
  input  logic                          tmr_en,
  input  logic [NUM_CONTEXTS-1:0]       tmr_sel,
  input  logic                          tmr_deliv_we,
  input  logic [31:0]                   tmr_deliv,
  input  logic                          tmr_arm,
  input  logic [31:0]                   tmr_reord,
  input  logic                          tmr_stop,
  input  logic                          tmr_expire,
  input  logic                          tmr_work_set,
  input  logic                          tmr_free_req,

  // table contents
  output logic [NUM_CONTEXTS-1:0]       ctx_owned,
  output logic [NUM_CONTEXTS-1:0][8:0]  ctx_owner,
  output logic [NUM_CONTEXTS-1:0][31:0] ctx_deliv,
  output logic [NUM_CONTEXTS-1:0][17:0] ctx_rp,
  output logic [NUM_CONTEXTS-1:0][17:0] ctx_next,
  output logic [NUM_CONTEXTS-1:0][31:0] ctx_reord,
  output logic [NUM_CONTEXTS-1:0]       ctx_armed,
  output logic [NUM_CONTEXTS-1:0]       ctx_arm_pend,
  output logic [NUM_CONTEXTS-1:0][3:0]  ctx_gen,
  output logic [NUM_CONTEXTS-1:0]       ctx_flush,
  output logic [NUM_CONTEXTS-1:0]       ctx_work,
  output logic [NUM_CONTEXTS-1:0]       ctx_free_req,
  output logic [NUM_CONTEXTS-1:0]       ctx_ooo,
  output logic [NUM_CONTEXTS-1:0]       ctx_egress,
  output logic [NUM_CONTEXTS-1:0][15:0] ctx_treord,
  output logic [NUM_CONTEXTS-1:0][7:0]  ctx_parked,

  // timer port toward delivery
  input  logic                          tmr_arm_ready_q,
  output logic                          tmr_arm_valid,
  output logic [4:0]                    tmr_arm_ctx,
  output logic [3:0]                    tmr_arm_gen,
  output logic [15:0]                   tmr_arm_dur,
  output logic                          tmr_stop_valid,
  output logic [4:0]                    tmr_stop_ctx
);

  logic [NUM_CONTEXTS-1:0] stop_pend;
  logic [NUM_CONTEXTS-1:0] arm_cand;
  logic                    arm_pick_valid;
  logic [4:0]              arm_pick;
  logic                    stop_pick_valid;
  logic [4:0]              stop_pick;

  // pick the lowest context with an arm to send
  assign arm_cand = ctx_arm_pend & ~stop_pend;

  always_comb begin
    arm_pick_valid = 1'b0;
    arm_pick = '0;
    for (int i = NUM_CONTEXTS - 1; i >= 0; i--) begin
      if (arm_cand[i]) begin
        arm_pick_valid = 1'b1;
        arm_pick = 5'(i);
      end
    end
  end

  // pick the lowest context with a stop to send
  always_comb begin
    stop_pick_valid = 1'b0;
    stop_pick = '0;
    for (int i = NUM_CONTEXTS - 1; i >= 0; i--) begin
      if (stop_pend[i]) begin
        stop_pick_valid = 1'b1;
        stop_pick = 5'(i);
      end
    end
  end

  // send arms and stops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tmr_arm_valid  <= 1'b0;
      tmr_arm_ctx    <= '0;
      tmr_arm_gen    <= '0;
      tmr_arm_dur    <= '0;
      tmr_stop_valid <= 1'b0;
      tmr_stop_ctx   <= '0;
    end else begin
      tmr_arm_valid  <= arm_pick_valid && tmr_arm_ready_q;
      tmr_arm_ctx    <= arm_pick;
      tmr_arm_gen    <= ctx_gen[arm_pick];
      tmr_arm_dur    <= ctx_treord[arm_pick];
      tmr_stop_valid <= stop_pick_valid;
      tmr_stop_ctx   <= stop_pick;
    end
  end

  // update every entry
  for (genvar i = 0; i < NUM_CONTEXTS; i++) begin : g_entry
    logic u;
    logic g;
    logic k;
    logic arm_sent;
    logic stop_now;
    logic arm_now;

    assign u        = upd_en && upd_sel[i];
    assign g        = eng_en && (eng_ctx == 5'(i));
    assign k        = tmr_en && tmr_sel[i];
    assign arm_sent = arm_pick_valid && tmr_arm_ready_q && (arm_pick == 5'(i));
    assign arm_now  = k && tmr_arm;
    assign stop_now = (k && tmr_stop) || (g && eng_flush_free);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctx_owned[i]    <= 1'b0;
        ctx_owner[i]    <= '0;
        ctx_deliv[i]    <= '0;
        ctx_rp[i]       <= '0;
        ctx_next[i]     <= '0;
        ctx_reord[i]    <= '0;
        ctx_armed[i]    <= 1'b0;
        ctx_arm_pend[i] <= 1'b0;
        stop_pend[i]    <= 1'b0;
        ctx_gen[i]      <= '0;
        ctx_flush[i]    <= 1'b0;
        ctx_work[i]     <= 1'b0;
        ctx_free_req[i] <= 1'b0;
        ctx_ooo[i]      <= 1'b0;
        ctx_egress[i]   <= 1'b0;
        ctx_treord[i]   <= '0;
        ctx_parked[i]   <= '0;
      end else begin
        // ownership
        if (u && upd_alloc) begin
          ctx_owned[i]  <= 1'b1;
          ctx_owner[i]  <= upd_owner;
          ctx_ooo[i]    <= upd_ooo;
          ctx_egress[i] <= upd_egress;
          ctx_treord[i] <= upd_treord;
        end else if ((u && upd_free) || (g && eng_flush_free)) begin
          ctx_owned[i] <= 1'b0;
        end

        // RX_DELIV, from the update stage first, whose op is the later one
        if (u && upd_alloc) begin
          ctx_deliv[i] <= upd_init_deliv;
        end else if (u && upd_deliv_we) begin
          ctx_deliv[i] <= upd_deliv;
        end else if (k && tmr_deliv_we) begin
          ctx_deliv[i] <= tmr_deliv;
        end

        // release pointer
        if (u && upd_alloc) begin
          ctx_rp[i] <= upd_init_deliv[17:0];
        end else if (u && upd_rp_we) begin
          ctx_rp[i] <= upd_deliv[17:0];
        end else if (g && (eng_rp_jump || eng_rp_inc)) begin
          ctx_rp[i] <= eng_rp_value;
        end

        // RX_NEXT
        if (u && upd_next_we) begin
          ctx_next[i] <= upd_next;
        end else if (u && upd_alloc) begin
          ctx_next[i] <= upd_init_deliv[17:0];
        end

        // RX_REORD
        if (arm_now) begin
          ctx_reord[i] <= tmr_reord;
        end else if (u && upd_alloc) begin
          ctx_reord[i] <= upd_init_deliv;
        end

        // timer state
        if (arm_now) begin
          ctx_armed[i]    <= 1'b1;
          ctx_gen[i]      <= ctx_gen[i] + 4'd1;
          ctx_arm_pend[i] <= 1'b1;
        end else if (stop_now || (k && tmr_expire) || (u && upd_alloc)) begin
          ctx_armed[i]    <= 1'b0;
          ctx_arm_pend[i] <= 1'b0;
        end else if (arm_sent) begin
          ctx_arm_pend[i] <= 1'b0;
        end

        // a stop is sent only for an arm that delivery has taken
        if (stop_now && ctx_armed[i] && (!ctx_arm_pend[i] || arm_sent)) begin
          stop_pend[i] <= 1'b1;
        end else if (stop_pick_valid && (stop_pick == 5'(i))) begin
          stop_pend[i] <= 1'b0;
        end

        // flush flag
        if (u && upd_flush_set) begin
          ctx_flush[i] <= 1'b1;
        end else if ((g && eng_flush_free) || (u && upd_alloc)) begin
          ctx_flush[i] <= 1'b0;
        end

        // engine work flag
        if ((g && eng_flush_free) || (u && upd_free) || (u && upd_alloc)) begin
          ctx_work[i] <= 1'b0;
        end else if ((u && (upd_work_set || upd_flush_set)) || (k && tmr_work_set)) begin
          ctx_work[i] <= 1'b1;
        end else if (g && eng_work_clr) begin
          ctx_work[i] <= 1'b0;
        end

        // free request
        if ((g && eng_free_req) || (k && tmr_free_req)) begin
          ctx_free_req[i] <= 1'b1;
        end else if ((u && upd_free_req_clr) || (g && eng_flush_free) || (u && upd_alloc)) begin
          ctx_free_req[i] <= 1'b0;
        end

        // parked count
        if (u && upd_alloc) begin
          ctx_parked[i] <= upd_park ? 8'd1 : 8'd0;
        end else if ((u && upd_park) && !(g && eng_release)) begin
          ctx_parked[i] <= upd_parked_value;
        end else if (!(u && upd_park) && (g && eng_release)) begin
          ctx_parked[i] <= eng_parked_value;
        end
      end
    end
  end

endmodule
