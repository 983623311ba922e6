// t-Reordering timers

module pdcp_delivery_timers (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             init_busy,
  input  logic [6:0]       init_address,
  input  logic             init_done,

  input  logic             tick,

  input  logic [3:0]       arm_valid,
  output logic [3:0]       arm_ready,
  input  logic [3:0][4:0]  arm_ctx,
  input  logic [3:0][3:0]  arm_gen,
  input  logic [3:0][15:0] arm_dur,

  input  logic [3:0]       stop_valid,
  input  logic [3:0][4:0]  stop_ctx,

  output logic [3:0]       exp_valid,
  input  logic [3:0]       exp_ready,
  output logic [3:0][4:0]  exp_ctx,
  output logic [3:0][3:0]  exp_gen
);

  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic        live;
    logic [4:0]  ctx;
    logic [3:0]  gen;
    logic [15:0] dur;
  } arm_t;

  logic             tick_q;
  logic [15:0]      now;
  logic [3:0]       stop_q;
  logic [3:0][4:0]  stop_ctx_q;

  logic [3:0]       ready_q;
  logic [3:0]       ready_d1;
  logic [3:0]       ready_d2;
  logic [3:0][2:0]  in_flight;
  logic [3:0]       exp_ready_q;
  logic [3:0]       in_valid;
  arm_t [3:0]       in_arm;
  arm_t [3:0][QUEUE_DEPTH-1:0] queue;
  logic [3:0][2:0]  queue_count;
  logic [3:0][2:0]  queue_count_next;

  arm_t [3:0]       head;
  logic [3:0]       head_valid;
  logic [3:0]       head_live;
  logic [3:0]       request;
  logic [3:0]       grant;
  logic [3:0]       pop;
  logic [3:0]       queue_pop;
  logic [3:0]       queue_push;
  logic [3:0]       in_live;
  logic [3:0][QUEUE_DEPTH-1:0] queue_live;
  logic [1:0]       last;

  logic             write_valid;
  logic [1:0]       write_lane;
  logic [4:0]       write_ctx;
  logic [3:0]       write_gen;
  logic [15:0]      write_offset;
  logic             write_kill;
  logic             write_enable;
  logic [6:0]       write_entry;
  logic [15:0]      expiry;

  logic [127:0]     armed;
  logic             any_armed;

  logic             scan_clk;
  logic             scan_clock_enable;
  logic [6:0]       scan_pointer;
  logic [6:0]       scan_entry;
  logic             s1_valid;
  logic [6:0]       s1_entry;
  logic             s1_kill;
  logic             s2_valid;
  logic [6:0]       s2_entry;
  logic [3:0]       s2_gen;
  logic             s2_expired;
  logic             s2_kill;
  logic [63:0]      read_data;
  logic [15:0]      elapsed;
  logic             s2_stopped;
  logic             fire;

  logic             macro_write_enable;
  logic [6:0]       macro_write_address;
  logic [63:0]      macro_write_data;
  logic [63:0]      macro_write_mask;

  function automatic logic [3:0] round_robin(input logic [3:0] request_in, input logic [1:0] last_in);
    logic [3:0] result;
    logic [1:0] lane;
    result = 4'd0;
    for (int step = 1; step <= 4; step++) begin
      lane = last_in + 2'(step);
      if ((result == 4'd0) && request_in[lane]) begin
        result[lane] = 1'b1;
      end
    end
    return result;
  endfunction

  // count timer units
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_q <= 1'b0;
      now    <= 16'd0;
    end else begin
      tick_q <= tick;
      now    <= now + 16'(tick_q);
    end
  end

  // Register the stops and the arms of every lane. Every valid arm is taken,
  // because a lane sends from its registered copy of ready and goes on
  // sending for two cycles after ready falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_q      <= 4'd0;
      in_valid    <= 4'd0;
      exp_ready_q <= 4'd0;
    end else begin
      stop_q      <= stop_valid;
      in_valid    <= arm_valid;
      exp_ready_q <= exp_ready;
    end
  end

  always_ff @(posedge clk) begin
    stop_ctx_q <= stop_ctx;
    for (int lane = 0; lane < 4; lane++) begin
      if (arm_valid[lane]) begin
        in_arm[lane] <= {1'b1, arm_ctx[lane], arm_gen[lane], arm_dur[lane]};
      end
    end
  end

  // cancel every waiting arm of a stopped context, the one taken with the stop included
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      in_live[lane] = in_arm[lane].live && !(stop_q[lane] && (stop_ctx_q[lane] == in_arm[lane].ctx));
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_live[lane][i] = queue[lane][i].live && !(stop_q[lane] && (stop_ctx_q[lane] == queue[lane][i].ctx));
      end
    end
  end

  // present each lane's oldest arm and drop cancelled ones without a write
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (queue_count[lane] != 3'd0) begin
        head[lane]      = queue[lane][0];
        head_live[lane] = queue_live[lane][0];
      end else begin
        head[lane]      = in_arm[lane];
        head_live[lane] = in_live[lane];
      end
      head_valid[lane] = (queue_count[lane] != 3'd0) || in_valid[lane];
      request[lane]    = head_valid[lane] && head_live[lane];
    end
  end

  // write one arm a cycle, round-robin over the lanes
  assign grant = round_robin(request, last);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      pop[lane]        = grant[lane] || (head_valid[lane] && !head_live[lane]);
      queue_pop[lane]  = pop[lane] && (queue_count[lane] != 3'd0);
      queue_push[lane] = in_valid[lane] && !(pop[lane] && (queue_count[lane] == 3'd0));
      queue_count_next[lane] = queue_count[lane] + 3'(queue_push[lane]) - 3'(queue_pop[lane]);
      in_flight[lane]  = 3'(ready_d2[lane]) + 3'(ready_d1[lane]) + 3'(ready_q[lane]) + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (queue_push[lane] && ((queue_pop[lane] ? queue_count[lane] - 3'd1 : queue_count[lane]) == 3'(i))) begin
          queue[lane][i]      <= in_arm[lane];
          queue[lane][i].live <= in_live[lane];
        end else if (queue_pop[lane] && (i < QUEUE_DEPTH - 1)) begin
          queue[lane][i]      <= queue[lane][(i < QUEUE_DEPTH - 1) ? i + 1 : i];
          queue[lane][i].live <= queue_live[lane][(i < QUEUE_DEPTH - 1) ? i + 1 : i];
        end else begin
          queue[lane][i].live <= queue_live[lane][i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      ready_q     <= 4'd0;
      ready_d1    <= 4'd0;
      ready_d2    <= 4'd0;
      last        <= 2'd3;
    end else begin
      queue_count <= queue_count_next;
      ready_d1    <= ready_q;
      ready_d2    <= ready_d1;
      for (int lane = 0; lane < 4; lane++) begin
        ready_q[lane] <= init_done && ({1'b0, queue_count_next[lane]} + {1'b0, in_flight[lane]} <= 4'(QUEUE_DEPTH));
        if (grant[lane]) begin
          last <= 2'(lane);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= (grant != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (grant[lane]) begin
        write_lane   <= 2'(lane);
        write_ctx    <= head[lane].ctx;
        write_gen    <= head[lane].gen;
        write_offset <= head[lane].dur + 16'(head[lane].dur != 16'd0);
      end
    end
  end

  assign arm_ready = ready_q;

  // take the expiry from now when the write lands
  assign write_kill   = stop_q[write_lane] && (stop_ctx_q[write_lane] == write_ctx);
  assign write_enable = write_valid && !write_kill;
  assign write_entry  = {write_lane, write_ctx};
  assign expiry       = now + write_offset;

  always_comb begin
    if (init_busy) begin
      macro_write_enable  = 1'b1;
      macro_write_address = init_address;
      macro_write_data    = '0;
      macro_write_mask    = '1;
    end else begin
      macro_write_enable  = write_enable;
      macro_write_address = write_entry;
      macro_write_data    = {44'd0, write_gen, expiry};
      macro_write_mask    = {44'd0, 20'hfffff};
    end
  end

  pdcp_rf128x64 u_table (
    .clk     (clk),
    .rd_en   (any_armed),
    .rd_addr (scan_entry),
    .rd_data (read_data),
    .wr_en   (macro_write_enable),
    .wr_addr (macro_write_address),
    .wr_data (macro_write_data),
    .wr_mask (macro_write_mask)
  );

  // stop the scanner's clock while no timer is armed
  assign scan_clock_enable = any_armed || s1_valid || s2_valid || !rst_n;

  pdcp_clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (scan_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (scan_clk)
  );

  // visit the lanes in turn, one entry a cycle
  assign scan_entry = {scan_pointer[1:0], scan_pointer[6:2]};

  always_ff @(posedge scan_clk) begin
    if (!rst_n) begin
      scan_pointer <= 7'd0;
      s1_valid     <= 1'b0;
      s2_valid     <= 1'b0;
    end else begin
      if (any_armed) begin
        scan_pointer <= scan_pointer + 7'd1;
      end
      s1_valid <= any_armed;
      s2_valid <= s1_valid;
    end
  end

  // drop a scan result when an arm lands on its entry between the read and the expiry
  assign elapsed = now - read_data[15:0];

  always_ff @(posedge scan_clk) begin
    s1_entry   <= scan_entry;
    s1_kill    <= write_enable && (write_entry == scan_entry);
    s2_entry   <= s1_entry;
    s2_gen     <= read_data[19:16];
    s2_expired <= !elapsed[15];
    s2_kill    <= s1_kill || (write_enable && (write_entry == s1_entry));
  end

  assign s2_stopped = stop_q[s2_entry[6:5]] && (stop_ctx_q[s2_entry[6:5]] == s2_entry[4:0]);

  assign fire = s2_valid
             && s2_expired
             && armed[s2_entry]
             && !s2_kill
             && !(write_enable && (write_entry == s2_entry))
             && !s2_stopped
             && exp_ready_q[s2_entry[6:5]];

  // keep the armed bits in flip-flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed     <= '0;
      any_armed <= 1'b0;
    end else begin
      for (int entry = 0; entry < 128; entry++) begin
        if (write_enable && (write_entry == 7'(entry))) begin
          armed[entry] <= 1'b1;
        end else if (stop_q[entry / 32] && (stop_ctx_q[entry / 32] == 5'(entry % 32))) begin
          armed[entry] <= 1'b0;
        end else if (fire && (s2_entry == 7'(entry))) begin
          armed[entry] <= 1'b0;
        end
      end
      any_armed <= (armed != 128'd0);
    end
  end

  // send each expiry as a single word while the lane's registered ready allows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_valid <= 4'd0;
      exp_ctx   <= '0;
      exp_gen   <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        exp_valid[lane] <= fire && (s2_entry[6:5] == 2'(lane));
        if (fire && (s2_entry[6:5] == 2'(lane))) begin
          exp_ctx[lane] <= s2_entry[4:0];
          exp_gen[lane] <= s2_gen;
        end
      end
    end
  end

endmodule
