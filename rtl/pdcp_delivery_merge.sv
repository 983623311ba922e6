// Egress merge

module pdcp_delivery_merge (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       egr0_head_valid,
  input  logic [3:0][80:0] egr0_head_data,
  output logic [3:0]       egr0_pop,
  input  logic [3:0]       egr1_head_valid,
  input  logic [3:0][80:0] egr1_head_data,
  output logic [3:0]       egr1_pop,
  input  logic [3:0]       lane_block,

  output logic [3:0]       event_valid,
  output logic [3:0]       event_discard,
  output logic [3:0][8:0]  event_index,

  output logic             egr0_valid,
  input  logic             egr0_ready,
  output logic [127:0]     egr0_data,
  output logic             egr1_valid,
  input  logic             egr1_ready,
  output logic [127:0]     egr1_data
);

  logic [1:0]  last0;
  logic [1:0]  last1;
  logic        stream1_first;

  logic [3:0]  request0;
  logic [3:0]  request1;
  logic [3:0]  grant0_first;
  logic [3:0]  grant1_second;
  logic [3:0]  grant1_first;
  logic [3:0]  grant0_second;
  logic [3:0]  grant0;
  logic [3:0]  grant1;

  logic        new0_valid;
  logic        new1_valid;
  logic [82:0] new0_data;
  logic [82:0] new1_data;

  logic        out0_valid;
  logic        out1_valid;
  logic [82:0] out0_data;
  logic [82:0] out1_data;
  logic        skid0_valid;
  logic        skid1_valid;
  logic [82:0] skid0_data;
  logic [82:0] skid1_data;

  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] last);
    logic [3:0] grant;
    logic [1:0] lane;
    grant = 4'd0;
    for (int step = 1; step <= 4; step++) begin
      lane = last + 2'(step);
      if ((grant == 4'd0) && request[lane]) begin
        grant[lane] = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] grant);
    return {grant[3] || grant[2], grant[3] || grant[1]};
  endfunction

  // take requests while the stream's skid register is free
  assign request0 = egr0_head_valid & ~lane_block & {4{!skid0_valid}};
  assign request1 = egr1_head_valid & ~lane_block & {4{!skid1_valid}};

  // give each lane to one stream a cycle, so that a counter macro sees one update
  assign grant0_first  = round_robin(request0, last0);
  assign grant1_second = round_robin(request1 & ~grant0_first, last1);
  assign grant1_first  = round_robin(request1, last1);
  assign grant0_second = round_robin(request0 & ~grant1_first, last0);

  assign grant0 = stream1_first ? grant0_second : grant0_first;
  assign grant1 = stream1_first ? grant1_first : grant1_second;

  assign egr0_pop = grant0;
  assign egr1_pop = grant1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last0         <= 2'd3;
      last1         <= 2'd3;
      stream1_first <= 1'b0;
    end else begin
      stream1_first <= !stream1_first;
      if (grant0 != 4'd0) begin
        last0 <= encode(grant0);
      end
      if (grant1 != 4'd0) begin
        last1 <= encode(grant1);
      end
    end
  end

  // select the granted heads and tag them with the lane
  always_comb begin
    new0_data = '0;
    new1_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      new0_data = new0_data | ({83{grant0[lane]}} & {egr0_head_data[lane], 2'(lane)});
      new1_data = new1_data | ({83{grant1[lane]}} & {egr1_head_data[lane], 2'(lane)});
    end
  end

  assign new0_valid = (grant0 != 4'd0);
  assign new1_valid = (grant1 != 4'd0);

  // report what leaves the merge to the counters
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [80:0] word;
      word                = grant0[lane] ? egr0_head_data[lane] : egr1_head_data[lane];
      event_valid[lane]   = (grant0[lane] || grant1[lane]) && ((word[80:77] == 4'd1) || (word[80:77] == 4'd2));
      event_discard[lane] = (word[80:77] == 4'd2);
      event_index[lane]   = word[72:64];
    end
  end

  // load the egress register, or the skid register while the stream is blocked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out0_valid  <= 1'b0;
      out0_data   <= '0;
      skid0_valid <= 1'b0;
    end else if (!out0_valid || egr0_ready) begin
      out0_valid  <= skid0_valid || new0_valid;
      out0_data   <= skid0_valid ? skid0_data : new0_data;
      skid0_valid <= 1'b0;
    end else if (new0_valid) begin
      skid0_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out1_valid  <= 1'b0;
      out1_data   <= '0;
      skid1_valid <= 1'b0;
    end else if (!out1_valid || egr1_ready) begin
      out1_valid  <= skid1_valid || new1_valid;
      out1_data   <= skid1_valid ? skid1_data : new1_data;
      skid1_valid <= 1'b0;
    end else if (new1_valid) begin
      skid1_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (new0_valid) begin
      skid0_data <= new0_data;
    end
    if (new1_valid) begin
      skid1_data <= new1_data;
    end
  end

  // widen to the descriptor layout
  assign egr0_valid = out0_valid;
  assign egr1_valid = out1_valid;
  assign egr0_data  = {out0_data[82:75], 1'b0, out0_data[74:66], out0_data[1:0], 12'd0, out0_data[65:34], 32'd0, out0_data[33:2]};
  assign egr1_data  = {out1_data[82:75], 1'b0, out1_data[74:66], out1_data[1:0], 12'd0, out1_data[65:34], 32'd0, out1_data[33:2]};

endmodule
