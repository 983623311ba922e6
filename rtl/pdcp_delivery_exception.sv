// Exception merge and queue

module pdcp_delivery_exception (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0]        lane_valid,
  input  logic [3:0][127:0] lane_data,
  output logic [3:0]        lane_pop,
  input  logic              config_valid,
  input  logic [127:0]      config_data,
  output logic              config_take,

  output logic              exc_valid,
  input  logic              exc_ready,
  output logic [127:0]      exc_data
);

  logic [2:0]   last;
  logic [4:0]   request;
  logic [4:0]   grant;
  logic         push;
  logic [127:0] push_data;
  logic         any_source;

  logic         out_valid;
  logic [127:0] out_data;
  logic [1:0]   hold_count;
  logic [127:0] hold_data [2];

  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [8:0]   ram_count;
  logic         read_pending;
  logic         read_turn;
  logic [127:0] ram_read_data;

  logic [1:0]   flop_count;
  logic         bypass;
  logic         read_wanted;
  logic         read_now;
  logic         write_now;
  logic         in_ready;
  logic         new_valid;
  logic [127:0] new_data;
  logic         take;

  function automatic logic [4:0] round_robin(input logic [4:0] request_in, input logic [2:0] last_in);
    logic [4:0] result;
    result = 5'd0;
    for (int step = 0; step < 5; step++) begin
      for (int source = 0; source < 5; source++) begin
        if ((result == 5'd0) && request_in[source] && (last_in == 3'((source + 4 - step) % 5))) begin
          result[source] = 1'b1;
        end
      end
    end
    return result;
  endfunction

  // decide the queue's path from registers only
  assign flop_count  = 2'(out_valid) + hold_count;
  assign any_source  = (lane_valid != 4'd0) || config_valid;
  assign bypass      = (ram_count == 9'd0) && !read_pending && (flop_count <= 2'd1);
  assign read_wanted = (ram_count != 9'd0) && ((3'(flop_count) + 3'(read_pending)) <= 3'd2);

  // share the single port between reads and writes in turn while both wait
  assign read_now    = read_wanted && (!any_source || read_turn);
  assign in_ready    = bypass || (!ram_count[8] && !read_now);

  // merge the lanes and the configuration port
  assign request = {config_valid, lane_valid} & {5{in_ready}};
  assign grant   = round_robin(request, last);
  assign push    = (grant != 5'd0);

  assign lane_pop    = grant[3:0];
  assign config_take = grant[4];

  always_comb begin
    push_data = config_data & {128{grant[4]}};
    for (int lane = 0; lane < 4; lane++) begin
      push_data = push_data | (lane_data[lane] & {128{grant[lane]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 3'd4;
    end else begin
      for (int source = 0; source < 5; source++) begin
        if (grant[source]) begin
          last <= 3'(source);
        end
      end
    end
  end

  // write the RAM while it holds entries or the flops are full
  assign write_now = push && !bypass;

  pdcp_ram256x128 u_ram (
    .clk     (clk),
    .en      (read_now || write_now),
    .we      (write_now),
    .addr    (write_now ? write_pointer : read_pointer),
    .wr_data (push_data),
    .rd_data (ram_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
      ram_count     <= 9'd0;
      read_pending  <= 1'b0;
      read_turn     <= 1'b0;
    end else begin
      if (write_now) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 8'd1;
      end
      ram_count    <= ram_count + 9'(write_now) - 9'(read_now);
      read_pending <= read_now;
      if (read_wanted && any_source) begin
        read_turn <= !read_turn;
      end
    end
  end

  // fill the output register from the hold registers, the RAM or the bypass
  assign new_valid = read_pending || (push && bypass);
  assign new_data  = read_pending ? ram_read_data : push_data;
  assign take      = out_valid && exc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_data   <= '0;
      hold_count <= 2'd0;
    end else if (!out_valid || take) begin
      if (hold_count != 2'd0) begin
        out_data     <= hold_data[0];
        hold_data[0] <= (hold_count == 2'd2) ? hold_data[1] : new_data;
        hold_data[1] <= new_data;
        hold_count   <= hold_count - 2'd1 + 2'(new_valid);
      end else begin
        out_valid <= new_valid;
        out_data  <= new_data;
      end
    end else if (new_valid) begin
      hold_data[hold_count[0]] <= new_data;
      hold_count               <= hold_count + 2'd1;
    end
  end

  assign exc_valid = out_valid;
  assign exc_data  = out_data;

endmodule
