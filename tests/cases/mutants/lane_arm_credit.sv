// Timer arm credit of a lane

// A lane sends an arm only two cycles after a cycle in which delivery's ready
// was high, because it registers ready and then registers the arm.
module lane_arm_credit (
  input logic clk,
  input logic tmr_arm_valid,
  input logic tmr_arm_ready
);
  logic ready_1 = 1'b0;
  logic ready_2 = 1'b0;

  always @(posedge clk) begin
    ready_1 <= tmr_arm_ready;
    ready_2 <= ready_1;
  end

  always @* assert (!tmr_arm_valid || ready_2);
endmodule

bind pdcp_lane lane_arm_credit u_lane_arm_credit (.*);
