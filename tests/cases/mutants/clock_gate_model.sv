// Kit clock gate for the model checker
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
  logic open;

  // hold the enable while the clock is high
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
