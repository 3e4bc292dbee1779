// Head buffer of one link with the states of its entries against the build crossing.
module evb_aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hq_valid,
  input  logic [12:0] hq_entry,
  input  logic [5:0]  build,
  input  logic        retire,
  input  logic        pop,
  input  logic        skip_taken,
  input  logic        flush,
  output logic        hq_pop,
  output logic        head_valid,
  output logic [1:0]  head_state,
  output logic [5:0]  head_crossing,
  output logic [5:0]  head_count,
  output logic        head_trunc,
  output logic [7:0]  skip_words,
  output logic        empty
);

  localparam logic [1:0] STATE_NONE    = 2'd0;
  localparam logic [1:0] STATE_LATE    = 2'd1;
  localparam logic [1:0] STATE_CURRENT = 2'd2;
  localparam logic [1:0] STATE_AHEAD   = 2'd3;

  // Sign of the 6-bit distance decides late or ahead
  function automatic logic [1:0] classify(input logic valid, input logic current, input logic late);
    if (!valid)
      return STATE_NONE;
    else if (current)
      return STATE_CURRENT;
    else if (late)
      return STATE_LATE;
    else
      return STATE_AHEAD;
  endfunction

  // The states against B+1 and B+2 are decoded from the distance to B
  // directly, to keep a second subtraction off the path.
  function automatic logic [1:0] state_b0(input logic valid, input logic [5:0] distance);
    return classify(valid, distance == 6'd0, distance[5]);
  endfunction

  function automatic logic [1:0] state_b1(input logic valid, input logic [5:0] distance);
    return classify(valid, distance == 6'd1, (distance == 6'd0) | (distance[5] & (distance[4:0] != 5'd0)));
  endfunction

  function automatic logic [1:0] state_b2(input logic valid, input logic [5:0] distance);
    return classify(valid, distance == 6'd2, (distance[5:1] == 5'd0) | (distance[5] & (distance[4:1] != 4'd0)));
  endfunction

  // REGISTERS
  logic        pipe1_valid;
  logic [12:0] pipe1_entry;
  logic        pipe2_valid;
  logic [12:0] pipe2_entry;
  logic [12:0] head_entry;
  logic [12:0] next_entry;
  logic [1:0]  head_state_b0;                   // head against B
  logic [1:0]  head_state_b1;                   // head against B+1
  logic [1:0]  next_state_b0;                   // next entry against B
  logic [1:0]  next_state_b1;                   // next entry against B+1
  logic [7:0]  skip_count;

  logic        next_valid;
  assign head_valid = head_state_b0 != STATE_NONE;
  assign next_valid = next_state_b0 != STATE_NONE;

  // TRANSPORT PIPE
  // Entries in the pipe count against the two buffer places, so an entry
  // leaving the pipe always finds a free place and the pipe never stalls.
  logic [2:0] occupancy;
  assign occupancy = 3'(head_valid) + 3'(next_valid) + 3'(pipe1_valid) + 3'(pipe2_valid);
  assign hq_pop = hq_valid & ~flush & (occupancy < 3'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe1_valid <= 1'b0;
      pipe1_entry <= '0;
      pipe2_valid <= 1'b0;
      pipe2_entry <= '0;
    end else begin
      pipe1_valid <= hq_pop;
      pipe1_entry <= hq_entry;
      pipe2_valid <= pipe1_valid & ~flush;
      pipe2_entry <= pipe1_entry;
    end
  end

  // COMPARES FROM REGISTERS
  // These are computed beside the completion loop, which only selects them.
  logic [5:0] head_distance;
  logic [5:0] next_distance;
  logic [5:0] pipe_distance;
  assign head_distance = head_entry[12:7] - build;
  assign next_distance = next_entry[12:7] - build;
  assign pipe_distance = pipe2_entry[12:7] - build;

  logic [1:0] head_fresh_b0;
  logic [1:0] head_fresh_b1;
  logic [1:0] head_fresh_b2;
  logic [1:0] next_fresh_b0;
  logic [1:0] next_fresh_b1;
  logic [1:0] next_fresh_b2;
  logic [1:0] pipe_fresh_b0;
  logic [1:0] pipe_fresh_b1;
  logic [1:0] pipe_fresh_b2;
  assign head_fresh_b0 = state_b0(head_valid, head_distance);
  assign head_fresh_b1 = state_b1(head_valid, head_distance);
  assign head_fresh_b2 = state_b2(head_valid, head_distance);
  assign next_fresh_b0 = state_b0(next_valid, next_distance);
  assign next_fresh_b1 = state_b1(next_valid, next_distance);
  assign next_fresh_b2 = state_b2(next_valid, next_distance);
  assign pipe_fresh_b0 = state_b0(pipe2_valid, pipe_distance);
  assign pipe_fresh_b1 = state_b1(pipe2_valid, pipe_distance);
  assign pipe_fresh_b2 = state_b2(pipe2_valid, pipe_distance);

  logic [5:0] frame_words;
  logic [7:0] skip_plus_frame;
  assign frame_words = 6'((7'(head_entry[6:1]) + 7'd1) >> 1);
  assign skip_plus_frame = skip_count + 8'(frame_words);

  // SELECTION BY RETIRE AND POP
  // A retire moves B by one, so the states against B+1 become the states
  // against B and the new B+1 states come from the B+2 compares.
  logic head_leaves;
  logic head_from_next;
  logic head_from_pipe;
  logic next_keeps;
  logic next_from_pipe;
  assign head_leaves = pop & head_valid;
  assign head_from_next = head_leaves & next_valid;
  assign head_from_pipe = ~head_valid | (head_leaves & ~next_valid);
  assign next_keeps = ~head_leaves & next_valid;
  assign next_from_pipe = (head_leaves & next_valid) | (~head_leaves & head_valid & ~next_valid);

  logic [1:0] head_b0_select;
  logic [1:0] head_b1_select;
  logic [1:0] next_b0_select;
  logic [1:0] next_b1_select;

  always_comb begin
    if (head_from_next) begin
      head_b0_select = retire ? next_state_b1 : next_fresh_b0;
      head_b1_select = retire ? next_fresh_b2 : next_fresh_b1;
    end else if (head_from_pipe) begin
      head_b0_select = retire ? pipe_fresh_b1 : pipe_fresh_b0;
      head_b1_select = retire ? pipe_fresh_b2 : pipe_fresh_b1;
    end else begin
      head_b0_select = retire ? head_state_b1 : head_fresh_b0;
      head_b1_select = retire ? head_fresh_b2 : head_fresh_b1;
    end
  end

  always_comb begin
    if (next_keeps) begin
      next_b0_select = retire ? next_state_b1 : next_fresh_b0;
      next_b1_select = retire ? next_fresh_b2 : next_fresh_b1;
    end else if (next_from_pipe) begin
      next_b0_select = retire ? pipe_fresh_b1 : pipe_fresh_b0;
      next_b1_select = retire ? pipe_fresh_b2 : pipe_fresh_b1;
    end else begin
      next_b0_select = STATE_NONE;
      next_b1_select = STATE_NONE;
    end
  end

  // A head popped at a retire while current belongs to the event and is read
  // by its command. Every other popped head is skipped, and at a retire its
  // words go to the next event because this event's skip is already taken.
  logic [7:0] skip_select;
  always_comb begin
    if (retire)
      skip_select = (head_leaves & (head_state_b0 != STATE_CURRENT)) ? 8'(frame_words) : 8'd0;
    else if (skip_taken)
      skip_select = head_leaves ? 8'(frame_words) : 8'd0;
    else
      skip_select = head_leaves ? skip_plus_frame : skip_count;
  end

  // HEAD BUFFER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_entry <= '0;
      next_entry <= '0;
      head_state_b0 <= STATE_NONE;
      head_state_b1 <= STATE_NONE;
      next_state_b0 <= STATE_NONE;
      next_state_b1 <= STATE_NONE;
      skip_count <= '0;
    end else if (flush) begin
      head_state_b0 <= STATE_NONE;
      head_state_b1 <= STATE_NONE;
      next_state_b0 <= STATE_NONE;
      next_state_b1 <= STATE_NONE;
      skip_count <= '0;
    end else begin
      if (head_from_next)
        head_entry <= next_entry;
      else if (head_from_pipe)
        head_entry <= pipe2_entry;
      if (next_from_pipe)
        next_entry <= pipe2_entry;
      head_state_b0 <= head_b0_select;
      head_state_b1 <= head_b1_select;
      next_state_b0 <= next_b0_select;
      next_state_b1 <= next_b1_select;
      skip_count <= skip_select;
    end
  end

  // OUTPUTS
  assign head_state = head_state_b0;
  assign head_crossing = head_entry[12:7];
  assign head_count = head_entry[6:1];
  assign head_trunc = head_entry[0];
  assign skip_words = skip_count;
  assign empty = ~head_valid & ~next_valid & ~pipe1_valid & ~pipe2_valid;

endmodule
