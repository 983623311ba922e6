// Delivery configuration port

module pdcp_delivery_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init_done,

  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic [127:0] cfg_data,

  output logic         read_valid,
  output logic [1:0]   read_lane,
  output logic [8:0]   read_index,
  input  logic         read_take,
  input  logic         response_valid,
  input  logic [31:0]  response_data,

  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_take
);

  localparam int DEPTH = 3;

  localparam logic [3:0]  TYPE_READ      = 4'd2;
  localparam logic [3:0]  TYPE_RESPONSE  = 4'd4;
  localparam logic [3:0]  TYPE_REJECTED  = 4'd6;
  localparam logic [3:0]  SPACE_COUNTERS = 4'd1;
  localparam logic [3:0]  SPACE_RESERVED = 4'd3;
  localparam logic [11:0] REG_COUNTERS   = 12'd0;
  localparam logic [11:0] REG_BEYOND     = 12'd0;

  logic         ready_q;
  logic         in_valid;
  logic [127:0] in_data;

  logic [127:0] head;
  logic [1:0]   count;
  logic         head_valid;
  logic         pop;
  logic [1:0]   count_next;

  logic [3:0]   head_type;
  logic [3:0]   head_space;
  logic [11:0]  head_register;
  logic         counter_read;
  logic         beyond_read;
  logic         other_read;
  logic         pass_through;
  logic [63:0]  beyond_window;
  logic [63:0]  read_result;

  logic         busy;
  logic [10:0]  read_bearer;
  logic         result_valid;
  logic [31:0]  result_data;
  logic         out_free;

  // register the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cfg_valid && ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid && ready_q) begin
      in_data <= cfg_data;
    end
  end

  pdcp_delivery_fifo #(
    .WIDTH (128),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (in_valid),
    .push_data (in_data),
    .pop       (pop),
    .head_data (head),
    .count     (count)
  );

  // keep room for the input register and one more transfer
  assign count_next = count + 2'(in_valid) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= init_done && (count_next <= 2'(DEPTH - 2));
    end
  end

  assign cfg_ready = ready_q;

  // decode the head word
  assign head_valid    = (count != 2'd0);
  assign head_type     = head[127:124];
  assign head_space    = head[123:120];
  assign head_register = head[107:96];
  assign counter_read  = (head_type == TYPE_READ) && (head_space == SPACE_COUNTERS) && (head_register == REG_COUNTERS);
  assign beyond_read   = (head_type == TYPE_READ) && (head_space == SPACE_RESERVED) && (head_register == REG_BEYOND);
  assign other_read    = (head_type == TYPE_READ) && !counter_read;
  assign pass_through  = (head_type == TYPE_RESPONSE) || (head_type == TYPE_REJECTED);

  // BEYOND_WINDOW is reserved and reads zero in this revision
  assign beyond_window = 64'd0;
  assign read_result   = beyond_read ? beyond_window : 64'd0;

  assign out_free = !out_valid || out_take;

  // serve one word at a time, so that responses keep the order of the reads
  always_comb begin
    pop = 1'b0;
    if (head_valid && !busy) begin
      if (counter_read) begin
        pop = 1'b1;
      end else if (other_read || pass_through) begin
        pop = out_free;
      end else begin
        pop = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      read_valid   <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (pop && counter_read) begin
        busy       <= 1'b1;
        read_valid <= 1'b1;
      end else if (read_take) begin
        read_valid <= 1'b0;
      end
      if (response_valid) begin
        result_valid <= 1'b1;
      end else if (result_valid && out_free) begin
        result_valid <= 1'b0;
        busy         <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && counter_read) begin
      read_bearer <= head[118:108];
    end
    if (response_valid) begin
      result_data <= response_data;
    end
  end

  assign read_lane  = read_bearer[1:0];
  assign read_index = read_bearer[10:2];

  // load the word toward the exception queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (result_valid && out_free) begin
      out_valid <= 1'b1;
    end else if (pop && (other_read || pass_through)) begin
      out_valid <= 1'b1;
    end else if (out_take) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && out_free) begin
      out_data <= {TYPE_RESPONSE, SPACE_COUNTERS, 1'b0, read_bearer, REG_COUNTERS, 32'd0, 32'd0, result_data};
    end else if (pop && pass_through) begin
      out_data <= head;
    end else if (pop && other_read) begin
      out_data <= {TYPE_RESPONSE, head_space, 1'b0, head[118:108], head_register, 32'd0, read_result};
    end
  end

endmodule
