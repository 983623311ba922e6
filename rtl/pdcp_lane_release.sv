// Reorder lane release engine

module pdcp_lane_release #(
  parameter int NUM_CONTEXTS = 32
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // context table
  input  logic [NUM_CONTEXTS-1:0]       ctx_owned,
  input  logic [NUM_CONTEXTS-1:0][8:0]  ctx_owner,
  input  logic [NUM_CONTEXTS-1:0][31:0] ctx_deliv,
  input  logic [NUM_CONTEXTS-1:0][17:0] ctx_rp,
  input  logic [NUM_CONTEXTS-1:0][17:0] ctx_next,
  input  logic [NUM_CONTEXTS-1:0]       ctx_flush,
  input  logic [NUM_CONTEXTS-1:0]       ctx_work,
  input  logic [NUM_CONTEXTS-1:0]       ctx_egress,
  input  logic [NUM_CONTEXTS-1:0]       ctx_ooo,
  input  logic [NUM_CONTEXTS-1:0][7:0]  ctx_parked,

  // context table writes
  output logic                          eng_en,
  output logic [4:0]                    eng_ctx,
  output logic                          eng_rp_inc,
  output logic                          eng_rp_jump,
  output logic [17:0]                   eng_rp_value,
  output logic [7:0]                    eng_parked_value,
  output logic                          eng_release,
  output logic                          eng_work_clr,
  output logic                          eng_free_req,
  output logic                          eng_flush_free,

  // state seen by the update stage
  output logic                          word_valid,
  output logic [4:0]                    word_ctx,
  output logic                          word_half,
  output logic [63:0]                   clear_pending,

  // context in the update stage this cycle
  input  logic                          fill_valid,
  input  logic                          fill_seen,
  input  logic [4:0]                    fill_ctx,
  input  logic                          fill_half,
  input  logic [63:0]                   fill_word,
  input  logic                          s6_ctx_valid,
  input  logic [4:0]                    s6_ctx,
  input  logic                          upd_en,
  input  logic                          upd_deliv_we,
  input  logic                          upd_rp_we,
  input  logic [31:0]                   upd_deliv,

  // context in the timer stage this cycle
  input  logic                          tmr_pend_valid,
  input  logic [4:0]                    tmr_pend_ctx,
  input  logic                          tmr_en,
  input  logic [4:0]                    tmr_ctx,
  input  logic                          tmr_deliv_we,
  input  logic [31:0]                   tmr_deliv,

  // bitmap read and write
  output logic                          bm_rd_req,
  output logic [5:0]                    bm_rd_addr,
  input  logic [63:0]                   bm_rd_data,
  output logic                          bm_clr_req,
  output logic                          bm_clr_urgent,
  output logic [5:0]                    bm_clr_addr,
  output logic [63:0]                   bm_clr_mask,
  input  logic                          bm_clr_grant,
  input  logic                          bw_prev_valid,
  input  logic [5:0]                    bw_prev_addr,
  input  logic [63:0]                   bw_prev_set,
  input  logic [63:0]                   bw_prev_clr,
  input  logic                          bw_now_valid,
  input  logic [5:0]                    bw_now_addr,
  input  logic [63:0]                   bw_now_set,
  input  logic [63:0]                   bw_now_clr,
  input  logic                          def_valid,
  input  logic [5:0]                    def_addr,
  input  logic [63:0]                   def_set,

  // parks in the action stage
  input  logic                          park_valid,
  input  logic [1:0]                    park_bank,
  input  logic [7:0]                    park_addr,
  input  logic [1:0]                    park_slot,
  input  logic [31:0]                   park_handle,

  // park in the update stage, in the action stage next cycle
  input  logic                          park_next_valid,
  input  logic [5:0]                    park_next_addr,
  input  logic [5:0]                    park_next_bit,

  // handle store read
  output logic                          hd_rd_req,
  output logic [1:0]                    hd_rd_bank,
  output logic [7:0]                    hd_rd_addr,
  input  logic                          hd_rd_valid,
  input  logic [3:0][31:0]              hd_rd_data,

  // release events
  input  logic                          out_ok,
  output logic                          ev_valid,
  output logic [129:0]                  ev_data
);

  typedef enum logic [2:0] {
    IDLE,
    WALK,
    READ_BITMAP,
    WAIT_BITMAP,
    WAIT_HANDLE,
    STOP,
    FLUSH_END
  } state_t;

  state_t          state;
  state_t          state_next;
  logic [4:0]      ctx;
  logic [63:0]     word_bits;
  logic            take_seen;
  logic            hw_valid;
  logic [1:0]      hw_bank;
  logic [7:0]      hw_addr;
  logic [3:0][31:0] hw_data;
  logic            pick_valid;
  logic [4:0]      pick;
  logic [NUM_CONTEXTS-1:0] pick_cand;

  logic [17:0]     rp;
  logic [31:0]     rp_count;
  logic            at_deliv;
  logic            has_next;
  logic [31:0]     deliv;
  logic [17:0]     next;
  logic            flushing;
  logic            work;
  logic [7:0]      parked;
  logic            word_ok;
  logic            bit_set;
  logic            hw_ok;
  logic            yield;
  logic            release_now;
  logic            dirty;
  logic [5:0]      park_bm_addr;
  logic [5:0]      park_bm_bit;
  logic            park_hits_word;

  // read the engine's context entry through two one-hot selects
  // The walk's fields have a select of their own, so that neither copy drives
  // every bit of the entry.
  logic [NUM_CONTEXTS-1:0] walk_sel;
  logic [NUM_CONTEXTS-1:0] info_sel;
  logic [NUM_CONTEXTS-1:0] pick_sel;
  logic                    egress;
  logic [8:0]              owner;

  always_comb begin
    parked   = '0;
    flushing = 1'b0;
    next     = '0;
    work     = 1'b0;
    egress   = 1'b0;
    owner    = '0;
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      parked   = parked   | ({8{walk_sel[i]}} & ctx_parked[i]);
      flushing = flushing | (walk_sel[i] & ctx_flush[i]);
      next     = next     | ({18{info_sel[i]}} & ctx_next[i]);
      work     = work     | (info_sel[i] & ctx_work[i]);
      egress   = egress   | (info_sel[i] & ctx_egress[i]);
      owner    = owner    | ({9{info_sel[i]}} & ctx_owner[i]);
    end
  end

  // The table keeps RP and RX_NEXT as their low 18 bits. Both stay within
  // 2^17 of RX_DELIV (the SN distance bounds RX_NEXT, and RP trails RX_DELIV
  // by at most one run or one expiry jump), so the low bits give the full
  // values.
  // RP lies within 2^17 of RX_DELIV on either side, so the high bits of its
  // COUNT are those of RX_DELIV, one step off where the low bits wrap.
  logic [17:0] rp_offset;
  logic        rp_wrap;
  logic [13:0] rp_high;

  assign rp_offset = rp - deliv[17:0];
  assign rp_wrap   = rp < deliv[17:0];

  always_comb begin
    if (rp_offset[17] && !rp_wrap) begin
      rp_high = deliv[31:18] - 14'd1;
    end else if (!rp_offset[17] && rp_wrap) begin
      rp_high = deliv[31:18] + 14'd1;
    end else begin
      rp_high = deliv[31:18];
    end
  end

  assign rp_count      = {rp_high, rp};
  assign at_deliv      = rp == deliv[17:0];
  assign has_next      = next != deliv[17:0];

  assign dirty         = |clear_pending;
  assign word_ok       = word_valid && (word_half == rp[6]);
  // a park in the action stage is not yet in the word, so look at it too
  assign bit_set       = word_bits[rp[5:0]]
                         || (park_valid && (park_bm_addr == {ctx, rp[6]}) && (park_bm_bit == rp[5:0]));
  assign hw_ok         = hw_valid && (hw_bank == (rp[3:2] ^ ctx[2:1])) && (hw_addr == {ctx, rp[6:4]});

  // read the next handle word while the last slot of this one is walked
  // The word arrives with the first slot of the next word, which releases
  // straight from the read, so a walk keeps one slot per cycle.
  logic        hd_pend;
  logic [1:0]  hd_pend_bank;
  logic [7:0]  hd_pend_addr;
  logic        hd_ok;
  logic        prefetch;
  logic [6:0]  rp_step;

  assign rp_step  = rp[6:0] + 7'd1;
  assign hd_ok    = hd_pend && hd_rd_valid && (hd_pend_bank == (rp[3:2] ^ ctx[2:1])) && (hd_pend_addr == {ctx, rp[6:4]});
  assign prefetch = (state == WALK) && word_ok && hw_ok && (rp[1:0] == 2'd3);
  // wait while an op of the context is in the update or the timer stage
  assign yield         = (s6_ctx_valid && (s6_ctx == ctx)) || (tmr_pend_valid && (tmr_pend_ctx == ctx));

  // decode the park in the action stage
  assign park_bm_addr        = {park_addr[7:3], park_addr[2]};
  // the bank is COUNT[3:2] XOR context[2:1], and the address holds the context
  assign park_bm_bit         = {park_addr[1:0], park_bank ^ park_addr[5:4], park_slot};
  assign park_hits_word      = park_valid && word_valid && (park_bm_addr == {word_ctx, word_half});

  // take the handle of a slot parked in this very cycle from the action stage
  logic park_same_slot;

  assign park_same_slot = park_valid && (park_bank == (rp[3:2] ^ ctx[2:1])) && (park_addr == {ctx, rp[6:4]})
                          && (park_slot == rp[1:0]);

  // pick the next context with work after the one served last, in turn
  // walk_sel still holds the context served last, so the contexts above it
  // come first and the lowest ones after them.
  logic [NUM_CONTEXTS-1:0] above_last;
  logic [NUM_CONTEXTS-1:0] pick_above;
  logic                    others;

  assign pick_cand = ctx_work & ctx_owned;

  always_comb begin
    above_last = '0;
    for (int i = 1; i < NUM_CONTEXTS; i++) begin
      above_last[i] = above_last[i-1] | walk_sel[i-1];
    end
  end

  assign pick_above = pick_cand & above_last;
  // another context has work for the engine
  assign others     = |(pick_cand & ~walk_sel);

  always_comb begin
    pick_valid = 1'b0;
    pick       = '0;
    pick_sel   = '0;
    for (int i = NUM_CONTEXTS - 1; i >= 0; i--) begin
      if (pick_cand[i]) begin
        pick_valid  = 1'b1;
        pick        = 5'(i);
        pick_sel    = '0;
        pick_sel[i] = 1'b1;
      end
    end
    if (|pick_above) begin
      for (int i = NUM_CONTEXTS - 1; i >= 0; i--) begin
        if (pick_above[i]) begin
          pick        = 5'(i);
          pick_sel    = '0;
          pick_sel[i] = 1'b1;
        end
      end
    end
  end

  // steps of the walk since the context was picked
  // Once a walk has taken 1,024 steps and another context has work, it yields
  // at the next bitmap word, where its clears are written and the table holds
  // its RP, so the context resumes from the table when its turn comes again.
  // Each context served in between costs the input a cycle for its bitmap
  // read, so the limit keeps a lane at one descriptor a cycle within 2.3%.
  logic [10:0] visit_steps;
  logic        yield_walk;

  assign yield_walk = others && visit_steps[10];

  // write pending clears whenever the bitmap port is free
  // Within its word a walk goes on with clears pending, as every read merges
  // them. They hold the engine back elsewhere, and then it asks for a turn.
  assign bm_clr_req    = dirty;
  assign bm_clr_urgent = dirty && !((state == WALK) && word_ok);
  assign bm_clr_addr   = {word_ctx, word_half};
  assign bm_clr_mask   = clear_pending;

  // walk one slot per cycle from RP up to RX_DELIV
  // The timer stage moves RX_DELIV over a run at once, so the walk only
  // delivers what is owed and stops where RP reaches RX_DELIV.
  always_comb begin
    state_next     = state;
    eng_en         = 1'b0;
    eng_rp_inc     = 1'b0;
    eng_rp_jump    = 1'b0;
    eng_release    = 1'b0;
    eng_work_clr   = 1'b0;
    eng_free_req   = 1'b0;
    eng_flush_free = 1'b0;
    hd_rd_req      = prefetch;
    release_now    = 1'b0;
    case (state)
      IDLE: begin
        if (pick_valid && !dirty) begin
          state_next = WALK;
        end
      end
      WALK: begin
        eng_en = 1'b1;
        if (!flushing && at_deliv) begin
          state_next = STOP;
        end else if (!flushing && (parked == 8'd0)) begin
          eng_rp_jump = 1'b1;
        end else if (!word_ok) begin
          if (!dirty && yield_walk) begin
            state_next = IDLE;
          end else if (!dirty && !take_seen) begin
            state_next = READ_BITMAP;
          end
        end else if (flushing && (parked == 8'd0)) begin
          state_next = FLUSH_END;
        end else if (bit_set) begin
          if (!hw_ok && !hd_ok) begin
            hd_rd_req  = 1'b1;
            state_next = WAIT_HANDLE;
          end else if (out_ok) begin
            release_now = 1'b1;
            eng_release = 1'b1;
            eng_rp_inc  = 1'b1;
          end
        end else begin
          eng_rp_inc = 1'b1;
        end
      end
      READ_BITMAP: begin
        state_next = WAIT_BITMAP;
      end
      WAIT_BITMAP: begin
        state_next = WALK;
      end
      WAIT_HANDLE: begin
        state_next = WALK;
      end
      STOP: begin
        // leave a context that has more work, with its work flag, while
        // another context waits for the engine
        if (!flushing && work && !at_deliv && others) begin
          state_next = IDLE;
        end else if (flushing || (work && !at_deliv)) begin
          state_next = WALK;
        end else if (!work) begin
          state_next = IDLE;
        end else if (!yield) begin
          eng_en       = 1'b1;
          eng_work_clr = 1'b1;
          eng_free_req = !has_next;
          state_next   = IDLE;
        end
      end
      FLUSH_END: begin
        if (!yield && !dirty) begin
          eng_en         = 1'b1;
          eng_flush_free = 1'b1;
          state_next     = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // track the handle read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hd_pend      <= 1'b0;
      hd_pend_bank <= '0;
      hd_pend_addr <= '0;
    end else begin
      hd_pend      <= hd_rd_req;
      hd_pend_bank <= hd_rd_bank;
      hd_pend_addr <= hd_rd_addr;
    end
  end

  // keep RP and RX_DELIV of the engine's context in registers
  // Besides the engine, the update stage and the timer stage write them, and
  // the copies take those writes as the table does.
  logic        take_ctx;
  logic        load_upd;
  logic        keep_upd;
  logic        load_tmr;
  logic        keep_tmr;
  logic [17:0] pick_rp;
  logic [31:0] pick_deliv;

  assign take_ctx = (state == IDLE) && pick_valid && !dirty;
  assign load_upd = s6_ctx_valid && (s6_ctx == pick) && upd_en;
  assign keep_upd = s6_ctx_valid && (s6_ctx == ctx) && upd_en;
  assign load_tmr = tmr_en && tmr_deliv_we && (tmr_ctx == pick);
  assign keep_tmr = tmr_en && tmr_deliv_we && (tmr_ctx == ctx);

  always_comb begin
    pick_rp    = '0;
    pick_deliv = '0;
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      pick_rp    = pick_rp    | ({18{pick_sel[i]}} & ctx_rp[i]);
      pick_deliv = pick_deliv | ({32{pick_sel[i]}} & ctx_deliv[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rp    <= '0;
      deliv <= '0;
    end else if (take_ctx) begin
      rp <= (load_upd && upd_rp_we) ? upd_deliv[17:0] : pick_rp;
      if (load_upd && upd_deliv_we) begin
        deliv <= upd_deliv;
      end else if (load_tmr) begin
        deliv <= tmr_deliv;
      end else begin
        deliv <= pick_deliv;
      end
    end else begin
      if (keep_upd && upd_rp_we) begin
        rp <= upd_deliv[17:0];
      end else if (eng_en && (eng_rp_jump || eng_rp_inc)) begin
        rp <= eng_rp_value;
      end
      if (keep_upd && upd_deliv_we) begin
        deliv <= upd_deliv;
      end else if (keep_tmr) begin
        deliv <= tmr_deliv;
      end
    end
  end

  // request the bitmap port a cycle ahead so the input issue sees a register
  assign bm_rd_req        = state == READ_BITMAP;
  assign eng_ctx          = ctx;
  assign eng_rp_value     = eng_rp_jump ? deliv[17:0] : rp + 18'd1;
  assign eng_parked_value = parked - 8'd1;
  assign bm_rd_addr = {ctx, rp[6]};
  assign hd_rd_bank = (prefetch ? rp_step[3:2] : rp[3:2]) ^ ctx[2:1];
  assign hd_rd_addr = prefetch ? {ctx, rp_step[6:4]} : {ctx, rp[6:4]};

  // engine state
  // The out-of-order delivery flag of the drained context is held next to
  // the release select, where revision B needs it; revision A never reads it.
  logic ooo;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      ctx         <= '0;
      walk_sel    <= '0;
      info_sel    <= '0;
      ooo         <= 1'b0;
      visit_steps <= '0;
    end else begin
      state <= state_next;
      if ((state == IDLE) && pick_valid && !dirty) begin
        ctx         <= pick;
        walk_sel    <= pick_sel;
        info_sel    <= pick_sel;
        ooo         <= ctx_ooo[pick];
        visit_steps <= '0;
      end else if (eng_en && (eng_rp_jump || eng_rp_inc) && !visit_steps[10]) begin
        visit_steps <= visit_steps + 11'd1;
      end
    end
  end

  // take the word of a gap fill from the update stage instead of reading it
  logic        take_fill;
  logic [63:0] fill_bits;

  assign take_fill = (state == IDLE) && pick_valid && !dirty && fill_valid && (fill_ctx == pick);

  // take the next word of a walk from an op of the context in the update stage
  assign take_seen = (state == WALK) && !word_ok && !dirty && fill_seen && (fill_ctx == ctx) && (fill_half == rp[6]);

  always_comb begin
    fill_bits = fill_word;
    if (park_valid && (park_bm_addr == {fill_ctx, fill_half})) begin
      fill_bits[park_bm_bit] = 1'b1;
    end
    if (bw_now_valid && (bw_now_addr == {fill_ctx, fill_half})) begin
      fill_bits = (fill_bits & ~bw_now_clr) | bw_now_set;
    end
  end

  // bitmap word of the walk and its pending clears
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid    <= 1'b0;
      word_ctx      <= '0;
      word_half     <= 1'b0;
      word_bits     <= '0;
      clear_pending <= '0;
    end else begin
      if (take_fill || take_seen) begin
        word_valid <= 1'b1;
        word_ctx   <= fill_ctx;
        word_half  <= fill_half;
        word_bits  <= fill_bits;
      end else if ((state == IDLE) && pick_valid && !dirty) begin
        word_valid <= 1'b0;
      end else if (state == WAIT_BITMAP) begin
        logic [63:0] loaded;
        loaded = bm_rd_data;
        if (bw_prev_valid && (bw_prev_addr == {ctx, rp[6]})) begin
          loaded = (loaded & ~bw_prev_clr) | bw_prev_set;
        end
        if (def_valid && (def_addr == {ctx, rp[6]})) begin
          loaded = loaded | def_set;
        end
        if (park_valid && (park_bm_addr == {ctx, rp[6]})) begin
          loaded[park_bm_bit] = 1'b1;
        end
        if (bw_now_valid && (bw_now_addr == {ctx, rp[6]})) begin
          loaded = (loaded & ~bw_now_clr) | bw_now_set;
        end
        word_valid <= 1'b1;
        word_ctx   <= ctx;
        word_half  <= rp[6];
        word_bits  <= loaded;
      end else begin
        logic [63:0] bits;
        logic [63:0] pend;
        bits = word_bits;
        pend = clear_pending;
        if (bm_clr_grant) begin
          pend = '0;
        end
        // a slot parked and released in one cycle ends cleared
        if (park_hits_word) begin
          bits[park_bm_bit] = 1'b1;
          pend[park_bm_bit] = 1'b0;
        end
        // a slot parked again drops its clear before the action stage, so
        // that no op behind the park sees the slot cleared
        if (park_next_valid && word_valid && (park_next_addr == {word_ctx, word_half})) begin
          pend[park_next_bit] = 1'b0;
        end
        if (release_now) begin
          bits[rp[5:0]] = 1'b0;
          pend[rp[5:0]] = 1'b1;
        end
        word_bits     <= bits;
        clear_pending <= pend;
      end
    end
  end

  // handle word of the walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hw_valid <= 1'b0;
      hw_bank  <= '0;
      hw_addr  <= '0;
      hw_data  <= '0;
    end else begin
      if ((state == IDLE) && pick_valid && !dirty) begin
        hw_valid <= 1'b0;
      end else if (hd_ok) begin
        hw_valid <= 1'b1;
        hw_bank  <= rp[3:2] ^ ctx[2:1];
        hw_addr  <= {ctx, rp[6:4]};
        hw_data  <= hd_rd_data;
        if (park_valid && (park_bank == (rp[3:2] ^ ctx[2:1])) && (park_addr == {ctx, rp[6:4]})) begin
          hw_data[park_slot] <= park_handle;
        end
      end else if (park_valid && hw_valid && (park_bank == hw_bank) && (park_addr == hw_addr)) begin
        hw_data[park_slot] <= park_handle;
      end
    end
  end

  // release event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      ev_data  <= '0;
    end else begin
      ev_valid <= release_now;
      ev_data  <= {1'b0, egress, 4'd1, 4'd0, 1'b0, owner, 2'b00, 12'd0, rp_count, 32'd0,
                   park_same_slot ? park_handle : (hw_ok ? hw_data[rp[1:0]] : hd_rd_data[rp[1:0]])};
    end
  end

endmodule
