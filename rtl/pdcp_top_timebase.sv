// Microsecond divider on the time-base clock

module pdcp_top_timebase (
  input  logic tb_clk,
  input  logic rst_n,
  output logic pulse
);

  logic [6:0] count;
  logic       wrap;

  // Divide 125 MHz by 125
  assign wrap = count == 7'd124;

  always_ff @(posedge tb_clk) begin
    if (!rst_n) begin
      count <= 7'd0;
      pulse <= 1'b0;
    end else begin
      count <= wrap ? 7'd0 : count + 7'd1;
      pulse <= wrap;
    end
  end

endmodule
