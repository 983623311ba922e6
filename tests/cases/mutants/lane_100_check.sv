// Park buffer check for lane mutant 100

module lane_100_check (
  input logic clk,
  input logic rst_n,
  input logic park_valid,
  input logic park_hit,
  input logic park_free_found
);

  // start checking once a reset has been seen
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // assert that every park finds its word or a free entry
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!park_valid || park_hit || park_free_found);
    end
  end

endmodule

bind pdcp_lane_handles lane_100_check u_lane_100_check (.*);
