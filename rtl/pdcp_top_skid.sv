// Port skid register

module pdcp_top_skid #(
  parameter int WIDTH       = 128,
  parameter bit GATE_OUTPUT = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             allow,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             main_free;
  logic             skid_next;
  logic             skid_clock_enable;
  logic             skid_clk;

  assign in_fire   = in_valid & in_ready;
  assign main_free = !out_valid | out_ready;
  assign skid_next = !main_free & (skid_valid | in_fire);

  // Track occupancy and a registered ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid | in_fire;
      end
      skid_valid <= skid_next;
      in_ready   <= allow & !skid_next;
    end
  end

  // Clock the skid entry only while it is empty behind a full output entry
  // The entry is read only while it is valid, and it fills only in such a
  // cycle, so it need not follow the input at other times.
  assign skid_clock_enable = !skid_valid & out_valid;

  pdcp_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (skid_clk)
  );

  // Catch the input in the skid entry
  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  // Refill the output entry, older word first
  generate
    if (GATE_OUTPUT) begin : g_gated_output
      logic output_clock_enable;
      logic output_clk;

      // Clock the output entry only while a word is there or arriving
      // Without either, the entry turns invalid and its data goes unread,
      // so only a port that shows its data while idle keeps the free clock.
      assign output_clock_enable = skid_valid | in_valid;

      pdcp_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_clock_enable),
        .test_enable (scan_mode),
        .gated_clk   (output_clk)
      );

      always_ff @(posedge output_clk) begin
        if (main_free) begin
          out_data <= skid_valid ? skid_data : in_data;
        end
      end
    end else begin : g_free_output
      // Clear a port's data in reset, since the port shows it
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          out_data <= '0;
        end else if (main_free) begin
          out_data <= skid_valid ? skid_data : in_data;
        end
      end
    end
  endgenerate

endmodule
