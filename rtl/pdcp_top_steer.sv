// Leg steering decode

module pdcp_top_steer #(
  parameter bit CONFIG_LEG = 1'b1
) (
  input  logic         valid,
  input  logic [127:0] data,
  input  logic [63:0]  read_data,
  output logic [3:0]   to_lane,
  output logic         to_config,
  output logic         top_write,
  output logic [127:0] config_word
);

  logic [3:0] word_type;
  logic [3:0] space;
  logic [1:0] lane;
  logic       is_pdu;
  logic       is_access;
  logic       space_lane;
  logic       space_delivery;
  logic       lane_word;
  logic       delivery_word;
  logic       top_word;
  logic       read_word;
  logic       rejected;

  assign word_type = data[127:124];
  assign space     = data[123:120];
  assign lane      = data[109:108];

  // Classify the word
  assign is_pdu         = word_type == 4'd0;
  assign is_access      = (word_type == 4'd1) | (word_type == 4'd2);
  assign space_lane     = space == 4'd0;
  assign space_delivery = (space == 4'd1) | (space == 4'd3);

  // Configuration is honoured on leg A alone
  generate
    if (CONFIG_LEG) begin : g_config_leg
      assign lane_word     = is_pdu | (is_access & space_lane);
      assign delivery_word = is_access & space_delivery;
      assign top_word      = is_access & !space_lane & !space_delivery;
      assign rejected      = !is_pdu & !is_access;
    end else begin : g_data_leg
      assign lane_word     = is_pdu;
      assign delivery_word = 1'b0;
      assign top_word      = 1'b0;
      assign rejected      = !is_pdu;
    end
  endgenerate

  assign read_word = top_word & (word_type == 4'd2);

  // Select the target
  assign to_lane[0] = valid & lane_word & (lane == 2'd0);
  assign to_lane[1] = valid & lane_word & (lane == 2'd1);
  assign to_lane[2] = valid & lane_word & (lane == 2'd2);
  assign to_lane[3] = valid & lane_word & (lane == 2'd3);
  assign to_config  = valid & (delivery_word | read_word | rejected);
  assign top_write  = valid & top_word & (word_type == 4'd1);

  // Build the word for the configuration path
  always_comb begin
    if (rejected) begin
      config_word = {4'd6, word_type, data[119:0]};
    end else if (read_word) begin
      config_word = {4'd4, space, 1'b0, data[118:96], 32'd0, read_data};
    end else begin
      config_word = data;
    end
  end

endmodule
