// Reorder lane output queue

module pdcp_lane_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,

  // events of the pipeline and the release engine
  input  logic         pipe_valid,
  input  logic [129:0] pipe_event,
  input  logic         eng_valid,
  input  logic [129:0] eng_event,
  output logic [3:0]   used,

  // events toward delivery
  input  logic         rel_ready,
  output logic         rel_valid,
  output logic [127:0] rel_data,
  output logic [1:0]   rel_dest
);

  localparam int DEPTH = 8;

  logic                      ready_q;
  logic [DEPTH-1:0][129:0]   slot;
  logic [3:0]                rd_ptr;
  logic [3:0]                wr_ptr;
  logic                      queue_empty;
  logic                      send;
  logic                      take_pipe;
  logic                      take_eng;
  logic                      push_pipe;
  logic                      push_eng;
  logic [129:0]              send_event;
  logic [2:0]                eng_slot;
  logic [DEPTH-1:0]          write_pipe;
  logic [DEPTH-1:0]          write_eng;

  // register the ready input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= rel_ready;
    end
  end

  assign queue_empty = rd_ptr == wr_ptr;
  assign used        = wr_ptr - rd_ptr;

  // send the oldest event; the queue head goes before new events
  always_comb begin
    take_pipe  = 1'b0;
    take_eng   = 1'b0;
    send       = 1'b0;
    send_event = slot[rd_ptr[2:0]];
    if (ready_q) begin
      if (!queue_empty) begin
        send = 1'b1;
      end else if (pipe_valid) begin
        send       = 1'b1;
        take_pipe  = 1'b1;
        send_event = pipe_event;
      end else if (eng_valid) begin
        send       = 1'b1;
        take_eng   = 1'b1;
        send_event = eng_event;
      end
    end
  end

  assign push_pipe = pipe_valid && !take_pipe;
  assign push_eng  = eng_valid && !take_eng;

  // queue what is not sent, the engine's event behind the pipeline's
  assign eng_slot = push_pipe ? 3'(wr_ptr[2:0] + 3'd1) : wr_ptr[2:0];

  // clock each slot only when an event goes into it
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic         slot_clock_enable;
    logic         slot_clk;
    logic [129:0] slot_event;

    assign write_pipe[i]     = push_pipe && (wr_ptr[2:0] == 3'(i));
    assign write_eng[i]      = push_eng && (eng_slot == 3'(i));
    assign slot_clock_enable = write_pipe[i] || write_eng[i];

    pdcp_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_clock_enable),
      .test_enable (scan_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (write_eng[i]) begin
        slot_event <= eng_event;
      end else begin
        slot_event <= pipe_event;
      end
    end

    assign slot[i] = slot_event;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
    end else begin
      wr_ptr <= wr_ptr + {3'd0, push_pipe} + {3'd0, push_eng};
      if (send && !queue_empty) begin
        rd_ptr <= rd_ptr + 4'd1;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
      rel_data  <= '0;
      rel_dest  <= '0;
    end else begin
      rel_valid <= send;
      rel_data  <= send_event[127:0];
      rel_dest  <= send_event[129:128];
    end
  end

endmodule
