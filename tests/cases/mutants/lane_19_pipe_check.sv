// Pipeline promise that the table check of mutant 19 assumes

module lane_19_pipe_check #(
  parameter int N = 24
) (
  input logic         tmr_en,
  input logic [N-1:0] tmr_sel,
  input logic [N-1:0] ctx_owned
);

  // Check that the timer stage selects only owned entries
  always_comb begin
    assert (!tmr_en || ((tmr_sel & ~ctx_owned) == '0));
  end

endmodule

bind pdcp_lane_pipe_original lane_19_pipe_check #(.N (NUM_CONTEXTS)) u_check (
  .tmr_en    (tmr_en),
  .tmr_sel   (tmr_sel),
  .ctx_owned (ctx_owned)
);
