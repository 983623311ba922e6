// Fourth slot of delivery's timer queues

// Given the lane's arm credit, no arm is ever pushed into the fourth slot of a
// lane's queue, so the queue never holds four arms.
module timers_fourth_slot (
  input logic             clk,
  input logic [3:0]       arm_valid,
  input logic [3:0]       arm_ready,
  input logic [3:0][2:0]  queue_count,
  input logic [3:0]       queue_push,
  input logic [3:0]       queue_pop
);
  logic [3:0] ready_1 = 4'd0;
  logic [3:0] ready_2 = 4'd0;

  // take the lane's arm credit as given
  always @(posedge clk) begin
    ready_1 <= arm_ready;
    ready_2 <= ready_1;
  end

  always @* assume ((arm_valid & ~ready_2) == 4'd0);

  // check every lane's queue
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [2:0] target;

    assign target = queue_pop[lane] ? queue_count[lane] - 3'd1 : queue_count[lane];

    always @* begin
      assert (queue_count[lane] <= 3'd3);
      assert (!(queue_push[lane] && (target == 3'd3)));
    end
  end
endmodule

bind pdcp_delivery_timers timers_fourth_slot u_timers_fourth_slot (.*);
