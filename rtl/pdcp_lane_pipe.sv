// Reorder lane pipeline

module pdcp_lane_pipe #(
  parameter int NUM_CONTEXTS = 32,
  parameter int OP_WIDTH     = 97
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_mode,
  input  logic                          init_done,

  // input queue
  input  logic                          iss_valid,
  input  logic [OP_WIDTH-1:0]           iss_op,
  output logic                          iss_take,
  output logic                          cmt_take,
  output logic                          rewind,
  input  logic                          exp_valid,
  input  logic [4:0]                    exp_ctx,
  input  logic [3:0]                    exp_gen,
  output logic                          exp_pop,

  // bearer state memories
  output logic [3:0]                    st_rd_en,
  output logic [6:0]                    st_rd_addr,
  input  logic [3:0][127:0]             st_rd_data,
  output logic [3:0]                    st_wr_en,
  output logic [6:0]                    st_wr_addr,
  output logic [127:0]                  st_wr_data,

  // bitmap memory
  output logic                          bm_rd_en,
  output logic [5:0]                    bm_rd_addr,
  input  logic [63:0]                   bm_rd_data,
  output logic                          bm_wr_en,
  output logic [5:0]                    bm_wr_addr,
  output logic [63:0]                   bm_wr_data,
  output logic [63:0]                   bm_wr_mask,

  // release engine
  input  logic                          eng_bm_rd_req,
  input  logic [5:0]                    eng_bm_rd_addr,
  input  logic                          eng_clr_req,
  input  logic                          eng_clr_urgent,
  input  logic [5:0]                    eng_clr_addr,
  input  logic [63:0]                   eng_clr_mask,
  output logic                          eng_clr_grant,
  input  logic [4:0]                    eng_ctx,
  input  logic                          eng_en,
  input  logic                          eng_rp_inc,
  input  logic                          eng_rp_jump,
  input  logic [17:0]                   eng_rp_value,
  input  logic                          eng_flush_free,
  input  logic                          eng_word_valid,
  input  logic [4:0]                    eng_word_ctx,
  input  logic                          eng_word_half,
  input  logic [63:0]                   eng_clear_pending,
  input  logic                          eng_ev_valid,
  output logic                          eng_out_ok,
  output logic                          fill_valid,
  output logic                          fill_seen,
  output logic [4:0]                    fill_ctx,
  output logic                          fill_half,
  output logic [63:0]                   fill_word,
  output logic                          s6_ctx_valid,
  output logic [4:0]                    s6_ctx,
  output logic                          bw_prev_valid,
  output logic [5:0]                    bw_prev_addr,
  output logic [63:0]                   bw_prev_set,
  output logic [63:0]                   bw_prev_clr,
  output logic                          bw_now_valid,
  output logic [5:0]                    bw_now_addr,
  output logic [63:0]                   bw_now_set,
  output logic [63:0]                   bw_now_clr,
  output logic                          def_valid,
  output logic [5:0]                    def_addr,
  output logic [63:0]                   def_set,

  // context table
  input  logic [NUM_CONTEXTS-1:0]       ctx_owned,
  input  logic [NUM_CONTEXTS-1:0][8:0]  ctx_owner,
  input  logic [NUM_CONTEXTS-1:0][31:0] ctx_deliv,
  input  logic [NUM_CONTEXTS-1:0][17:0] ctx_rp,
  input  logic [NUM_CONTEXTS-1:0][17:0] ctx_next,
  input  logic [NUM_CONTEXTS-1:0][31:0] ctx_reord,
  input  logic [NUM_CONTEXTS-1:0]       ctx_armed,
  input  logic [NUM_CONTEXTS-1:0]       ctx_arm_pend,
  input  logic [NUM_CONTEXTS-1:0][3:0]  ctx_gen,
  input  logic [NUM_CONTEXTS-1:0]       ctx_flush,
  input  logic [NUM_CONTEXTS-1:0]       ctx_work,
  input  logic [NUM_CONTEXTS-1:0]       ctx_free_req,
  input  logic [NUM_CONTEXTS-1:0]       ctx_ooo,
  input  logic [NUM_CONTEXTS-1:0][7:0]  ctx_parked,

  // context table writes
  output logic                          upd_en,
  output logic [NUM_CONTEXTS-1:0]       upd_sel,
  output logic                          upd_alloc,
  output logic [8:0]                    upd_owner,
  output logic [31:0]                   upd_init_deliv,
  output logic                          upd_ooo,
  output logic                          upd_egress,
  output logic [15:0]                   upd_treord,
  output logic                          upd_deliv_we,
  output logic [31:0]                   upd_deliv,
  output logic                          upd_rp_we,
  output logic                          upd_next_we,
  output logic [17:0]                   upd_next,
  output logic                          upd_work_set,
  output logic                          upd_flush_set,
  output logic                          upd_free_req_clr,
  output logic                          upd_park,
  output logic [7:0]                    upd_parked_value,
  output logic                          upd_free,

  // timer stage writes
  output logic                          tmr_pend_valid,
  output logic [4:0]                    tmr_pend_ctx,
  output logic                          tmr_en,
  output logic [NUM_CONTEXTS-1:0]       tmr_sel,
  output logic [4:0]                    tmr_ctx,
  output logic                          tmr_deliv_we,
  output logic [31:0]                   tmr_deliv,
  output logic                          tmr_arm,
  output logic [31:0]                   tmr_reord,
  output logic                          tmr_stop,
  output logic                          tmr_expire,
  output logic                          tmr_work_set,
  output logic                          tmr_free_req,

  // handle store
  output logic                          park_valid,
  output logic [1:0]                    park_bank,
  output logic [7:0]                    park_addr,
  output logic [1:0]                    park_slot,
  output logic [31:0]                   park_handle,
  output logic [3:0]                    park_occupied,
  output logic                          park_next_valid,
  output logic [5:0]                    park_next_addr,
  output logic [5:0]                    park_next_bit,
  output logic                          hold_valid,
  output logic [1:0]                    hold_bank,
  output logic [7:0]                    hold_addr,
  input  logic [3:0][1:0]               buf_valid,
  input  logic [3:0][1:0][7:0]          buf_addr,
  input  logic [3:0]                    wait_banks,
  input  logic                          wait_room,
  input  logic                          wait_fill,

  // output queue
  input  logic [3:0]                    out_used,
  output logic                          ev_valid,
  output logic [129:0]                  ev_data
);

  // op fields
  localparam int KIND_PDU   = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_READ  = 2;
  localparam int INJ_NONE   = 0;
  localparam int INJ_EXPIRY = 1;
  localparam int INJ_FREE   = 2;

  // timer stage events
  localparam int EVENT_PARK   = 0;
  localparam int EVENT_FILL   = 1;
  localparam int EVENT_NEXT   = 2;
  localparam int EVENT_EXPIRY = 3;

  // bearer state fields
  localparam int ST_DELIV    = 0;
  localparam int ST_NEXT     = 32;
  localparam int ST_REORD    = 64;
  localparam int ST_TREORD   = 96;
  localparam int ST_ENABLE   = 112;
  localparam int ST_SN18     = 113;
  localparam int ST_EGRESS   = 114;
  localparam int ST_OOO      = 115;
  localparam int ST_RECOVERY = 116;

  function automatic logic [63:0] merge_write(
    input logic [63:0] word,
    input logic [5:0]  addr,
    input logic        wr_valid,
    input logic [5:0]  wr_addr,
    input logic [63:0] wr_set,
    input logic [63:0] wr_clr
  );
    if (wr_valid && (wr_addr == addr)) begin
      return (word & ~wr_clr) | wr_set;
    end
    return word;
  endfunction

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

  typedef struct packed {
    logic                valid;
    logic [OP_WIDTH-1:0] op;
    logic [1:0]          inj;
    logic [3:0]          gen;
    logic                owned;
    logic [4:0]          ctx;
  } issue_t;

  issue_t       s4;
  issue_t       s5;
  issue_t       s6;
  logic [127:0] s5_state;
  logic [63:0]  s5_word;
  logic [127:0] s6_state;
  logic [63:0]  s6_word;
  logic [NUM_CONTEXTS-1:0] s5_sel;
  logic [NUM_CONTEXTS-1:0] s6_sel;
  logic [NUM_CONTEXTS-1:0] s7_sel;
  logic         fwd6;
  logic         s6_owned_in;
  logic [4:0]   s6_ctx_in;
  logic [NUM_CONTEXTS-1:0] s6_sel_in;
  logic [127:0] s6_state_in;
  logic [63:0]  s6_word_in;

  logic         s7_rec_valid;
  logic [8:0]   s7_bearer;
  logic [127:0] s7_state;
  logic         s7_owned;
  logic [4:0]   s7_ctx;
  logic         s8_rec_valid;
  logic [8:0]   s8_bearer;
  logic [127:0] s8_state;

  logic         s7_bm_valid;
  logic [5:0]   s7_bm_addr;
  logic [5:0]   s7_bm_bit;
  logic [63:0]  def_raw;
  logic         def_valid_next;
  logic [5:0]   def_addr_next;
  logic [63:0]  def_set_next;
  logic         eng_turn;
  logic         eng_turn_next;

  // drop the slots of the deferred park that the engine has released since
  assign def_set = def_raw & ~((eng_word_valid && ({eng_word_ctx, eng_word_half} == def_addr)) ? eng_clear_pending : '0);

  logic         exp_inflight;
  logic         free_inflight;
  logic         squash;
  logic         commit;

  // timer stage state used by the earlier stages
  logic         t_valid;
  logic [1:0]   t_kind;
  logic         t_miss;
  logic         t_rd_req;
  logic         t_other_half;

  // Issue and read (cycle 3)

  logic                    free_pick_valid;
  logic [4:0]              free_pick;
  logic [NUM_CONTEXTS-1:0] free_cand;
  logic                    out_block;
  logic                    issue_block;
  issue_t                  issue;
  logic [8:0]              issue_bearer;
  logic [NUM_CONTEXTS-1:0] match;
  logic                    match_any;
  logic [4:0]              match_ctx;
  logic [2:0]              pipe_events;

  // pick a context to free and look up its owner a cycle ahead
  // The pick can be a cycle old, so the update stage checks the owner again,
  // and a free that has just committed blocks the next pick for a cycle.
  logic                    free_q_valid;
  logic [4:0]              free_q_ctx;
  logic [8:0]              free_q_owner;
  logic                    free_done;

  assign free_cand = ctx_free_req & ctx_owned;

  always_comb begin
    free_pick_valid = 1'b0;
    free_pick = '0;
    for (int i = NUM_CONTEXTS - 1; i >= 0; i--) begin
      if (free_cand[i]) begin
        free_pick_valid = 1'b1;
        free_pick = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q_valid <= 1'b0;
      free_q_ctx   <= '0;
      free_q_owner <= '0;
    end else begin
      free_q_valid <= free_pick_valid;
      free_q_ctx   <= free_pick;
      free_q_owner <= ctx_owner[free_pick];
    end
  end

  // keep room in the output queue for every op in flight
  assign pipe_events = {2'd0, s4.valid} + {2'd0, s5.valid} + {2'd0, s6.valid} + {2'd0, ev_valid};
  assign out_block   = ({1'b0, out_used} + {2'd0, pipe_events} + {4'd0, eng_ev_valid} + 5'd2) > 5'd8;
  // While the output queue holds two events or more, the engine releases at
  // most every second cycle, so that the ops of the input find room between.
  assign eng_out_ok  = !out_block && ((out_used < 4'd2) || !eng_ev_valid);

  assign issue_block = !init_done || eng_bm_rd_req || t_rd_req || out_block;

  // choose the op: expiry, then context free, then the input queue
  // An expiry touches only the context table, so it carries no bearer. It
  // reads the bitmap word of its RX_REORD, where the timer stage searches.
  always_comb begin
    issue       = '0;
    iss_take    = 1'b0;
    if (!issue_block) begin
      if (exp_valid && !exp_inflight) begin
        issue.valid = 1'b1;
        issue.inj   = 2'(INJ_EXPIRY);
        issue.gen   = exp_gen;
        issue.ctx   = exp_ctx;
        issue.owned = 1'b1;
        issue.op    = '0;
        issue.op[OP_WIDTH-1 -: 2] = 2'd3;
        issue.op[70] = (exp_ctx < NUM_CONTEXTS) ? ctx_reord[exp_ctx][6] : 1'b0;
      end else if (free_q_valid && !free_inflight && !free_done) begin
        issue.valid = 1'b1;
        issue.inj   = 2'(INJ_FREE);
        issue.ctx   = free_q_ctx;
        issue.owned = 1'b1;
        issue.op    = '0;
        issue.op[OP_WIDTH-1 -: 2] = 2'd3;
        issue.op[OP_WIDTH-7 -: 9] = free_q_owner;
      end else if (iss_valid) begin
        issue.valid = 1'b1;
        issue.op    = iss_op;
        issue.owned = match_any;
        issue.ctx   = match_ctx;
        iss_take    = 1'b1;
      end
    end
  end

  // match the bearer against the context owners
  assign issue_bearer = iss_op[90:82];

  always_comb begin
    match_any = 1'b0;
    match_ctx = '0;
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      match[i] = ctx_owned[i] && (ctx_owner[i] == issue_bearer);
      if (match[i]) begin
        match_any = 1'b1;
        match_ctx = match_ctx | 5'(i);
      end
    end
  end

  // read bearer state and bitmap
  always_comb begin
    st_rd_en   = '0;
    st_rd_addr = issue.op[88:82];
    if (issue.valid) begin
      st_rd_en[issue.op[90:89]] = 1'b1;
    end
    if (eng_bm_rd_req) begin
      bm_rd_en   = 1'b1;
      bm_rd_addr = eng_bm_rd_addr;
    end else if (t_rd_req) begin
      bm_rd_en   = 1'b1;
      bm_rd_addr = {s7_ctx, t_other_half};
    end else begin
      bm_rd_en   = issue.valid && issue.owned;
      bm_rd_addr = {issue.ctx, issue.op[70]};
    end
  end

  // Registered reads and forwarding (cycles 4 and 5)

  logic         s4_fwd7;
  logic         s4_fwd8;
  logic [127:0] s4_state;
  logic         s4_owned;
  logic [4:0]   s4_ctx;
  logic [63:0]  s4_word;
  logic         s5_fwd7;
  logic [127:0] s5_state_next;
  logic         s5_owned;
  logic [4:0]   s5_ctx;
  logic [63:0]  s5_word_next;

  // forward the two writes that the read missed
  always_comb begin
    s4_fwd7  = s7_rec_valid && (s7_bearer == s4.op[90:82]);
    s4_fwd8  = s8_rec_valid && (s8_bearer == s4.op[90:82]);
    s4_state = st_rd_data[s4.op[90:89]];
    if (s4_fwd7) begin
      s4_state = s7_state;
    end else if (s4_fwd8) begin
      s4_state = s8_state;
    end
    s4_owned = s4.owned;
    s4_ctx   = s4.ctx;
    s4_word  = s4.owned ? bm_rd_data : '0;
    if (s4_fwd7 && (s4.inj == 2'(INJ_NONE))) begin
      s4_owned = s7_owned;
      s4_ctx   = s7_ctx;
      if ((s7_owned != s4.owned) || (s7_ctx != s4.ctx)) begin
        s4_word = '0;
      end
    end
    s4_word = merge_write(s4_word, {s4_ctx, s4.op[70]}, bw_prev_valid, bw_prev_addr, bw_prev_set, bw_prev_clr);
    s4_word = merge_write(s4_word, {s4_ctx, s4.op[70]}, def_valid, def_addr, def_set, '0);
    s4_word = merge_write(s4_word, {s4_ctx, s4.op[70]}, s7_bm_valid, s7_bm_addr, 64'd1 << s7_bm_bit, '0);
    s4_word = merge_write(s4_word, {s4_ctx, s4.op[70]}, bw_now_valid, bw_now_addr, bw_now_set, bw_now_clr);
  end

  // forward the write of the op two ahead
  always_comb begin
    s5_fwd7       = s7_rec_valid && (s7_bearer == s5.op[90:82]);
    s5_state_next = s5_fwd7 ? s7_state : s5_state;
    s5_owned      = s5.owned;
    s5_ctx        = s5.ctx;
    s5_word_next  = s5_word;
    if (s5_fwd7 && (s5.inj == 2'(INJ_NONE))) begin
      s5_owned = s7_owned;
      s5_ctx   = s7_ctx;
      if ((s7_owned != s5.owned) || (s7_ctx != s5.ctx)) begin
        s5_word_next = '0;
      end
    end
    s5_word_next = merge_write(s5_word_next, {s5_ctx, s5.op[70]}, s7_bm_valid, s7_bm_addr, 64'd1 << s7_bm_bit, '0);
    s5_word_next = merge_write(s5_word_next, {s5_ctx, s5.op[70]}, bw_now_valid, bw_now_addr, bw_now_set, bw_now_clr);
  end

  // advance the read stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4       <= '0;
      s5       <= '0;
      s6       <= '0;
      s5_state <= '0;
      s5_word  <= '0;
      s5_sel   <= '0;
      s6_state <= '0;
      s6_word  <= '0;
      s6_sel   <= '0;
    end else begin
      s4       <= issue;
      s4.valid <= issue.valid && !squash;

      s5       <= s4;
      s5.valid <= s4.valid && !squash;
      s5.owned <= s4_owned;
      s5.ctx   <= s4_ctx;
      s5_state <= s4_state;
      s5_word  <= s4_word;
      s5_sel   <= '0;
      s5_sel[s4_ctx] <= 1'b1;

      s6       <= s5;
      s6.valid <= s5.valid && !squash;
      s6.owned <= s6_owned_in;
      s6.ctx   <= s6_ctx_in;
      s6_sel   <= s6_sel_in;
      s6_state <= s6_state_in;
      s6_word  <= s6_word_in;
    end
  end

  // Update (cycle 6)

  logic [127:0] st;
  logic         owned;
  logic [4:0]   cx;
  logic [63:0]  word;
  logic [8:0]   bearer;
  logic [17:0]  sn;
  logic [1:0]   kind;
  logic         c_owned;
  logic [31:0]  c_deliv;
  logic [17:0]  c_rp;
  logic [17:0]  c_next;
  logic [31:0]  c_reord;
  logic         c_armed;
  logic         c_arm_pend;
  logic         c_flush;
  logic         c_work;
  logic         c_ooo;
  logic [7:0]   c_parked;
  logic [31:0]  w_deliv;
  logic [31:0]  w_next;
  logic [31:0]  w_reord;
  logic [17:0]  diff;
  logic [31:0]  distance;
  logic [31:0]  count;
  logic [31:0]  count1;
  logic [17:0]  owed;
  logic [17:0]  ahead;
  logic         stale;
  logic         beyond;
  logic         hold_rp;
  logic         at_deliv;
  logic         none_owed;
  logic         successors;
  logic         next_moves;
  logic [31:0]  next_new;
  logic         deliv_eq_next;
  logic         slot_set;
  logic [3:0]   slot_group;
  logic         behind_event;
  logic         behind_hold;
  logic         live_ok;
  logic [1:0]   tgt_bank;
  logic [7:0]   tgt_addr;
  logic [4:0]   tgt_ctx;
  logic         space_ok;
  logic         s7_park_alloc;
  logic [1:0]   free_entries;

  assign st     = s6_state;
  assign owned  = s6.owned;
  assign cx     = s6.ctx;
  assign bearer = s6.op[90:82];
  assign sn     = s6.op[81:64];
  assign kind   = s6.op[96:95];

  // drop the slots that the engine has released but not yet cleared
  always_comb begin
    word = s6_word;
    if (eng_word_valid && (eng_word_ctx == cx) && (eng_word_half == sn[6])) begin
      word = word & ~eng_clear_pending;
    end
  end

  assign s6_ctx_valid = s6.valid && owned;
  assign s6_ctx       = cx;

  // read the flags of the context entry through the one-hot select
  always_comb begin
    c_armed    = 1'b0;
    c_arm_pend = 1'b0;
    c_flush    = 1'b0;
    c_work     = 1'b0;
    c_ooo      = 1'b0;
    c_parked   = '0;
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      c_armed    = c_armed    | (s6_sel[i] & ctx_armed[i]);
      c_arm_pend = c_arm_pend | (s6_sel[i] & ctx_arm_pend[i]);
      c_flush    = c_flush    | (s6_sel[i] & ctx_flush[i]);
      c_work     = c_work     | (s6_sel[i] & ctx_work[i]);
      c_ooo      = c_ooo      | (s6_sel[i] & ctx_ooo[i]);
      c_parked   = c_parked   | ({8{s6_sel[i]}} & ctx_parked[i]);
    end
  end

  // window of the bearer
  assign w_deliv = owned ? c_deliv : st[ST_DELIV +: 32];
  assign w_next  = owned ? {c_deliv[31:18] + {13'd0, c_next < c_deliv[17:0]}, c_next} : st[ST_NEXT +: 32];
  assign w_reord = owned ? c_reord : st[ST_REORD +: 32];

  // derive COUNT from the signed SN distance
  assign diff     = sn - w_deliv[17:0];
  assign distance = st[ST_SN18] ? {{14{diff[17]}}, diff} : {{20{diff[11]}}, diff[11:0]};

  // build COUNT from the SN and the high bits of RX_DELIV
  // The high bits are those of RX_DELIV, one step lower or higher where the
  // signed distance crosses an SN wrap, so no 32-bit sum follows the distance.
  logic [31:0] sn_unit;
  logic [31:0] sn_mask;
  logic [31:0] deliv_down;
  logic [31:0] deliv_up;
  logic [31:0] deliv_up2;
  logic        sn_wrapped;
  logic        sn_last;
  logic [17:0] sn_step;

  assign sn_unit    = st[ST_SN18] ? 32'h0004_0000 : 32'h0000_1000;
  assign sn_mask    = st[ST_SN18] ? 32'h0003_ffff : 32'h0000_0fff;
  assign deliv_down = w_deliv - sn_unit;
  assign deliv_up   = w_deliv + sn_unit;
  assign deliv_up2  = w_deliv + {sn_unit[30:0], 1'b0};
  assign sn_wrapped = st[ST_SN18] ? (sn < w_deliv[17:0]) : (sn[11:0] < w_deliv[11:0]);
  assign sn_last    = st[ST_SN18] ? (sn == 18'h3ffff) : (sn[11:0] == 12'hfff);
  assign sn_step    = sn + 18'd1;

  always_comb begin
    logic [31:0] high;
    logic [31:0] high1;
    if (stale && !sn_wrapped) begin
      high  = deliv_down;
      high1 = sn_last ? w_deliv : deliv_down;
    end else if (!stale && sn_wrapped) begin
      high  = deliv_up;
      high1 = sn_last ? deliv_up2 : deliv_up;
    end else begin
      high  = w_deliv;
      high1 = sn_last ? deliv_up : w_deliv;
    end
    count  = (high & ~sn_mask) | ({14'd0, sn} & sn_mask);
    count1 = (high1 & ~sn_mask) | ({14'd0, sn_step} & sn_mask);
  end

  // compare through distances so that no compare waits for COUNT
  // recover the window distances from the low bits of RP and RX_NEXT
  assign owed           = owned ? (c_deliv[17:0] - c_rp) : 18'd0;
  assign ahead          = owned ? (c_next - c_deliv[17:0]) : (st[ST_NEXT +: 18] - st[ST_DELIV +: 18]);
  assign stale          = distance[31];
  assign beyond         = !distance[31] && (|distance[30:7]);
  assign hold_rp        = (|owed[17:7]) || (({1'b0, owed[6:0]} + {1'b0, distance[6:0]}) >= 8'd128);
  assign at_deliv       = distance == 32'd0;
  assign none_owed      = owed == 18'd0;
  assign successors     = |ahead[17:1];
  assign next_moves     = distance[17:0] >= ahead;
  assign next_new       = next_moves ? count1 : w_next;
  assign deliv_eq_next  = ahead == 18'd0;
  assign slot_set       = word[sn[5:0]];
  assign slot_group     = word[{sn[5:2], 2'b00} +: 4];

  // hold some ops right behind an event of their context in the timer stage
  // Until that event has moved RX_DELIV, the window here may lie below the
  // 3GPP one. Stale, duplicate, park and gap fill come out the same from it.
  // An SN far from the window may derive another COUNT, the beyond check and
  // reads need the true value, and an expiry moves RX_DELIV past the slot
  // that a gap fill would take.
  assign behind_event   = t_valid && owned && (s7_ctx == cx) && (s6.inj == 2'(INJ_NONE));
  assign behind_hold    = behind_event && ((kind == 2'(KIND_READ)) || (t_kind == 2'(EVENT_EXPIRY)) || stale || beyond);

  logic                    free_any;
  logic [4:0]              free_pick_any;
  logic [NUM_CONTEXTS-1:0] free_sel;

  // handle buffer room for a park
  // A handle word's bank is COUNT[3:2] XOR context[2:1], so that the parks
  // of contexts whose windows are aligned fall into different banks.
  assign tgt_ctx  = owned ? cx : free_pick_any;
  assign tgt_bank = sn[3:2] ^ tgt_ctx[2:1];
  assign tgt_addr = {tgt_ctx, sn[6:4]};

  // pick the free context for an allocation a cycle ahead
  // The two lowest free contexts are registered. The first is used unless
  // the last cycle took it, and a context freed in the last cycle stands in
  // when neither is left.
  logic                    first_valid;
  logic [4:0]              first_ctx;
  logic                    second_valid;
  logic [4:0]              second_ctx;
  logic                    first_q_valid;
  logic [4:0]              first_q;
  logic                    second_q_valid;
  logic [4:0]              second_q;
  logic                    freed_q_valid;
  logic [4:0]              freed_q;
  logic                    took_q;
  logic [4:0]              took_ctx_q;
  logic                    took_first;

  always_comb begin
    first_valid  = 1'b0;
    first_ctx    = '0;
    second_valid = 1'b0;
    second_ctx   = '0;
    for (int i = NUM_CONTEXTS - 1; i >= 0; i--) begin
      if (!ctx_owned[i]) begin
        second_valid = first_valid;
        second_ctx   = first_ctx;
        first_valid  = 1'b1;
        first_ctx    = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q_valid  <= 1'b0;
      first_q        <= '0;
      second_q_valid <= 1'b0;
      second_q       <= '0;
      freed_q_valid  <= 1'b0;
      freed_q        <= '0;
      took_q         <= 1'b0;
      took_ctx_q     <= '0;
    end else begin
      first_q_valid  <= first_valid;
      first_q        <= first_ctx;
      second_q_valid <= second_valid;
      second_q       <= second_ctx;
      freed_q_valid  <= (upd_en && upd_free) || (eng_en && eng_flush_free);
      freed_q        <= (upd_en && upd_free) ? cx : eng_ctx;
      took_q         <= upd_en && upd_alloc;
      took_ctx_q     <= free_pick_any;
    end
  end

  assign took_first = took_q && (took_ctx_q == first_q);

  always_comb begin
    if (first_q_valid && !took_first) begin
      free_any      = 1'b1;
      free_pick_any = first_q;
    end else if (second_q_valid && took_first) begin
      free_any      = 1'b1;
      free_pick_any = second_q;
    end else begin
      free_any      = freed_q_valid;
      free_pick_any = freed_q;
    end
    free_sel = '0;
    free_sel[free_pick_any] = 1'b1;
  end

  // A park has room when its word is in the buffer or in the park ahead of
  // it, unless that park is about to wait, when its bank has an entry left
  // after the park ahead and a waiting park take theirs, or when the handle
  // store can keep it waiting.
  always_comb begin
    logic       hit;
    logic       s7_hit;
    logic [1:0] taken;
    hit    = 1'b0;
    s7_hit = 1'b0;
    free_entries = '0;
    for (int e = 0; e < 2; e++) begin
      if (buf_valid[tgt_bank][e] && (buf_addr[tgt_bank][e] == tgt_addr)) begin
        hit = 1'b1;
      end
      if (!buf_valid[tgt_bank][e]) begin
        free_entries = free_entries + 2'd1;
      end
      if (buf_valid[park_bank][e] && (buf_addr[park_bank][e] == park_addr)) begin
        s7_hit = 1'b1;
      end
    end
    s7_park_alloc = park_valid && !s7_hit;
    taken = {1'b0, s7_park_alloc && (park_bank == tgt_bank)} + {1'b0, wait_banks[tgt_bank]};
    space_ok = hit
               || (park_valid && !wait_fill && (park_bank == tgt_bank) && (park_addr == tgt_addr))
               || (free_entries > taken)
               || wait_room;
  end

  assign upd_parked_value = c_parked + 8'd1;

  // hold a park that would meet a full deferred write in the engine's turn
  // The engine takes a turn only while its clears hold it back, at the end of
  // a visit or before it reads another word, and a third bitmap word must
  // then come within two cycles.
  logic park_blocked;

  assign park_blocked = eng_turn_next && def_valid_next && ({tgt_ctx, sn[6]} != def_addr_next)
                        && ({tgt_ctx, sn[6]} != eng_clr_addr);

  assign hold_valid = s6.valid && (kind == 2'(KIND_PDU)) && (s6.inj == 2'(INJ_NONE));
  assign hold_bank  = tgt_bank;
  assign hold_addr  = tgt_addr;

  // decide the action
  logic         hold;
  logic         do_park;
  logic         rec_valid;
  logic [127:0] st_new;
  logic         rec_owned;
  logic [4:0]   rec_ctx;
  logic         out_valid;
  logic [129:0] out_event;
  logic         new_work;

  function automatic logic [129:0] make_event(
    input logic [1:0]  dest,
    input logic [3:0]  word_type,
    input logic [3:0]  sub,
    input logic [8:0]  ev_bearer,
    input logic [11:0] reg_number,
    input logic [31:0] ev_count,
    input logic [31:0] data_hi,
    input logic [31:0] data_lo
  );
    return {dest, word_type, sub, 1'b0, ev_bearer, 2'b00, reg_number, ev_count, data_hi, data_lo};
  endfunction

  logic       event_valid;
  logic [1:0] event_kind;

  always_comb begin
    hold             = 1'b0;
    do_park          = 1'b0;
    rec_valid        = 1'b0;
    st_new           = st;
    rec_owned        = owned;
    rec_ctx          = cx;
    out_valid        = 1'b0;
    out_event        = '0;
    new_work         = 1'b0;
    event_valid      = 1'b0;
    event_kind       = 2'(EVENT_PARK);
    upd_en           = 1'b0;
    upd_alloc        = 1'b0;
    upd_owner        = bearer;
    upd_init_deliv   = st[ST_DELIV +: 32];
    upd_ooo          = st[ST_OOO];
    upd_egress       = st[ST_EGRESS];
    upd_treord       = st[ST_TREORD +: 16];
    upd_deliv_we     = 1'b0;
    upd_deliv        = count1;
    upd_rp_we        = 1'b0;
    upd_next_we      = 1'b0;
    upd_next         = next_new[17:0];
    upd_work_set     = 1'b0;
    upd_flush_set    = 1'b0;
    upd_free_req_clr = 1'b0;
    upd_park         = 1'b0;
    upd_free         = 1'b0;

    if (s6.inj == 2'(INJ_EXPIRY)) begin
      // pass an expiry to the timer stage, which checks its generation
      event_valid = 1'b1;
      event_kind  = 2'(EVENT_EXPIRY);
    end else if (s6.inj == 2'(INJ_FREE)) begin
      // free a context whose window has closed
      upd_en           = live_ok;
      upd_free_req_clr = 1'b1;
      if (live_ok && deliv_eq_next && none_owed && !c_armed && !c_arm_pend && !c_work && !c_flush
          && (c_parked == 8'd0) && !(eng_word_valid && (eng_word_ctx == cx) && (|eng_clear_pending))) begin
        upd_free                 = 1'b1;
        rec_valid                = 1'b1;
        rec_owned                = 1'b0;
        st_new[ST_DELIV +: 32]   = c_deliv;
        st_new[ST_NEXT +: 32]    = c_deliv;
        st_new[ST_REORD +: 32]   = c_reord;
        st_new[ST_OOO]           = c_ooo;
      end
    end else if (owned && !live_ok) begin
      // the context changed under the op, so read again
      hold = 1'b1;
    end else begin
      rec_valid = 1'b1;
      case (kind)
        2'(KIND_PDU): begin
          if (!st[ST_ENABLE]) begin
            out_valid = 1'b1;
            out_event = make_event(2'd2, 4'd3, 4'd4, bearer, 12'd0, 32'd0,
                                   {14'd0, st[ST_SN18] ? sn : {6'd0, sn[11:0]}}, s6.op[31:0]);
          end else if (st[ST_RECOVERY]) begin
            out_valid = 1'b1;
            out_event = make_event(2'd2, 4'd3, 4'd3, bearer, 12'd0, count,
                                   {14'd0, st[ST_SN18] ? sn : {6'd0, sn[11:0]}}, s6.op[31:0]);
          end else if (stale) begin
            out_valid = 1'b1;
            out_event = make_event({1'b0, st[ST_EGRESS]}, 4'd2, 4'd1, bearer, 12'd0, count, 32'd0, s6.op[31:0]);
          end else if (beyond && owned && c_work) begin
            hold = 1'b1;
          end else if (!beyond && owned && hold_rp) begin
            hold = 1'b1;
          end else if (!beyond && owned && slot_set) begin
            out_valid = 1'b1;
            out_event = make_event({1'b0, st[ST_EGRESS]}, 4'd2, 4'd2, bearer, 12'd0, count, 32'd0, s6.op[31:0]);
          end else if (beyond || !at_deliv || !none_owed) begin
            // park or go beyond the window; both need a context
            if (!owned && !free_any) begin
              out_valid = 1'b1;
              out_event = make_event(2'd2, 4'd3, 4'd2, bearer, 12'd0, count,
                                     {14'd0, st[ST_SN18] ? sn : {6'd0, sn[11:0]}}, s6.op[31:0]);
              st_new[ST_RECOVERY] = 1'b1;
            end else if (!beyond && (!space_ok || park_blocked)) begin
              hold = 1'b1;
            end else begin
              upd_en      = 1'b1;
              upd_next_we = 1'b1;
              event_valid = 1'b1;
              if (!owned) begin
                upd_alloc = 1'b1;
                rec_owned = 1'b1;
                rec_ctx   = free_pick_any;
              end
              if (beyond) begin
                out_valid  = 1'b1;
                out_event  = make_event(2'd2, 4'd3, 4'd1, bearer, 12'd0, count,
                                        {14'd0, st[ST_SN18] ? sn : {6'd0, sn[11:0]}}, s6.op[31:0]);
                event_kind = 2'(EVENT_NEXT);
              end else begin
                do_park  = 1'b1;
                upd_park = 1'b1;
              end
            end
          end else begin
            // deliver at once
            out_valid = 1'b1;
            out_event = make_event({1'b0, st[ST_EGRESS]}, 4'd1, 4'd0, bearer, 12'd0, count, 32'd0, s6.op[31:0]);
            if (owned) begin
              upd_en       = 1'b1;
              upd_deliv_we = 1'b1;
              upd_rp_we    = 1'b1;
              event_valid  = 1'b1;
              event_kind   = 2'(EVENT_FILL);
              if (successors) begin
                new_work     = 1'b1;
                upd_work_set = 1'b1;
              end else begin
                upd_next_we  = 1'b1;
              end
            end else begin
              st_new[ST_DELIV +: 32] = count1;
              st_new[ST_NEXT +: 32]  = count1;
            end
          end
        end
        2'(KIND_WRITE): begin
          if ((s6.op[94:91] == 4'd0) && (sn[11:0] == 12'd0)) begin
            if (owned) begin
              // flush the context first, then take the write again
              hold = 1'b1;
              if (!c_flush) begin
                upd_en        = 1'b1;
                upd_flush_set = 1'b1;
              end
            end else begin
              st_new[ST_DELIV +: 32]  = s6.op[63:32];
              st_new[ST_NEXT +: 32]   = s6.op[63:32];
              st_new[ST_REORD +: 32]  = s6.op[63:32];
              st_new[ST_TREORD +: 16] = s6.op[31:16];
              st_new[ST_ENABLE]       = s6.op[0];
              st_new[ST_SN18]         = s6.op[1];
              st_new[ST_EGRESS]       = s6.op[2];
              st_new[ST_OOO]          = s6.op[3];
              st_new[ST_RECOVERY]     = 1'b0;
            end
          end
        end
        2'(KIND_READ): begin
          out_valid = 1'b1;
          if ((s6.op[94:91] == 4'd0) && (sn[11:0] == 12'd0)) begin
            out_event = make_event(2'd2, 4'd4, s6.op[94:91], bearer, sn[11:0], 32'd0, w_deliv,
                                   {st[ST_TREORD +: 16], 11'd0, st[ST_RECOVERY], st[ST_OOO], st[ST_EGRESS],
                                    st[ST_SN18], st[ST_ENABLE]});
          end else if ((s6.op[94:91] == 4'd0) && (sn[11:0] == 12'd1)) begin
            out_event = make_event(2'd2, 4'd4, s6.op[94:91], bearer, sn[11:0], 32'd0, w_next, w_reord);
          end else begin
            out_event = make_event(2'd2, 4'd4, s6.op[94:91], bearer, sn[11:0], 32'd0, 32'd0, 32'd0);
          end
        end
        default: begin
        end
      endcase
    end

    // hold every op while the timer stage waits for a bitmap word
    if (t_miss || behind_hold) begin
      hold = 1'b1;
    end

    if (hold) begin
      rec_valid   = 1'b0;
      out_valid   = 1'b0;
      do_park     = 1'b0;
      event_valid = 1'b0;
      upd_en      = upd_flush_set && !t_miss;
    end
    if (!s6.valid) begin
      rec_valid   = 1'b0;
      out_valid   = 1'b0;
      do_park     = 1'b0;
      event_valid = 1'b0;
      upd_en      = 1'b0;
      hold        = 1'b0;
    end
  end

  // the park that the action stage takes in the next cycle
  assign park_next_valid = do_park;
  assign park_next_addr  = {rec_ctx, sn[6]};
  assign park_next_bit   = sn[5:0];

  // write the table entry of the bearer, or the one it takes
  assign upd_sel = upd_alloc ? free_sel : s6_sel;

  // forward the result of this op to the op behind it
  always_comb begin
    fwd6        = rec_valid && (s5.op[90:82] == bearer);
    s6_owned_in = s5_owned;
    s6_ctx_in   = s5_ctx;
    s6_state_in = s5_state_next;
    s6_word_in  = s5_word_next;
    if (fwd6) begin
      s6_state_in = st_new;
      if (s5.inj == 2'(INJ_NONE)) begin
        s6_owned_in = rec_owned;
        s6_ctx_in   = rec_ctx;
        if ((rec_owned != s5_owned) || (rec_ctx != s5_ctx)) begin
          s6_word_in = '0;
        end
      end
    end
    if (do_park && ({rec_ctx, sn[6]} == {s6_ctx_in, s5.op[70]})) begin
      s6_word_in[sn[5:0]] = 1'b1;
    end
    s6_sel_in = '0;
    s6_sel_in[s6_ctx_in] = 1'b1;
  end

  // read the window of the next op's context a cycle early
  // The registers hold the entry as it is when that op updates, so every write
  // of this cycle to that entry, by this op or by the engine, is forwarded with
  // the context table's own priorities. Where this op sets the next op's
  // context, the entry is this op's own or one it takes now.
  logic         fwd_ctx;
  logic [NUM_CONTEXTS-1:0] early_sel;
  logic         early_owned;
  logic         early_live;
  logic [31:0]  early_deliv;
  logic [17:0]  early_rp;
  logic [17:0]  early_next;
  logic [31:0]  early_reord;
  logic         upd_hit;
  logic         eng_hit;
  logic         tmr_hit;
  logic         next_owned;
  logic         next_live;
  logic [31:0]  next_deliv;
  logic [17:0]  next_rp;
  logic [17:0]  next_next;
  logic [31:0]  next_reord;

  assign fwd_ctx   = fwd6 && (s5.inj == 2'(INJ_NONE));
  assign early_sel = (s5_fwd7 && (s5.inj == 2'(INJ_NONE))) ? s7_sel : s5_sel;

  // select the entry one-hot and compare every owner with the bearer at once
  always_comb begin
    early_owned = 1'b0;
    early_live  = 1'b0;
    early_deliv = '0;
    early_rp    = '0;
    early_next  = '0;
    early_reord = '0;
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      early_owned = early_owned | (early_sel[i] & ctx_owned[i]);
      early_live  = early_live  | (early_sel[i] & ctx_owned[i] & (ctx_owner[i] == s5.op[90:82]));
      early_deliv = early_deliv | ({32{early_sel[i]}} & ctx_deliv[i]);
      early_rp    = early_rp    | ({18{early_sel[i]}} & ctx_rp[i]);
      early_next  = early_next  | ({18{early_sel[i]}} & ctx_next[i]);
      early_reord = early_reord | ({32{early_sel[i]}} & ctx_reord[i]);
    end
  end

  always_comb begin
    logic [31:0] base_deliv;
    logic [17:0] base_rp;
    logic [17:0] base_next;
    logic [31:0] base_reord;
    if (fwd_ctx) begin
      upd_hit    = upd_en;
      eng_hit    = eng_en && (eng_ctx == rec_ctx);
      tmr_hit    = tmr_en && (tmr_ctx == rec_ctx);
      base_deliv = c_deliv;
      base_rp    = c_rp;
      base_next  = c_next;
      base_reord = c_reord;
    end else begin
      upd_hit    = upd_en && (upd_alloc ? (free_pick_any == s5_ctx) : (cx == s5_ctx));
      eng_hit    = eng_en && (eng_ctx == s5_ctx);
      tmr_hit    = tmr_en && (tmr_ctx == s5_ctx);
      base_deliv = early_deliv;
      base_rp    = early_rp;
      base_next  = early_next;
      base_reord = early_reord;
    end

    if (upd_hit && upd_alloc) begin
      next_deliv = upd_init_deliv;
    end else if (upd_hit && upd_deliv_we) begin
      next_deliv = upd_deliv;
    end else if (tmr_hit && tmr_deliv_we) begin
      next_deliv = tmr_deliv;
    end else begin
      next_deliv = base_deliv;
    end

    if (upd_hit && upd_alloc) begin
      next_rp = upd_init_deliv[17:0];
    end else if (upd_hit && upd_rp_we) begin
      next_rp = upd_deliv[17:0];
    end else if (eng_hit && (eng_rp_jump || eng_rp_inc)) begin
      next_rp = eng_rp_value;
    end else begin
      next_rp = base_rp;
    end

    if (upd_hit && upd_next_we) begin
      next_next = upd_next;
    end else if (upd_hit && upd_alloc) begin
      next_next = upd_init_deliv[17:0];
    end else begin
      next_next = base_next;
    end

    if (tmr_hit && tmr_arm) begin
      next_reord = tmr_reord;
    end else if (upd_hit && upd_alloc) begin
      next_reord = upd_init_deliv;
    end else begin
      next_reord = base_reord;
    end

    // ownership, and whether the next op's bearer is the owner
    if (fwd_ctx) begin
      next_owned = rec_owned && !(eng_hit && eng_flush_free);
      next_live  = next_owned;
    end else if (upd_hit && upd_alloc) begin
      next_owned = 1'b1;
      next_live  = s5.op[90:82] == bearer;
    end else if ((upd_hit && upd_free) || (eng_hit && eng_flush_free)) begin
      next_owned = 1'b0;
      next_live  = 1'b0;
    end else begin
      next_owned = early_owned;
      next_live  = early_live;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_owned <= 1'b0;
      live_ok <= 1'b0;
      c_deliv <= '0;
      c_rp    <= '0;
      c_next  <= '0;
      c_reord <= '0;
    end else begin
      c_owned <= next_owned;
      live_ok <= next_live;
      c_deliv <= next_deliv;
      c_rp    <= next_rp;
      c_next  <= next_next;
      c_reord <= next_reord;
    end
  end

  assign squash   = hold;
  assign commit   = s6.valid && !hold;
  assign rewind   = squash;
  assign cmt_take = commit && (s6.inj == 2'(INJ_NONE));
  assign exp_pop  = commit && (s6.inj == 2'(INJ_EXPIRY));

  // track the injected ops in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_inflight  <= 1'b0;
      free_inflight <= 1'b0;
      free_done     <= 1'b0;
    end else begin
      free_done <= commit && (s6.inj == 2'(INJ_FREE));
      if (squash || exp_pop) begin
        exp_inflight <= 1'b0;
      end else if (issue.valid && (issue.inj == 2'(INJ_EXPIRY))) begin
        exp_inflight <= 1'b1;
      end
      if (squash || (commit && (s6.inj == 2'(INJ_FREE)))) begin
        free_inflight <= 1'b0;
      end else if (issue.valid && (issue.inj == 2'(INJ_FREE))) begin
        free_inflight <= 1'b1;
      end
    end
  end

  // Action and memory writes (cycle 7)

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_rec_valid  <= 1'b0;
      s7_owned      <= 1'b0;
      s8_rec_valid  <= 1'b0;
      ev_valid      <= 1'b0;
      park_valid    <= 1'b0;
      park_bank     <= '0;
      park_addr     <= '0;
      park_slot     <= '0;
      park_occupied <= '0;
      fill_valid    <= 1'b0;
      fill_seen     <= 1'b0;
      fill_ctx      <= '0;
      s7_bm_valid   <= 1'b0;
      s7_bm_addr    <= '0;
      s7_bm_bit     <= '0;
    end else begin
      s7_rec_valid  <= rec_valid;
      s7_owned      <= rec_owned;
      s8_rec_valid  <= s7_rec_valid;
      ev_valid      <= out_valid;
      park_valid    <= do_park;
      park_bank     <= sn[3:2] ^ rec_ctx[2:1];
      park_addr     <= {rec_ctx, sn[6:4]};
      park_slot     <= sn[1:0];
      park_occupied <= owned ? slot_group : 4'd0;
      fill_valid    <= new_work && !hold && s6.valid && (sn[5:0] != 6'd63);
      fill_seen     <= s6.valid && !hold && owned && live_ok && (s6.inj == 2'(INJ_NONE));
      fill_ctx      <= cx;
      s7_bm_valid   <= do_park;
      s7_bm_addr    <= {rec_ctx, sn[6]};
      s7_bm_bit     <= sn[5:0];
    end
  end

  // clock the wide action data only behind a valid op
  // Each of these is read only under a valid bit that this op sets, so
  // the registers may keep old data while the update stage is empty.
  logic action_clock_enable;
  logic action_clk;

  assign action_clock_enable = s6.valid || !rst_n;

  pdcp_clock_gate u_action_gate (
    .clk         (clk),
    .enable      (action_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (action_clk)
  );

  always_ff @(posedge action_clk) begin
    if (!rst_n) begin
      s7_bearer   <= '0;
      s7_state    <= '0;
      ev_data     <= '0;
      park_handle <= '0;
    end else begin
      s7_bearer   <= bearer;
      s7_state    <= st_new;
      ev_data     <= out_event;
      park_handle <= s6.op[31:0];
    end
  end

  // clock the write of two ops ago only behind a state write
  logic retire_clock_enable;
  logic retire_clk;

  assign retire_clock_enable = s7_rec_valid || !rst_n;

  pdcp_clock_gate u_retire_gate (
    .clk         (clk),
    .enable      (retire_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (retire_clk)
  );

  always_ff @(posedge retire_clk) begin
    if (!rst_n) begin
      s8_bearer <= '0;
      s8_state  <= '0;
    end else begin
      s8_bearer <= s7_bearer;
      s8_state  <= s7_state;
    end
  end

  // Timer stage (cycle 7)

  // The op of the last cycle is an event of its context here. The timer
  // stage moves RX_DELIV to the first missing COUNT when the event fills the
  // slot at RX_DELIV, and applies the t-Reordering rules of 3GPP with the
  // window that the event left, one event per cycle in the order of the
  // update stage. The release engine delivers behind it from RP.

  // reduce a distance from the search start to what the run length decides
  typedef struct packed {
    logic       below;
    logic       far;
    logic [6:0] low;
  } offset_t;

  function automatic offset_t offset(input logic [17:0] distance_in);
    offset_t o;
    o.below = distance_in[17];
    o.far   = !distance_in[17] && (|distance_in[16:7]);
    o.low   = distance_in[6:0];
    return o;
  endfunction

  // tell whether the new RX_DELIV, the start plus the run, has reached an offset
  function automatic logic reaches(input offset_t o, input logic [6:0] run_length);
    return o.below || (!o.far && (o.low <= run_length));
  endfunction

  logic [31:0]  t_start;
  logic [31:0]  t_next_full;
  logic [6:0]   t_count;
  logic [3:0]   t_gen;
  logic [6:0]   t_lim;
  logic         t_need;
  logic         t_rd_q;
  logic         t_have;
  logic [63:0]  t_other;
  logic [63:0]  other_read;
  offset_t      t_next_off;
  offset_t      t_reord_off;
  offset_t      t_rearm_off;
  logic         t_rearmed;
  logic [6:0]   start_low;
  logic [17:0]  reord_owed;
  logic [17:0]  count_off;
  logic         is_expiry;

  // find the search start, its limit and whether the run may leave the word
  // A run ends below RP + 128, where the slots of the owed COUNTs begin again.
  // RX_NEXT and RX_REORD go along as offsets from the start. RX_REORD is the
  // one in the table, or the RX_NEXT of the event ahead if that event arms.
  assign is_expiry  = s6.inj == 2'(INJ_EXPIRY);
  assign start_low  = is_expiry ? c_reord[6:0] : (sn[6:0] + 7'd1);
  assign reord_owed = c_reord[17:0] - c_rp;
  assign count_off  = distance[17:0] + 18'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_valid     <= 1'b0;
      t_kind      <= '0;
      t_start     <= '0;
      t_next_full <= '0;
      t_count     <= '0;
      t_gen       <= '0;
      t_lim       <= '0;
      t_need      <= 1'b0;
      t_next_off  <= '0;
      t_reord_off <= '0;
      t_rearm_off <= '0;
      t_rearmed   <= 1'b0;
      t_rd_q      <= 1'b0;
      t_have      <= 1'b0;
      s7_ctx      <= '0;
      s7_sel      <= '0;
      fill_half   <= 1'b0;
      fill_word   <= '0;
    end else begin
      t_rd_q <= t_rd_req;
      t_have <= t_miss && (t_have || t_rd_q);
      if (!t_miss) begin
        t_valid   <= event_valid;
        t_kind    <= event_kind;
        t_count   <= sn[6:0];
        t_gen     <= s6.gen;
        t_need    <= (start_low[6] != sn[6]) || (&(word | ~({64{1'b1}} << start_low[5:0])));
        t_rearmed <= tmr_en && tmr_arm && (s7_ctx == rec_ctx);
        s7_ctx    <= rec_ctx;
        s7_sel    <= upd_alloc ? free_sel : s6_sel;
        fill_half <= sn[6];
        fill_word <= word;
        if (is_expiry) begin
          t_start     <= c_reord;
          t_next_full <= w_next;
          t_lim       <= (|reord_owed[17:7]) ? 7'd0 : 7'd0 - reord_owed[6:0];
          t_next_off  <= offset(c_next - c_reord[17:0]);
          t_reord_off <= offset(18'd0);
          t_rearm_off <= offset(t_next_full[17:0] - c_reord[17:0]);
        end else begin
          t_start     <= count1;
          t_next_full <= next_new;
          t_lim       <= 7'd127 - (owed[6:0] + distance[6:0]);
          t_next_off  <= offset(next_moves ? 18'd0 : (ahead - count_off));
          t_reord_off <= offset((owned ? c_reord[17:0] : w_deliv[17:0]) - w_deliv[17:0] - count_off);
          t_rearm_off <= offset(t_next_full[17:0] - w_deliv[17:0] - count_off);
        end
      end
    end
  end

  // read the flags of the event's context
  logic       t_owned;
  logic [6:0] t_deliv_low;
  logic       t_armed;
  logic [3:0] t_gen_now;
  logic       t_flush;

  always_comb begin
    t_owned     = 1'b0;
    t_deliv_low = '0;
    t_armed     = 1'b0;
    t_gen_now   = '0;
    t_flush     = 1'b0;
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      t_owned     = t_owned     | (s7_sel[i] & ctx_owned[i]);
      t_deliv_low = t_deliv_low | ({7{s7_sel[i]}} & ctx_deliv[i][6:0]);
      t_armed     = t_armed     | (s7_sel[i] & ctx_armed[i]);
      t_gen_now   = t_gen_now   | ({4{s7_sel[i]}} & ctx_gen[i]);
      t_flush     = t_flush     | (s7_sel[i] & ctx_flush[i]);
    end
  end

  // take the other bitmap word from an op of the context in the update stage
  // When no such op is there, hold the update stage and read the word into a
  // register. The read port is free because the hold squashes the issue.
  logic        other_seen;
  logic [5:0]  other_addr;
  logic [63:0] other_word;
  logic        at_deliv_slot;
  logic        may_move;

  assign t_other_half  = !fill_half;
  assign other_addr    = {s7_ctx, t_other_half};
  assign other_seen    = s6.valid && owned && live_ok && (s6.inj == 2'(INJ_NONE)) && (cx == s7_ctx)
                         && (sn[6] == t_other_half);
  assign at_deliv_slot = t_count == t_deliv_low;
  assign may_move      = (t_kind != 2'(EVENT_NEXT)) && ((t_kind != 2'(EVENT_PARK)) || at_deliv_slot);
  assign t_miss        = t_valid && may_move && t_need && !other_seen && !t_have;
  assign t_rd_req      = t_miss && !t_rd_q && !eng_bm_rd_req;

  // clock the other word's register only when its read returns
  logic other_clock_enable;
  logic other_clk;

  assign other_clock_enable = t_rd_q || !rst_n;

  pdcp_clock_gate u_other_gate (
    .clk         (clk),
    .enable      (other_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (other_clk)
  );

  always_ff @(posedge other_clk) begin
    if (!rst_n) begin
      t_other <= '0;
    end else begin
      t_other <= other_read;
    end
  end

  always_comb begin
    other_read = bm_rd_data;
    other_read = merge_write(other_read, other_addr, bw_prev_valid, bw_prev_addr, bw_prev_set, bw_prev_clr);
    other_read = merge_write(other_read, other_addr, def_valid, def_addr, def_set, '0);
    other_read = merge_write(other_read, other_addr, s7_bm_valid, s7_bm_addr, 64'd1 << s7_bm_bit, '0);
    other_read = merge_write(other_read, other_addr, bw_now_valid, bw_now_addr, bw_now_set, bw_now_clr);
    if (eng_word_valid && ({eng_word_ctx, eng_word_half} == other_addr)) begin
      other_read = other_read & ~eng_clear_pending;
    end
    other_word = other_seen ? word : t_other;
  end

  // find the first missing COUNT from the start, over at most 128 slots
  // The lowest set bit is found through a tree of pairs, which keeps the
  // encoder six levels deep. Bit 6 of the result tells that none is set.
  function automatic logic [6:0] lowest(input logic [63:0] bits);
    logic [63:0]      found;
    logic [63:0][5:0] position;
    found    = bits;
    position = '0;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        position[i] = found[2 * i] ? position[2 * i] : (position[2 * i + 1] | 6'(1 << level));
        found[i]    = found[2 * i] | found[2 * i + 1];
      end
    end
    return {!found[0], position[0]};
  endfunction

  logic [63:0] first_word;
  logic [63:0] second_word;
  logic [6:0]  first_up;
  logic [6:0]  second_all;
  logic [6:0]  first_all;
  logic [6:0]  gap_slot;
  logic [6:0]  run_raw;
  logic        capped;
  logic [6:0]  run;
  logic [24:0] start_up;
  logic [31:0] start_cap;
  logic [31:0] v_new;

  assign first_word  = (t_start[6] == fill_half) ? fill_word : other_word;
  assign second_word = (t_start[6] == fill_half) ? other_word : fill_word;
  assign first_up    = lowest(~first_word & ({64{1'b1}} << t_start[5:0]));
  assign second_all  = lowest(~second_word);
  assign first_all   = lowest(~first_word);
  assign start_up    = t_start[31:7] + 25'd1;
  assign start_cap   = t_start + {25'd0, t_lim};

  // build the new RX_DELIV from the slot of the gap and the start's high bits
  always_comb begin
    if (!first_up[6]) begin
      gap_slot = {t_start[6], first_up[5:0]};
    end else if (!second_all[6]) begin
      gap_slot = {!t_start[6], second_all[5:0]};
    end else begin
      gap_slot = {t_start[6], first_all[5:0]};
    end
    run_raw = gap_slot - t_start[6:0];
    capped  = run_raw > t_lim;
    run     = capped ? t_lim : run_raw;
    if (capped) begin
      v_new = start_cap;
    end else if (gap_slot < t_start[6:0]) begin
      v_new = {start_up, gap_slot};
    end else begin
      v_new = {t_start[31:7], gap_slot};
    end
  end

  // apply the 3GPP timer rules with the window after the event
  // Without a move of RX_DELIV the timer runs exactly while RX_REORD lies
  // above RX_DELIV, and RX_NEXT lies above RX_DELIV after every such event.
  logic expiry_ok;
  logic moves;
  logic below_next;
  logic reached;

  assign expiry_ok = (t_kind == 2'(EVENT_EXPIRY)) && t_owned && t_armed && (t_gen_now == t_gen) && !t_flush;
  assign moves     = (t_kind == 2'(EVENT_FILL)) || ((t_kind == 2'(EVENT_PARK)) && at_deliv_slot) || expiry_ok;

  always_comb begin
    if (moves) begin
      below_next = !reaches(t_next_off, run);
      reached    = reaches(t_rearmed ? t_rearm_off : t_reord_off, run);
    end else begin
      below_next = 1'b1;
      reached    = !t_armed;
    end
  end

  assign tmr_pend_valid = t_valid;
  assign tmr_pend_ctx   = s7_ctx;
  assign tmr_en         = t_valid && !t_miss && t_owned && ((t_kind != 2'(EVENT_EXPIRY)) || expiry_ok);
  assign tmr_sel        = s7_sel;
  assign tmr_ctx        = s7_ctx;
  assign tmr_deliv_we   = moves;
  assign tmr_deliv      = v_new;
  assign tmr_expire     = expiry_ok;
  assign tmr_stop       = t_armed && reached && !expiry_ok;
  assign tmr_arm        = (!t_armed || reached) && below_next;
  assign tmr_reord      = t_next_full;
  assign tmr_work_set   = moves && ((t_kind != 2'(EVENT_FILL)) || (run != 7'd0));
  assign tmr_free_req   = (t_kind == 2'(EVENT_FILL)) && (run == 7'd0) && !below_next;

  // write bearer state
  assign st_wr_addr = s7_bearer[6:0];
  assign st_wr_data = s7_state;

  always_comb begin
    st_wr_en = '0;
    if (s7_rec_valid) begin
      st_wr_en[s7_bearer[8:7]] = 1'b1;
    end
  end

  // share the bitmap write port between parks and the engine's clears
  // A park that loses the port waits in a one-entry deferred write, which
  // every read merges. The engine writes its clears in cycles without a park.
  // While they hold it back, it goes first in the cycle after it lost, so it
  // then wins at least every second contested cycle.
  logic [63:0] park_mask;
  logic        park_any;
  logic [5:0]  park_first;
  logic        eng_first;
  logic [5:0]  port_addr;
  logic        def_hit;
  logic        p_hit;
  logic        e_hit;

  assign park_mask  = 64'd1 << s7_bm_bit;
  assign park_any   = def_valid || s7_bm_valid;
  assign park_first = def_valid ? def_addr : s7_bm_addr;
  assign eng_first  = eng_clr_req && (eng_turn || !park_any);
  assign port_addr  = eng_first ? eng_clr_addr : park_first;
  assign def_hit    = def_valid && (def_addr == port_addr);
  assign p_hit      = s7_bm_valid && (s7_bm_addr == port_addr);
  assign e_hit      = eng_clr_req && (eng_clr_addr == port_addr);

  assign eng_clr_grant = e_hit;
  assign bw_now_valid  = park_any || eng_clr_req;
  assign bw_now_addr   = port_addr;
  assign bw_now_set    = (def_hit ? def_set : '0) | (p_hit ? park_mask : '0);
  assign bw_now_clr    = e_hit ? (eng_clr_mask & ~bw_now_set) : '0;
  assign bm_wr_en      = bw_now_valid;
  assign bm_wr_addr    = bw_now_addr;
  assign bm_wr_data    = bw_now_set;
  assign bm_wr_mask    = bw_now_set | bw_now_clr;

  // keep the park that lost, merged with a later park into the same word
  always_comb begin
    def_valid_next = 1'b0;
    def_addr_next  = s7_bm_addr;
    def_set_next   = park_mask;
    if (def_valid && !def_hit) begin
      def_valid_next = 1'b1;
      def_addr_next  = def_addr;
      def_set_next   = def_set;
      if (s7_bm_valid && !p_hit && (s7_bm_addr == def_addr)) begin
        def_set_next = def_set | park_mask;
      end
    end else if (s7_bm_valid && !p_hit) begin
      def_valid_next = 1'b1;
    end
  end

  assign eng_turn_next = eng_clr_urgent && !e_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      def_valid   <= 1'b0;
      def_addr    <= '0;
      def_raw     <= '0;
      eng_turn    <= 1'b0;
    end else begin
      def_valid   <= def_valid_next;
      def_addr    <= def_addr_next;
      def_raw     <= def_set_next;
      eng_turn    <= eng_turn_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bw_prev_valid <= 1'b0;
      bw_prev_addr  <= '0;
      bw_prev_set   <= '0;
      bw_prev_clr   <= '0;
    end else begin
      bw_prev_valid <= bw_now_valid;
      bw_prev_addr  <= bw_now_addr;
      bw_prev_set   <= bw_now_set;
      bw_prev_clr   <= bw_now_clr;
    end
  end

endmodule
