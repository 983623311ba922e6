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
  logic                            eng_pending;
  logic [1:0]                      eng_pending_bank;
  logic [7:0]                      eng_pending_addr;
  logic                            park_hit;
  logic                            park_hit_entry;
  logic                            park_free_found;
  logic                            park_free_entry;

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

  // arbitrate each bank: engine read, then read-back, then write-back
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
            if (buf_valid[b][e] && !buf_readback[b][e]
                && !(park_valid && (park_bank == 2'(b)) && (park_addr == buf_addr[b][e]))
                && !(hold_valid && (hold_bank == 2'(b)) && (hold_addr == buf_addr[b][e]))) begin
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

  // find the entry of the parked word, or a free one
  always_comb begin
    park_hit        = 1'b0;
    park_hit_entry  = 1'b0;
    park_free_found = 1'b0;
    park_free_entry = 1'b0;
    for (int e = 1; e >= 0; e--) begin
      if (buf_valid[park_bank][e] && (buf_addr[park_bank][e] == park_addr)) begin
        park_hit       = 1'b1;
        park_hit_entry = 1'(e);
      end
      if (!buf_valid[park_bank][e]) begin
        park_free_found = 1'b1;
        park_free_entry = 1'(e);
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
    end else begin
      for (int b = 0; b < 4; b++) begin
        rb_pending[b]       <= rb_issue[b];
        rb_pending_entry[b] <= rb_entry[b];

        // mark a returned read-back as merged
        if (rb_pending[b]) begin
          buf_known[b][rb_pending_entry[b]]    <= 4'b1111;
          buf_readback[b][rb_pending_entry[b]] <= 1'b0;
        end

        // retire a written-back entry
        if (wb_issue[b]) begin
          buf_valid[b][wb_entry[b]] <= 1'b0;
        end
      end

      // merge a park into its word, or take a free entry
      if (park_valid) begin
        if (park_hit) begin
          buf_known[park_bank][park_hit_entry][park_slot] <= 1'b1;
        end else if (park_free_found) begin
          buf_valid[park_bank][park_free_entry]    <= 1'b1;
          buf_addr[park_bank][park_free_entry]     <= park_addr;
          buf_known[park_bank][park_free_entry]    <= 4'b0001 << park_slot;
          buf_readback[park_bank][park_free_entry] <= |(park_occupied & ~(4'b0001 << park_slot));
        end
      end
    end
  end

  // clock each bank's handles only when a read-back or a park reaches it
  for (genvar b = 0; b < 4; b++) begin : g_buffer
    logic                  park_here;
    logic                  buffer_clock_enable;
    logic                  buffer_clk;
    logic [1:0][3:0][31:0] bank_data;

    assign park_here           = park_valid && (park_bank == 2'(b));
    assign buffer_clock_enable = rst_n && (rb_pending[b] || park_here);

    pdcp_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (buffer_clock_enable),
      .test_enable (scan_mode),
      .gated_clk   (buffer_clk)
    );

    // merge a returned read-back into the slots the buffer lacks, then the park
    always_ff @(posedge buffer_clk) begin
      if (rb_pending[b]) begin
        for (int s = 0; s < 4; s++) begin
          if (!buf_known[b][rb_pending_entry[b]][s]) begin
            bank_data[rb_pending_entry[b]][s] <= ram_rd[b][32*s +: 32];
          end
        end
      end
      if (park_here && park_hit) begin
        bank_data[park_hit_entry][park_slot] <= park_handle;
      end else if (park_here && park_free_found) begin
        bank_data[park_free_entry][park_slot] <= park_handle;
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

  // overlay the buffered handles on the word read for the engine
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
    end
  end

endmodule
