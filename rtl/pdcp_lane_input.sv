// Reorder lane input queue

module pdcp_lane_input #(
  parameter int OP_WIDTH = 97
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_mode,
  input  logic                init_done,

  // descriptors from the top
  input  logic                in_valid,
  input  logic [127:0]        in_data,
  output logic                in_ready,

  // expiries from delivery
  input  logic                tmr_exp_valid,
  input  logic [4:0]          tmr_exp_ctx,
  input  logic [3:0]          tmr_exp_gen,
  output logic                tmr_exp_ready,

  // issue side
  output logic                iss_valid,
  output logic [OP_WIDTH-1:0] iss_op,
  input  logic                iss_take,
  input  logic                cmt_take,
  input  logic                rewind,

  // expiry head
  output logic                exp_valid,
  output logic [4:0]          exp_ctx,
  output logic [3:0]          exp_gen,
  input  logic                exp_pop
);

  localparam int DEPTH = 8;

  logic                           in_q_valid;
  logic [110:0]                   in_q_data;
  logic [OP_WIDTH-1:0]            in_q_op;
  logic [DEPTH-1:0][OP_WIDTH-1:0] entry;
  logic [3:0]                     wr_ptr;
  logic [3:0]                     iss_ptr;
  logic [3:0]                     cmt_ptr;
  logic [3:0]                     count_next;
  logic [1:0]                     kind;

  // register the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_q_valid <= 1'b0;
      in_q_data  <= '0;
    end else begin
      in_q_valid <= in_valid && in_ready;
      in_q_data  <= {in_data[127:120], in_data[118:110], in_data[107:96], in_data[81:64], in_data[63:0]};
    end
  end

  // pack the descriptor; undefined types carry kind 3 and have no effect
  assign kind = (in_q_data[110:109] == 2'b00) ? in_q_data[108:107] : 2'd3;
  assign in_q_op = {kind,
                    in_q_data[106:103],
                    in_q_data[102:94],
                    (in_q_data[110:107] == 4'd0) ? in_q_data[81:64] : {6'd0, in_q_data[93:82]},
                    in_q_data[63:0]};

  // write the registered descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
    end else if (in_q_valid) begin
      wr_ptr <= wr_ptr + 4'd1;
    end
  end

  // clock each entry only when the descriptor goes into it
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                entry_clock_enable;
    logic                entry_clk;
    logic [OP_WIDTH-1:0] entry_op;

    assign entry_clock_enable = in_q_valid && (wr_ptr[2:0] == 3'(i));

    pdcp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_clock_enable),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_op <= in_q_op;
    end

    assign entry[i] = entry_op;
  end

  // present the oldest unissued op, bypassing the queue when it is empty
  always_comb begin
    if (iss_ptr != wr_ptr) begin
      iss_valid = 1'b1;
      iss_op    = entry[iss_ptr[2:0]];
    end else begin
      iss_valid = in_q_valid;
      iss_op    = in_q_op;
    end
  end

  // issue, rewind and commit pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_ptr <= '0;
      cmt_ptr <= '0;
    end else begin
      if (rewind) begin
        iss_ptr <= cmt_ptr;
      end else if (iss_take) begin
        iss_ptr <= iss_ptr + 4'd1;
      end
      if (cmt_take) begin
        cmt_ptr <= cmt_ptr + 4'd1;
      end
    end
  end

  // keep room for the words sent after ready falls
  assign count_next = wr_ptr + {3'd0, in_q_valid} - cmt_ptr - {3'd0, cmt_take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= init_done && (count_next <= 4'd3);
    end
  end

  logic            exp_in_valid;
  logic [8:0]      exp_in;

  // register the expiry port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_in_valid <= 1'b0;
      exp_in       <= '0;
    end else begin
      exp_in_valid <= tmr_exp_valid && init_done;
      exp_in       <= {tmr_exp_ctx, tmr_exp_gen};
    end
  end

  logic [3:0][8:0] exp_fifo;
  logic [2:0]      exp_wr;
  logic [2:0]      exp_rd;
  logic [2:0]      exp_count_next;

  // queue expiries until the pipeline takes them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_wr <= '0;
      exp_rd <= '0;
    end else begin
      if (exp_in_valid) begin
        exp_wr <= exp_wr + 3'd1;
      end
      if (exp_pop) begin
        exp_rd <= exp_rd + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (exp_in_valid) begin
      exp_fifo[exp_wr[1:0]] <= exp_in;
    end
  end

  assign exp_valid      = exp_wr != exp_rd;
  assign exp_ctx        = exp_fifo[exp_rd[1:0]][8:4];
  assign exp_gen        = exp_fifo[exp_rd[1:0]][3:0];
  assign exp_count_next = exp_wr + {2'd0, exp_in_valid} - exp_rd - {2'd0, exp_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tmr_exp_ready <= 1'b0;
    end else begin
      tmr_exp_ready <= init_done && (exp_count_next <= 3'd1);
    end
  end

endmodule
