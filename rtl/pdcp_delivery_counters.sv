// Bearer counters

module pdcp_delivery_counters (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            init_busy,
  input  logic [6:0]      init_address,

  input  logic [3:0]      event_valid,
  input  logic [3:0]      event_discard,
  input  logic [3:0][8:0] event_index,

  input  logic            read_valid,
  input  logic [1:0]      read_lane,
  input  logic [8:0]      read_index,
  output logic            read_take,
  output logic [3:0]      lane_block,

  output logic            response_valid,
  output logic [31:0]     response_data
);

  logic [3:0]       take;

  logic [3:0]       c0_event;
  logic [3:0]       c0_discard;
  logic [3:0]       c0_read;
  logic [3:0][8:0]  c0_index;

  logic [3:0]       c1_event;
  logic [3:0]       c1_discard;
  logic [3:0]       c1_read;
  logic [3:0][6:0]  c1_word;
  logic [3:0][3:0]  c1_field;
  logic [3:0]       c1_collide;

  logic [7:0]       read_enable;
  logic [7:0][63:0] read_data;
  logic [7:0]       write_enable;
  logic [7:0][6:0]  write_address;
  logic [7:0][63:0] write_data;
  logic [7:0][63:0] write_mask;

  logic [3:0]       last_discard;
  logic [3:0][63:0] last_data;
  logic [7:0][63:0] base;
  logic [7:0][15:0] field_value;
  logic [7:0][15:0] field_next;
  logic [7:0]       update;
  logic [3:0][63:0] field_mask;

  // take a configuration read in a cycle without an update of its lane
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      take[lane] = read_valid && (read_lane == 2'(lane)) && !event_valid[lane];
    end
  end

  assign read_take = (take != 4'd0);

  // hold the lane out of the merge for a cycle when no free cycle came
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_block <= 4'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_block[lane] <= read_valid && (read_lane == 2'(lane)) && !take[lane];
      end
    end
  end

  // issue the macro reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0_event <= 4'd0;
      c0_read  <= 4'd0;
      c1_event <= 4'd0;
      c1_read  <= 4'd0;
    end else begin
      c0_event <= event_valid;
      c0_read  <= take;
      c1_event <= c0_event;
      c1_read  <= c0_read;
    end
  end

  // mark a read that meets the write of the word in the same cycle
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      c0_discard[lane] <= event_discard[lane];
      c0_index[lane]   <= event_valid[lane] ? event_index[lane] : read_index;
      c1_discard[lane] <= c0_discard[lane];
      c1_word[lane]    <= c0_index[lane][8:2];
      c1_field[lane]   <= 4'd1 << c0_index[lane][1:0];
      c1_collide[lane] <= c1_event[lane]
                       && (c1_word[lane] == c0_index[lane][8:2])
                       && (c0_read[lane] || (c0_discard[lane] == c1_discard[lane]));
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      read_enable[2 * lane]     = (c0_event[lane] && !c0_discard[lane]) || c0_read[lane];
      read_enable[2 * lane + 1] = (c0_event[lane] && c0_discard[lane]) || c0_read[lane];
      field_mask[lane]          = {{16{c1_field[lane][3]}}, {16{c1_field[lane][2]}}, {16{c1_field[lane][1]}}, {16{c1_field[lane][0]}}};
    end
  end

  // take a collided word from the last write, so that no read relies on a collision
  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      logic collide;
      collide            = c1_collide[macro / 2] && (last_discard[macro / 2] == macro[0]);
      base[macro]        = collide ? last_data[macro / 2] : read_data[macro];
      field_value[macro] = '0;
      for (int field = 0; field < 4; field++) begin
        field_value[macro] = field_value[macro] | (base[macro][16 * field +: 16] & {16{c1_field[macro / 2][field]}});
      end
      field_next[macro]  = field_value[macro] + 16'd1;
      update[macro]      = c1_event[macro / 2] && (c1_discard[macro / 2] == macro[0]);
    end
  end

  // write the incremented field, or clear after reset
  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      if (init_busy) begin
        write_enable[macro]  = 1'b1;
        write_address[macro] = init_address;
        write_data[macro]    = '0;
        write_mask[macro]    = '1;
      end else begin
        write_enable[macro]  = update[macro];
        write_address[macro] = c1_word[macro / 2];
        write_data[macro]    = {4{field_next[macro]}};
        write_mask[macro]    = field_mask[macro / 2];
      end
    end
  end

  // keep the last word written by each lane
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (c1_event[lane]) begin
        last_discard[lane] <= c1_discard[lane];
        last_data[lane]    <= c1_discard[lane]
                            ? (base[2 * lane + 1] & ~field_mask[lane]) | ({4{field_next[2 * lane + 1]}} & field_mask[lane])
                            : (base[2 * lane] & ~field_mask[lane]) | ({4{field_next[2 * lane]}} & field_mask[lane]);
      end
    end
  end

  generate
    for (genvar macro = 0; macro < 8; macro++) begin : g_macro
      pdcp_rf128x64 u_counter (
        .clk     (clk),
        .rd_en   (read_enable[macro]),
        .rd_addr (c0_index[macro / 2][8:2]),
        .rd_data (read_data[macro]),
        .wr_en   (write_enable[macro]),
        .wr_addr (write_address[macro]),
        .wr_data (write_data[macro]),
        .wr_mask (write_mask[macro])
      );
    end
  endgenerate

  // return discards over deliveries
  always_comb begin
    response_data = 32'd0;
    for (int lane = 0; lane < 4; lane++) begin
      response_data = response_data | ({32{c1_read[lane]}} & {field_value[2 * lane + 1], field_value[2 * lane]});
    end
  end

  assign response_valid = (c1_read != 4'd0);

endmodule
