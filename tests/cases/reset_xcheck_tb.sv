// Reset X check harness

module reset_xcheck_tb;

  parameter int CONTROLS = 8;
  parameter int DATA = 8;
  parameter int DONE = 0;
  parameter bit DATA_LOW_IN_RESET = 1'b0;
  parameter int RESET_CYCLES = 20;
  // Judge controls from the first edge in reset, and data from the second:
  // the top's port data registers have no reset and load delivery's
  // cleared outputs at the second edge
  parameter int CONTROL_ACT = 1;
  parameter int DATA_ACT = 2;
  parameter int DONE_LIMIT = 400;
  parameter int AFTER_DONE = 100;

  logic clk = 1'b0;
  logic tb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic tb_rst_n = 1'b0;
  wire [CONTROLS-1:0] controls;
  wire [DATA-1:0]     data;

  int first_unknown [CONTROLS];
  int first_high_in_reset [CONTROLS];
  int data_unknown_in_reset [DATA];
  int data_high_in_reset [DATA];
  int data_unknown_after [DATA];
  int done_cycle;

  reset_dut dut (
    .clk      (clk),
    .tb_clk   (tb_clk),
    .rst_n    (rst_n),
    .tb_rst_n (tb_rst_n),
    .controls (controls),
    .data     (data)
  );

  // Core clock and an unrelated time-base clock
  always #5 clk = ~clk;
  always #34 tb_clk = ~tb_clk;

  initial begin
    int last_cycle;
    int failed;
    for (int index = 0; index < CONTROLS; index++) begin
      first_unknown[index] = -1;
      first_high_in_reset[index] = -1;
    end
    for (int index = 0; index < DATA; index++) begin
      data_unknown_in_reset[index] = 0;
      data_high_in_reset[index] = 0;
      data_unknown_after[index] = 0;
    end
    done_cycle = -1;
    last_cycle = RESET_CYCLES + DONE_LIMIT;
    $display("reset_xcheck: both resets low for %0d cycles, controls checked from cycle %0d, data from cycle %0d",
             RESET_CYCLES, CONTROL_ACT, DATA_ACT);

    // Sample after each rising edge of clk; release both resets after
    // RESET_CYCLES edges
    for (int cycle = 1; cycle <= last_cycle; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        tb_rst_n = 1'b1;
        $display("reset_xcheck: resets released after cycle %0d", cycle);
      end
      for (int index = 0; index < CONTROLS; index++) begin
        if (cycle < CONTROL_ACT) begin
          continue;
        end
        if ($isunknown(controls[index]) && first_unknown[index] < 0) begin
          first_unknown[index] = cycle;
        end
        if (cycle <= RESET_CYCLES && controls[index] === 1'b1 && first_high_in_reset[index] < 0) begin
          first_high_in_reset[index] = cycle;
        end
      end
      for (int index = 0; index < DATA; index++) begin
        if (cycle < DATA_ACT) begin
          continue;
        end
        if (cycle <= RESET_CYCLES) begin
          data_unknown_in_reset[index] += $isunknown(data[index]);
          data_high_in_reset[index] += (data[index] === 1'b1);
        end else begin
          data_unknown_after[index] += $isunknown(data[index]);
        end
      end
      if (cycle > RESET_CYCLES && done_cycle < 0 && controls[DONE] === 1'b1) begin
        done_cycle = cycle;
        last_cycle = cycle + AFTER_DONE;
        $display("reset_xcheck: done output high at cycle %0d, %0d cycles after the release", cycle, cycle - RESET_CYCLES);
      end
    end

    // Report each output bit that failed, then the counts
    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (first_unknown[index] >= 0 || first_high_in_reset[index] >= 0) begin
        failed++;
        $display("reset_xcheck: control %0d FAIL, first unknown at cycle %0d, first high in reset at cycle %0d (-1 for none)",
                 index, first_unknown[index], first_high_in_reset[index]);
      end else begin
        $display("reset_xcheck: control %0d PASS", index);
      end
    end
    for (int index = 0; index < DATA; index++) begin
      if (data_unknown_in_reset[index] != 0 || data_high_in_reset[index] != 0 || data_unknown_after[index] != 0) begin
        $display("reset_xcheck: data %0d %s, %0d cycles unknown and %0d high in reset, %0d unknown after",
                 index, DATA_LOW_IN_RESET && (data_unknown_in_reset[index] != 0 || data_high_in_reset[index] != 0) ? "FAIL" : "note",
                 data_unknown_in_reset[index], data_high_in_reset[index], data_unknown_after[index]);
        if (DATA_LOW_IN_RESET && (data_unknown_in_reset[index] != 0 || data_high_in_reset[index] != 0)) begin
          failed++;
        end
      end
    end
    if (done_cycle < 0) begin
      failed++;
      $display("reset_xcheck: done FAIL, done output not high within %0d cycles of the release", DONE_LIMIT);
    end
    $display("reset_xcheck: simulation done, %0d controls, %0d data bits, %0d failures", CONTROLS, DATA, failed);
    if (failed != 0) begin
      $error("reset_xcheck: %0d failures", failed);
    end
    $finish;
  end

endmodule
