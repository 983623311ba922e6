// Timer unit tick

module pdcp_top_tick (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pulse,
  input  logic [15:0] timer_unit,
  output logic        tick
);

  logic        pulse_sync;
  logic        pulse_last;
  logic        microsecond;
  logic [15:0] unit_count;
  logic        unit_done;

  // Bring the time-base pulse into the core clock
  pdcp_sync2 u_sync (
    .clk (clk),
    .d   (pulse),
    .q   (pulse_sync)
  );

  // Detect its rising edge
  assign microsecond = pulse_sync & !pulse_last;

  // Count microseconds from 1, so that a unit of 0 ends like a unit of 1
  assign unit_done = unit_count >= timer_unit;

  // Start the edge detector high so that a pulse in flight at reset release gives no edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse_last <= 1'b1;
      unit_count <= 16'd1;
      tick       <= 1'b0;
    end else begin
      pulse_last <= pulse_sync;
      tick       <= microsecond & unit_done;
      if (microsecond) begin
        unit_count <= unit_done ? 16'd1 : unit_count + 16'd1;
      end
    end
  end

endmodule
