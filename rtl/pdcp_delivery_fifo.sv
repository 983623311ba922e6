// Delivery shift queue

module pdcp_delivery_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head_data,
  output logic [COUNT_BITS-1:0] count
);

  logic [WIDTH-1:0]      entry [DEPTH];
  logic [COUNT_BITS-1:0] write_index;

  // place a push behind the entries that stay
  assign write_index = pop ? count - 1'b1 : count;
  assign head_data   = entry[0];

  // shift on pop, write the tail
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && (write_index == i[COUNT_BITS-1:0])) begin
        entry[i] <= push_data;
      end else if (pop && (i < DEPTH - 1)) begin
        entry[i] <= entry[(i < DEPTH - 1) ? i + 1 : i];
      end
    end
  end

  // track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

endmodule
