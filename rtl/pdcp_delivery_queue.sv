// Delivery lane queues

module pdcp_delivery_queue #(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init_done,

  input  logic         rel_valid,
  output logic         rel_ready,
  input  logic [127:0] rel_data,
  input  logic [1:0]   rel_dest,

  output logic         egr0_head_valid,
  output logic [80:0]  egr0_head_data,
  input  logic         egr0_pop,

  output logic         egr1_head_valid,
  output logic [80:0]  egr1_head_data,
  input  logic         egr1_pop,

  output logic         exc_head_valid,
  output logic [127:0] exc_head_data,
  input  logic         exc_pop
);

  localparam int SKID_DEPTH      = 4;
  localparam int EGRESS_DEPTH    = 2;
  localparam int EXCEPTION_DEPTH = 1;

  logic         in_valid;
  logic [127:0] in_word;
  logic         ready_q;
  logic         ready_d1;
  logic         ready_d2;
  logic [2:0]   in_flight;

  logic [127:0] skid_head;
  logic [2:0]   skid_count;
  logic         skid_empty;
  logic         skid_push;
  logic         skid_pop;
  logic [2:0]   skid_count_next;

  logic         front_valid;
  logic [127:0] front;
  logic [80:0]  front_compact;
  logic         front_egr0;
  logic         front_egr1;
  logic         front_exc;
  logic         front_moves;

  logic [80:0]  egr0_fifo_head;
  logic [80:0]  egr1_fifo_head;
  logic [125:0] exc_fifo_head;
  logic [125:0] exc_head_stored;
  logic [1:0]   egr0_count;
  logic [1:0]   egr1_count;
  logic         exc_count;
  logic         egr0_empty;
  logic         egr1_empty;
  logic         exc_empty;
  logic         egr0_fifo_pop;
  logic         egr1_fifo_pop;
  logic         exc_fifo_pop;
  logic         egr0_push;
  logic         egr1_push;
  logic         exc_push;
  logic         egr0_direct;
  logic         egr1_direct;
  logic         exc_direct;

  // Register the lane port without the lane bits. Every valid word is taken,
  // because the lane sends from its registered copy of ready and goes on
  // sending for two cycles after ready falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rel_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rel_valid) begin
      in_word <= {rel_dest, rel_data[127:110], rel_data[107:0]};
    end
  end

  // hold the words in flight in the skid queue
  pdcp_delivery_fifo #(
    .WIDTH (128),
    .DEPTH (SKID_DEPTH)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (skid_push),
    .push_data (in_word),
    .pop       (skid_pop),
    .head_data (skid_head),
    .count     (skid_count)
  );

  // take the oldest word of the lane, from the skid queue or the input register
  assign skid_empty    = (skid_count == 3'd0);
  assign front_valid   = !skid_empty || in_valid;
  assign front         = skid_empty ? in_word : skid_head;
  assign front_compact = {front[125:118], front[116:108], front[95:64], front[31:0]};
  assign front_egr0    = front_valid && (front[127:126] == 2'd0);
  assign front_egr1    = front_valid && (front[127:126] == 2'd1);
  assign front_exc     = front_valid && front[127];

  assign egr0_empty = (egr0_count == 2'd0);
  assign egr1_empty = (egr1_count == 2'd0);
  assign exc_empty  = !exc_count;

  // present each stream queue's head, or the lane's oldest word while the queue is empty
  assign egr0_head_valid = !egr0_empty || front_egr0;
  assign egr1_head_valid = !egr1_empty || front_egr1;
  assign exc_head_valid  = !exc_empty || front_exc;
  assign egr0_head_data  = egr0_empty ? front_compact : egr0_fifo_head;
  assign egr1_head_data  = egr1_empty ? front_compact : egr1_fifo_head;
  assign exc_head_stored = exc_empty ? front[125:0] : exc_fifo_head;
  assign exc_head_data   = {exc_head_stored[125:108], LANE, exc_head_stored[107:0]};

  // move the oldest word to the merge or to its stream queue
  assign egr0_direct   = front_egr0 && egr0_empty && egr0_pop;
  assign egr1_direct   = front_egr1 && egr1_empty && egr1_pop;
  assign exc_direct    = front_exc && exc_empty && exc_pop;
  assign egr0_fifo_pop = egr0_pop && !egr0_empty;
  assign egr1_fifo_pop = egr1_pop && !egr1_empty;
  assign exc_fifo_pop  = exc_pop && !exc_empty;
  assign egr0_push     = front_egr0 && !egr0_direct && ((egr0_count != 2'(EGRESS_DEPTH)) || egr0_fifo_pop);
  assign egr1_push     = front_egr1 && !egr1_direct && ((egr1_count != 2'(EGRESS_DEPTH)) || egr1_fifo_pop);
  assign exc_push      = front_exc && !exc_direct && (!exc_count || exc_fifo_pop);
  assign front_moves   = egr0_direct || egr1_direct || exc_direct || egr0_push || egr1_push || exc_push;

  assign skid_pop  = front_moves && !skid_empty;
  assign skid_push = in_valid && !(front_moves && skid_empty);

  pdcp_delivery_fifo #(
    .WIDTH (81),
    .DEPTH (EGRESS_DEPTH)
  ) u_egr0_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (egr0_push),
    .push_data (front_compact),
    .pop       (egr0_fifo_pop),
    .head_data (egr0_fifo_head),
    .count     (egr0_count)
  );

  pdcp_delivery_fifo #(
    .WIDTH (81),
    .DEPTH (EGRESS_DEPTH)
  ) u_egr1_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (egr1_push),
    .push_data (front_compact),
    .pop       (egr1_fifo_pop),
    .head_data (egr1_fifo_head),
    .count     (egr1_count)
  );

  pdcp_delivery_fifo #(
    .WIDTH (126),
    .DEPTH (EXCEPTION_DEPTH)
  ) u_exc_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (exc_push),
    .push_data (front[125:0]),
    .pop       (exc_fifo_pop),
    .head_data (exc_fifo_head),
    .count     (exc_count)
  );

  // keep skid room for every word that the ready of the last three cycles let through, and one more
  assign skid_count_next = skid_count + 3'(skid_push) - 3'(skid_pop);
  assign in_flight       = 3'(ready_d2) + 3'(ready_d1) + 3'(ready_q) + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q  <= 1'b0;
      ready_d1 <= 1'b0;
      ready_d2 <= 1'b0;
    end else begin
      ready_q  <= init_done && ({1'b0, skid_count_next} + {1'b0, in_flight} <= 4'(SKID_DEPTH));
      ready_d1 <= ready_q;
      ready_d2 <= ready_d1;
    end
  end

  assign rel_ready = ready_q;

endmodule
