// Leg arbiter and edge register

module pdcp_top_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         leg_a_first,
  input  logic         request_a,
  input  logic [127:0] data_a,
  output logic         grant_a,
  input  logic         request_b,
  input  logic [127:0] data_b,
  output logic         grant_b,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data
);

  logic         turn_a;
  logic         free;
  logic         prefer_a;
  logic         select_b;
  logic [127:0] granted_data;

  // Pick a leg while the edge register has room
  assign prefer_a     = leg_a_first | turn_a;
  assign select_b     = request_b & (!request_a | !prefer_a);
  assign grant_a      = free & request_a & !select_b;
  assign grant_b      = free & select_b;

  // Steer the data by the choice alone, since the edge register ignores it when nothing is granted
  assign granted_data = select_b ? data_b : data_a;

  // Pass the turn to the leg not served
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_a <= 1'b1;
    end else if (grant_a) begin
      turn_a <= 1'b0;
    end else if (grant_b) begin
      turn_a <= 1'b1;
    end
  end

  // Edge register, with a second entry so that the partition's ready reaches no leg
  pdcp_top_skid u_edge (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .allow     (1'b1),
    .in_valid  (grant_a | grant_b),
    .in_ready  (free),
    .in_data   (granted_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

endmodule
