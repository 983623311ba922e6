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
  input  logic [NUM_CONTEXTS-1:0][31:0] ctx_reord,
  input  logic [NUM_CONTEXTS-1:0][17:0] ctx_start,
  input  logic [NUM_CONTEXTS-1:0]       ctx_leapt,
  input  logic [NUM_CONTEXTS-1:0][17:0] ctx_leap,
  input  logic [NUM_CONTEXTS-1:0][17:0] ctx_leap_from,
  input  logic [NUM_CONTEXTS-1:0]       ctx_armed,
  input  logic [NUM_CONTEXTS-1:0]       ctx_flush,
  input  logic [NUM_CONTEXTS-1:0]       ctx_work,
  input  logic [NUM_CONTEXTS-1:0]       ctx_egress,
  input  logic [NUM_CONTEXTS-1:0]       ctx_ooo,
  input  logic [NUM_CONTEXTS-1:0][7:0]  ctx_parked,

  // context table writes
  output logic                          eng_en,
  output logic [4:0]                    eng_ctx,
  output logic                          eng_rp_inc,
  output logic                          eng_deliv_inc,
  output logic                          eng_rp_jump,
  output logic [17:0]                   eng_rp_value,
  output logic [31:0]                   eng_reord_value,
  output logic [31:0]                   eng_deliv_value,
  output logic [7:0]                    eng_parked_value,
  output logic                          eng_release,
  output logic                          eng_stop,
  output logic                          eng_arm,
  output logic                          eng_work_clr,
  output logic                          eng_free_req,
  output logic                          eng_flush_free,
  output logic                          eng_leap_passed,

  // state seen by the update stage
  output logic                          eng_in_stop,
  output logic                          eng_mark_valid,
  output logic [31:0]                   eng_mark,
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
  input  logic                          upd_work_set,
  input  logic [31:0]                   upd_deliv,

  // bitmap read and write
  output logic                          bm_rd_req,
  output logic [5:0]                    bm_rd_addr,
  input  logic [63:0]                   bm_rd_data,
  output logic                          bm_clr_req,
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

  // compare two COUNTs modulo 2^32 through a tree of 4-bit groups
  // COUNTs wrap, so a lies above b when a - b is positive as a signed number.
  // The tree compares the low 31 bits, and a difference in bit 31 turns the
  // result around.
  function automatic logic above(
    input logic [31:0] a,
    input logic [31:0] b
  );
    logic [31:0] a_low;
    logic [31:0] b_low;
    logic [7:0]  gt;
    logic [7:0]  eq;
    a_low = {1'b0, a[30:0]};
    b_low = {1'b0, b[30:0]};
    for (int g = 0; g < 8; g++) begin
      gt[g] = a_low[4*g +: 4] > b_low[4*g +: 4];
      eq[g] = a_low[4*g +: 4] == b_low[4*g +: 4];
    end
    for (int span = 1; span < 8; span = span * 2) begin
      for (int g = 0; g < 8; g = g + 2 * span) begin
        gt[g] = gt[g + span] | (eq[g + span] & gt[g]);
        eq[g] = eq[g + span] & eq[g];
      end
    end
    return !eq[0] && (gt[0] ^ a[31] ^ b[31]);
  endfunction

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
  logic [31:0]     reord;
  logic [17:0]     start;
  logic            leapt;
  logic [17:0]     leap;
  logic [17:0]     leap_from;
  logic            armed;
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
    reord    = '0;
    start    = '0;
    leapt    = 1'b0;
    leap     = '0;
    leap_from = '0;
    armed    = 1'b0;
    work     = 1'b0;
    egress   = 1'b0;
    owner    = '0;
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      parked   = parked   | ({8{walk_sel[i]}} & ctx_parked[i]);
      flushing = flushing | (walk_sel[i] & ctx_flush[i]);
      next     = next     | ({18{info_sel[i]}} & ctx_next[i]);
      reord    = reord    | ({32{info_sel[i]}} & ctx_reord[i]);
      start    = start    | ({18{info_sel[i]}} & ctx_start[i]);
      leapt    = leapt    | (info_sel[i] & ctx_leapt[i]);
      leap     = leap     | ({18{info_sel[i]}} & ctx_leap[i]);
      leap_from = leap_from | ({18{info_sel[i]}} & ctx_leap_from[i]);
      armed    = armed    | (info_sel[i] & ctx_armed[i]);
      work     = work     | (info_sel[i] & ctx_work[i]);
      egress   = egress   | (info_sel[i] & ctx_egress[i]);
      owner    = owner    | ({9{info_sel[i]}} & ctx_owner[i]);
    end
  end

  // The table keeps RP and RX_NEXT as their low 18 bits. Both stay within
  // 2^17 of RX_DELIV (the SN distance bounds RX_NEXT, and RP trails RX_DELIV
  // by at most one expiry jump), so the low bits give the full values.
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
  assign hw_ok         = hw_valid && (hw_bank == rp[3:2]) && (hw_addr == {ctx, rp[6:4]});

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
  assign hd_ok    = hd_pend && hd_rd_valid && (hd_pend_bank == rp[3:2]) && (hd_pend_addr == {ctx, rp[6:4]});
  assign prefetch = (state == WALK) && word_ok && hw_ok && (rp[1:0] == 2'd3);
  assign yield         = s6_ctx_valid && (s6_ctx == ctx);
  assign eng_in_stop   = state == STOP;

  // decode the park in the action stage
  assign park_bm_addr        = {park_addr[7:3], park_addr[2]};
  assign park_bm_bit         = {park_addr[1:0], park_bank, park_slot};
  assign park_hits_word      = park_valid && word_valid && (park_bm_addr == {word_ctx, word_half});

  // take the handle of a slot parked in this very cycle from the action stage
  logic park_same_slot;

  assign park_same_slot = park_valid && (park_bank == rp[3:2]) && (park_addr == {ctx, rp[6:4]})
                          && (park_slot == rp[1:0]);

  // pick the lowest context with work
  assign pick_cand = ctx_work & ctx_owned;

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
  end

  // write pending clears whenever the bitmap port is free
  assign bm_clr_req  = dirty;
  assign bm_clr_addr = {word_ctx, word_half};
  assign bm_clr_mask = clear_pending;

  // walk one slot per cycle
  always_comb begin
    state_next     = state;
    eng_en         = 1'b0;
    eng_rp_inc     = 1'b0;
    eng_deliv_inc  = 1'b0;
    eng_rp_jump    = 1'b0;
    eng_release    = 1'b0;
    eng_stop       = 1'b0;
    eng_arm        = 1'b0;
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
        if (!word_ok) begin
          if (!dirty && !take_seen) begin
            state_next = READ_BITMAP;
          end
        end else if (flushing && (parked == 8'd0)) begin
          state_next = FLUSH_END;
        end else if (!flushing && !at_deliv && (parked == 8'd0)) begin
          eng_rp_jump = 1'b1;
        end else if (bit_set) begin
          if (!hw_ok && !hd_ok) begin
            hd_rd_req  = 1'b1;
            state_next = WAIT_HANDLE;
          end else if (out_ok) begin
            release_now   = 1'b1;
            eng_release   = 1'b1;
            eng_rp_inc    = 1'b1;
            eng_deliv_inc = !flushing && at_deliv;
          end
        end else if (flushing || !at_deliv) begin
          eng_rp_inc = 1'b1;
        end else if (!handover) begin
          state_next = STOP;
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
        if (handover) begin
          state_next = WALK;
        end else if (!yield) begin
          if (flushing || (work && (!at_deliv || !word_ok || bit_set))) begin
            state_next = WALK;
          end else if (!work) begin
            state_next = IDLE;
          end else if (stop_calm) begin
            // apply the timer rules once the drain has ended
            eng_en       = 1'b1;
            eng_stop     = armed && stop_reached;
            eng_arm      = (!armed || stop_reached) && stop_has_next;
            eng_free_req = !stop_has_next;
            eng_work_clr = 1'b1;
            state_next   = IDLE;
          end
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

  // register the timer figures of the stop a cycle ahead
  // RX_NEXT lies less than 2^17 above RX_DELIV, so its high bits are those of
  // RX_DELIV, plus one where the low bits have wrapped.
  // They hold in STOP only if no op of the context passed the update stage in
  // the cycle before, so the stop waits one cycle after such an op. The walk
  // writes nothing in the cycle that enters STOP.
  // pick RX_REORD for a timer that the stop starts
  // 3GPP starts the timer at the gap fill or expiry that handed over the run,
  // with RX_NEXT as it stood then, the start mark. PDUs parked during the walk
  // came later. Once the run has passed the start mark, the window was full,
  // and the first leap above RX_NEXT started the timer, so its RX_NEXT counts.
  // The update stage takes the same value when it takes over a stop.
  logic        stop_calm;
  logic        stop_reached;
  logic        stop_has_next;
  logic [31:0] stop_next;
  logic        stop_marked;
  logic [31:0] stop_mark;
  logic [17:0] start_ahead;
  logic [17:0] leap_ahead;
  logic        start_open;
  logic        leap_open;

  assign start_ahead = start - deliv[17:0];
  assign leap_ahead  = leap - deliv[17:0];
  assign start_open  = !start_ahead[17] && (start_ahead != 18'd0);
  assign leap_open   = leapt && !leap_ahead[17] && (leap_ahead != 18'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_calm     <= 1'b0;
      stop_reached  <= 1'b0;
      stop_has_next <= 1'b0;
      stop_next     <= '0;
      stop_marked   <= 1'b0;
      stop_mark     <= '0;
    end else begin
      stop_calm     <= ((state == WALK) || (state == STOP)) && !yield;
      stop_reached  <= !above(reord, deliv);
      stop_has_next <= has_next;
      stop_next     <= {deliv[31:18] + {13'd0, next < deliv[17:0]}, next};
      stop_marked   <= start_open || leap_open;
      if (start_open) begin
        stop_mark <= {deliv[31:18] + {13'd0, start < deliv[17:0]}, start};
      end else begin
        stop_mark <= {deliv[31:18] + {13'd0, leap < deliv[17:0]}, leap};
      end
    end
  end

  assign eng_mark_valid = stop_marked;
  assign eng_mark       = stop_mark;

  // tell the table when the walk has passed the hole of the kept leap
  // The walk is past it once RX_DELIV lies above the hole's first slot, or
  // stands on it with the slot parked.
  logic [17:0] leap_behind;

  assign leap_behind     = deliv[17:0] - leap_from;
  assign eng_leap_passed = (state != IDLE)
                           && ((!leap_behind[17] && (leap_behind != 18'd0))
                               || ((state == WALK) && at_deliv && (leap_behind == 18'd0) && word_ok && bit_set));

  // keep RP and RX_DELIV of the engine's context in registers
  // Besides the engine, only an op of the context in the update stage writes
  // them, and the copies take that write as the table does.
  logic        take_ctx;
  logic        load_upd;
  logic        keep_upd;
  logic        handover;
  logic [17:0] pick_rp;
  logic [31:0] pick_deliv;

  assign take_ctx = (state == IDLE) && pick_valid && !dirty;
  assign load_upd = s6_ctx_valid && (s6_ctx == pick) && upd_en;
  assign keep_upd = yield && upd_en;

  // walk on when an op of the context hands over a new run
  // A gap fill or an expiry in the update stage moves RX_DELIV past the slot
  // that the walk has just found empty. The engine must not stop on that old
  // slot, or the op behind it would take over the stop and drop the run.
  assign handover = keep_upd && upd_work_set;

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
      rp    <= (load_upd && upd_rp_we) ? upd_deliv[17:0] : pick_rp;
      deliv <= (load_upd && upd_deliv_we) ? upd_deliv : pick_deliv;
    end else begin
      if (keep_upd && upd_rp_we) begin
        rp <= upd_deliv[17:0];
      end else if (eng_en && (eng_rp_jump || eng_rp_inc)) begin
        rp <= eng_rp_value;
      end
      if (keep_upd && upd_deliv_we) begin
        deliv <= upd_deliv;
      end else if (eng_en && eng_deliv_inc) begin
        deliv <= eng_deliv_value;
      end
    end
  end

  // request the bitmap port a cycle ahead so the input issue sees a register
  assign bm_rd_req        = state == READ_BITMAP;
  assign eng_ctx          = ctx;
  assign eng_rp_value     = eng_rp_jump ? deliv[17:0] : rp + 18'd1;
  assign eng_deliv_value  = deliv + 32'd1;
  assign eng_reord_value  = stop_marked ? stop_mark : stop_next;
  assign eng_parked_value = parked - 8'd1;
  assign bm_rd_addr = {ctx, rp[6]};
  assign hd_rd_bank = prefetch ? rp_step[3:2] : rp[3:2];
  assign hd_rd_addr = prefetch ? {ctx, rp_step[6:4]} : {ctx, rp[6:4]};

  // engine state
  // The out-of-order delivery flag of the drained context is held next to
  // the release select, where revision B needs it; revision A never reads it.
  logic ooo;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= IDLE;
      ctx      <= '0;
      walk_sel <= '0;
      info_sel <= '0;
      ooo      <= 1'b0;
    end else begin
      state <= state_next;
      if ((state == IDLE) && pick_valid && !dirty) begin
        ctx      <= pick;
        walk_sel <= pick_sel;
        info_sel <= pick_sel;
        ooo      <= ctx_ooo[pick];
      end
    end
  end

  // take the word of a gap fill from the update stage instead of reading it
  logic        take_fill;
  logic [63:0] fill_bits;

  assign take_fill = (state == IDLE) && pick_valid && !dirty && fill_valid && (fill_ctx == pick);

  // take the next word of a walk from an op of the context in the update stage
  logic take_seen;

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
        hw_bank  <= rp[3:2];
        hw_addr  <= {ctx, rp[6:4]};
        hw_data  <= hd_rd_data;
        if (park_valid && (park_bank == rp[3:2]) && (park_addr == {ctx, rp[6:4]})) begin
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
