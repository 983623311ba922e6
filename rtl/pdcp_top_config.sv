// Global registers

module pdcp_top_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [3:0]  space,
  input  logic [11:0] register_number,
  input  logic [15:0] write_data,
  output logic [63:0] read_data,
  output logic [15:0] timer_unit,
  output logic        leg_policy
);

  logic global_space;
  logic timer_unit_hit;
  logic leg_policy_hit;

  assign global_space   = space == 4'd2;
  assign timer_unit_hit = global_space & (register_number == 12'd0);
  assign leg_policy_hit = global_space & (register_number == 12'd1);

  // Apply writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_unit <= 16'd1000;
      leg_policy <= 1'b0;
    end else if (write_valid) begin
      if (timer_unit_hit) begin
        timer_unit <= write_data[15:0];
      end
      if (leg_policy_hit) begin
        leg_policy <= write_data[0];
      end
    end
  end

  // Return the addressed register
  always_comb begin
    read_data = 64'd0;
    if (timer_unit_hit) begin
      read_data[15:0] = timer_unit;
    end
    if (leg_policy_hit) begin
      read_data[0] = leg_policy;
    end
  end

endmodule
