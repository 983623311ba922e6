// Kit cells for the formal checks

// Formal runs step every register on each cycle, so a clock gate passes the
// clock. The pipeline check frees every register behind a gate instead.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
  assign GCLK = CLK;
endmodule
