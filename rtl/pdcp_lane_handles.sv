// Reorder lane handle store

module pdcp_lane_handles (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_mode,

  // park from the action stage
  input  logic                     park_valid,
  input  logic [1:0]               park_bank,
  input  logic [7:0]               park_addr,
  input  logic [1:0]               park_slot,
  input  logic [31:0]              park_handle,
  input  logic [3:0]               park_occupied,

  // word about to park, kept in the buffer
  input  logic                     hold_valid,
  input  logic [1:0]               hold_bank,
  input  logic [7:0]               hold_addr,

  // buffer state for the update stage
  output logic [3:0][1:0]          buf_valid,
  output logic [3:0][1:0][7:0]     buf_addr,
  output logic [3:0]               wait_banks,
  output logic                     wait_room,
  output logic                     wait_fill,

  // release engine read
  input  logic                     eng_rd_req,
  input  logic [1:0]               eng_rd_bank,
  input  logic [7:0]               eng_rd_addr,
  output logic                     eng_rd_valid,
  output logic [3:0][31:0]         eng_rd_data
);

  logic [3:0][1:0][3:0]            buf_known;
  logic [3:0][1:0]                 buf_readback;
  logic [3:0][1:0][3:0][31:0]      buf_data;
  logic [3:0][1:0]                 buf_retire;
  logic [3:0][127:0]               ram_rd;
  logic [3:0]                      ram_en;
  logic [3:0]                      ram_we;
  logic [3:0][7:0]                 ram_addr;
  logic [3:0][127:0]               ram_wd;
  logic [3:0]                      rb_issue;
  logic [3:0]                      rb_entry;
  logic [3:0]                      rb_pending;
  logic [3:0]                      rb_pending_entry;
  logic [3:0]                      wb_issue;
  logic [3:0]                      wb_entry;
  logic [3:0][1:0]                 in_use;
  logic                            eng_pending;
  logic [1:0]                      eng_pending_bank;
  logic [7:0]                      eng_pending_addr;

  // parks that found no entry, waiting for one
  logic                            wait_take;
  logic [1:0]                      wait_valid;
  logic [1:0][1:0]                 wait_bank;
  logic [1:0][7:0]                 wait_addr;
  logic [1:0][1:0]                 wait_slot;
  logic [1:0][31:0]                wait_handle;

  // handle banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    pdcp_ram256x128 u_ram (
      .clk     (clk),
      .en      (ram_en[b]),
      .we      (ram_we[b]),
      .addr    (ram_addr[b]),
      .wr_data (ram_wd[b]),
      .rd_data (ram_rd[b])
    );
  end

  // keep the words that a park or the op behind it merges into now
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < 2; e++) begin
        in_use[b][e] = (park_valid && (park_bank == 2'(b)) && (park_addr == buf_addr[b][e]))
                       || (hold_valid && (hold_bank == 2'(b)) && (hold_addr == buf_addr[b][e]))
                       || (wait_valid[0] && (wait_bank[0] == 2'(b)) && (wait_addr[0] == buf_addr[b][e]))
                       || (wait_valid[1] && (wait_bank[1] == 2'(b)) && (wait_addr[1] == buf_addr[b][e]));
      end
    end
  end

  // arbitrate each bank: engine read, then the write-back of a returned
  // read-back, then a read-back, then a write-back
  // A returned read-back is written back in the cycle it arrives, merged with
  // the handles the buffer holds. Where the engine takes the port or a park
  // merges into the word in that cycle, the word is read back again later.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      ram_en[b]   = 1'b0;
      ram_we[b]   = 1'b0;
      ram_addr[b] = eng_rd_addr;
      ram_wd[b]   = '0;
      rb_issue[b] = 1'b0;
      rb_entry[b] = 1'b0;
      wb_issue[b] = 1'b0;
      wb_entry[b] = 1'b0;
      if (eng_rd_req && (eng_rd_bank == 2'(b))) begin
        ram_en[b] = 1'b1;
      end else if (rb_pending[b] && !in_use[b][rb_pending_entry[b]]) begin
        wb_issue[b] = 1'b1;
        wb_entry[b] = rb_pending_entry[b];
        ram_en[b]   = 1'b1;
        ram_we[b]   = 1'b1;
        ram_addr[b] = buf_addr[b][rb_pending_entry[b]];
        for (int s = 0; s < 4; s++) begin
          ram_wd[b][32*s +: 32] = buf_known[b][rb_pending_entry[b]][s] ? buf_data[b][rb_pending_entry[b]][s]
                                                                        : ram_rd[b][32*s +: 32];
        end
      end else begin
        for (int e = 1; e >= 0; e--) begin
          if (buf_valid[b][e] && buf_readback[b][e] && !(rb_pending[b] && (rb_pending_entry[b] == 1'(e)))) begin
            rb_issue[b] = 1'b1;
            rb_entry[b] = 1'(e);
          end
        end
        if (rb_issue[b]) begin
          ram_en[b]   = 1'b1;
          ram_addr[b] = buf_addr[b][rb_entry[b]];
        end else begin
          for (int e = 1; e >= 0; e--) begin
            if (buf_valid[b][e] && !buf_readback[b][e] && !in_use[b][e]) begin
              wb_issue[b] = 1'b1;
              wb_entry[b] = 1'(e);
            end
          end
          if (wb_issue[b]) begin
            ram_en[b]   = 1'b1;
            ram_we[b]   = 1'b1;
            ram_addr[b] = buf_addr[b][wb_entry[b]];
            ram_wd[b]   = buf_data[b][wb_entry[b]];
          end
        end
      end
    end
  end

  // an entry written back in this cycle takes a park in this cycle
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < 2; e++) begin
        buf_retire[b][e] = wb_issue[b] && (wb_entry[b] == 1'(e));
      end
    end
  end

  // find the entry of a parked word, or a free one
  function automatic logic [3:0] place(
    input logic [3:0][1:0]      valid,
    input logic [3:0][1:0][7:0] addr,
    input logic [3:0][1:0]      retire,
    input logic [1:0]           bank,
    input logic [7:0]           word
  );
    logic hit;
    logic hit_entry;
    logic free;
    logic free_entry;
    hit        = 1'b0;
    hit_entry  = 1'b0;
    free       = 1'b0;
    free_entry = 1'b0;
    for (int e = 1; e >= 0; e--) begin
      if (valid[bank][e] && !retire[bank][e] && (addr[bank][e] == word)) begin
        hit       = 1'b1;
        hit_entry = 1'(e);
      end
      if (!valid[bank][e] || retire[bank][e]) begin
        free       = 1'b1;
        free_entry = 1'(e);
      end
    end
    return {hit, hit_entry, free, free_entry};
  endfunction

  // the park of the action stage goes first; one waiting park goes in a
  // cycle without a park into its bank, and reads its word back
  logic       park_hit;
  logic       park_hit_entry;
  logic       park_free_found;
  logic       park_free_entry;
  logic       park_placed;
  logic       wait_sel;
  logic       wait_try;
  logic [1:0] try_bank;
  logic [7:0] try_addr;
  logic [1:0] try_slot;
  logic       wait_hit;
  logic       wait_hit_entry;
  logic       wait_free_found;
  logic       wait_free_entry;
  logic       wait_placed;
  logic [1:0] wait_stale;
  logic       take_sel;

  // the waiting parks take turns at trying
  logic       wait_turn;
  logic [1:0] wait_can;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      wait_can[w] = wait_valid[w] && !(park_valid && (park_bank == wait_bank[w]));
    end
  end

  assign wait_sel = wait_can[wait_turn] ? wait_turn : !wait_turn;
  assign try_bank = wait_bank[wait_sel];
  assign try_addr = wait_addr[wait_sel];
  assign try_slot = wait_slot[wait_sel];

  assign {park_hit, park_hit_entry, park_free_found, park_free_entry} =
    place(buf_valid, buf_addr, buf_retire, park_bank, park_addr);
  assign {wait_hit, wait_hit_entry, wait_free_found, wait_free_entry} =
    place(buf_valid, buf_addr, buf_retire, try_bank, try_addr);

  assign park_placed = park_valid && (park_hit || park_free_found);
  assign wait_fill   = park_valid && !park_hit && !park_free_found;
  assign wait_try    = wait_can[wait_sel];
  assign wait_placed = wait_try && (wait_hit || wait_free_found);
  assign wait_take   = wait_fill;
  // a park that finds no entry waits in a free place; the update stage lets
  // it through only while one will be free
  assign take_sel    = wait_valid[0];

  // a park into a waiting park's slot is of a later COUNT, so the waiting
  // handle has left and is dropped
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      wait_stale[w] = wait_valid[w] && park_valid && (park_bank == wait_bank[w]) && (park_addr == wait_addr[w])
                      && (park_slot == wait_slot[w]);
    end
  end

  // tell the update stage whether a park may wait after this cycle, and the
  // banks that waiting parks may take an entry in
  assign wait_room  = ({1'b0, wait_valid[0]} + {1'b0, wait_valid[1]} + {1'b0, wait_fill}) < 2'd2;
  always_comb begin
    wait_banks = '0;
    for (int w = 0; w < 2; w++) begin
      if (wait_valid[w]) begin
        wait_banks[wait_bank[w]] = 1'b1;
      end
    end
  end

  // update the write buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_valid        <= '0;
      buf_addr         <= '0;
      buf_known        <= '0;
      buf_readback     <= '0;
      rb_pending       <= '0;
      rb_pending_entry <= '0;
      wait_valid       <= '0;
      wait_turn        <= 1'b0;
      wait_bank        <= '0;
      wait_addr        <= '0;
      wait_slot        <= '0;
      wait_handle      <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        rb_pending[b]       <= rb_issue[b];
        rb_pending_entry[b] <= rb_entry[b];

        // retire a written-back entry
        if (wb_issue[b]) begin
          buf_valid[b][wb_entry[b]] <= 1'b0;
        end
      end

      // merge the waiting park into its word, or take a free entry
      if (wait_placed) begin
        if (wait_hit) begin
          buf_known[try_bank][wait_hit_entry][try_slot] <= 1'b1;
        end else begin
          buf_valid[try_bank][wait_free_entry]    <= 1'b1;
          buf_addr[try_bank][wait_free_entry]     <= try_addr;
          buf_known[try_bank][wait_free_entry]    <= 4'b0001 << try_slot;
          buf_readback[try_bank][wait_free_entry] <= 1'b1;
        end
      end

      // merge a park into its word, or take a free entry
      if (park_placed) begin
        if (park_hit) begin
          buf_known[park_bank][park_hit_entry][park_slot] <= 1'b1;
        end else begin
          buf_valid[park_bank][park_free_entry]    <= 1'b1;
          buf_addr[park_bank][park_free_entry]     <= park_addr;
          buf_known[park_bank][park_free_entry]    <= 4'b0001 << park_slot;
          buf_readback[park_bank][park_free_entry] <= |(park_occupied & ~(4'b0001 << park_slot));
        end
      end

      // keep a park that found no entry
      wait_turn <= !wait_turn;
      for (int w = 0; w < 2; w++) begin
        if ((wait_placed && (wait_sel == 1'(w))) || wait_stale[w]) begin
          wait_valid[w] <= 1'b0;
        end
      end
      if (wait_take) begin
        wait_valid[take_sel]  <= 1'b1;
        wait_bank[take_sel]   <= park_bank;
        wait_addr[take_sel]   <= park_addr;
        wait_slot[take_sel]   <= park_slot;
        wait_handle[take_sel] <= park_handle;
      end
    end
  end

  // clock each bank's handles only when a park reaches it
  for (genvar b = 0; b < 4; b++) begin : g_buffer
    logic                  park_here;
    logic                  wait_here;
    logic                  buffer_clock_enable;
    logic                  buffer_clk;
    logic [1:0][3:0][31:0] bank_data;

    assign park_here           = park_placed && (park_bank == 2'(b));
    assign wait_here           = wait_placed && (try_bank == 2'(b));
    assign buffer_clock_enable = rst_n && (park_here || wait_here);

    pdcp_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (buffer_clock_enable),
      .test_enable (scan_mode),
      .gated_clk   (buffer_clk)
    );

    // take the handles of the parks
    always_ff @(posedge buffer_clk) begin
      if (wait_here) begin
        bank_data[wait_hit ? wait_hit_entry : wait_free_entry][try_slot] <= wait_handle[wait_sel];
      end
      if (park_here) begin
        bank_data[park_hit ? park_hit_entry : park_free_entry][park_slot] <= park_handle;
      end
    end

    assign buf_data[b] = bank_data;
  end

  // track the engine read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eng_pending      <= 1'b0;
      eng_pending_bank <= '0;
      eng_pending_addr <= '0;
    end else begin
      eng_pending      <= eng_rd_req;
      eng_pending_bank <= eng_rd_bank;
      eng_pending_addr <= eng_rd_addr;
    end
  end

  // overlay the buffered handles and the waiting park on the word read for
  // the engine
  always_comb begin
    eng_rd_valid = eng_pending;
    for (int s = 0; s < 4; s++) begin
      eng_rd_data[s] = ram_rd[eng_pending_bank][32*s +: 32];
      for (int e = 0; e < 2; e++) begin
        if (buf_valid[eng_pending_bank][e] && (buf_addr[eng_pending_bank][e] == eng_pending_addr)
            && buf_known[eng_pending_bank][e][s]) begin
          eng_rd_data[s] = buf_data[eng_pending_bank][e][s];
        end
      end
      for (int w = 0; w < 2; w++) begin
        if (wait_valid[w] && (wait_bank[w] == eng_pending_bank) && (wait_addr[w] == eng_pending_addr)
            && (wait_slot[w] == 2'(s))) begin
          eng_rd_data[s] = wait_handle[w];
        end
      end
    end
  end

endmodule
