// Score output FIFO

module had_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_done,
  input  logic        score_valid,
  input  logic [31:0] score_data,
  input  logic        score_tuser,
  input  logic        score_tlast,
  output logic        score_room,
  output logic [31:0] m_score_tdata,
  output logic        m_score_tvalid,
  output logic        m_score_tlast,
  output logic        m_score_tuser,
  input  logic        m_score_tready
);

  // The port register is the FIFO's head, and three more entries queue behind it.
  localparam int QUEUE_DEPTH = 3;
  localparam int FIFO_DEPTH = QUEUE_DEPTH + 1;

  logic [33:0] incoming;
  logic [33:0] queue [QUEUE_DEPTH];
  logic [1:0]  queue_count;
  logic [1:0]  push_slot;
  logic        pop;
  logic        take_queue;
  logic        load_port;
  logic        push;
  logic [2:0]  entries;
  logic [2:0]  in_flight;
  logic [3:0]  occupied;

  // Route the incoming score
  assign incoming = {score_tuser, score_tlast, score_data};
  assign pop = m_score_tvalid & m_score_tready;
  assign take_queue = pop & (queue_count != 2'd0);
  assign load_port = score_valid & (queue_count == 2'd0) & (~m_score_tvalid | pop);
  assign push = score_valid & ~load_port;
  assign push_slot = take_queue ? queue_count - 2'd1 : queue_count;

  // Count entries and pixels in flight
  assign entries = {2'd0, m_score_tvalid} + {1'b0, queue_count};
  assign occupied = {1'b0, entries} + {1'b0, in_flight};

  // Load the port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_score_tvalid <= 1'b0;
      m_score_tdata <= '0;
      m_score_tlast <= 1'b0;
      m_score_tuser <= 1'b0;
    end else begin
      if (load_port | take_queue)
        m_score_tvalid <= 1'b1;
      else if (pop)
        m_score_tvalid <= 1'b0;
      if (load_port) begin
        m_score_tdata <= score_data;
        m_score_tlast <= score_tlast;
        m_score_tuser <= score_tuser;
      end else if (take_queue) begin
        m_score_tdata <= queue[0][31:0];
        m_score_tlast <= queue[0][32];
        m_score_tuser <= queue[0][33];
      end
    end
  end

  // Shift the queue and append
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      for (int slot = 0; slot < QUEUE_DEPTH; slot++)
        queue[slot] <= '0;
    end else begin
      queue_count <= push_slot + {1'b0, push};
      if (take_queue) begin
        queue[0] <= queue[1];
        queue[1] <= queue[2];
      end
      if (push)
        queue[push_slot] <= incoming;
    end
  end

  // Track room for the intake's next pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      score_room <= 1'b0;
    end else begin
      in_flight <= in_flight + {2'd0, pix_done} - {2'd0, score_valid};
      score_room <= occupied < 4'(FIFO_DEPTH);
    end
  end

  // Check the FIFO bounds and the held beat
  fifo_no_overflow: assert property (
    @(posedge clk) disable iff (!rst_n)
    push |-> queue_count != 2'(QUEUE_DEPTH) || take_queue
  );

  score_was_in_flight: assert property (
    @(posedge clk) disable iff (!rst_n)
    score_valid |-> in_flight != 3'd0
  );

  held_beat_stable: assert property (
    @(posedge clk) disable iff (!rst_n)
    m_score_tvalid && !m_score_tready |=> m_score_tvalid && $stable({m_score_tdata, m_score_tlast, m_score_tuser})
  );

endmodule
