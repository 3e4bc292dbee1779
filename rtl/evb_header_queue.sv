// Flop queue from the link clock to the core clock with Gray-coded pointers.
module evb_header_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 13
) (
  input  logic             wclk,
  input  logic             wrst_n,
  input  logic             wboth_rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             space,
  input  logic             wclear,
  input  logic             whold,
  input  logic             rclk,
  input  logic             rrst_n,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  input  logic             pop,
  input  logic             rclear,
  input  logic             rhold,
  input  logic             test_enable
);

  // POINTER CODING
  // A pointer counts 2*DEPTH states. The middle codes of the next larger
  // reflected Gray cycle are left out, so that every step and the wrap change
  // one bit and the reset state is the all-zero code of the synchronizers.
  localparam int STATES = 2 * DEPTH;
  localparam int PW     = $clog2(STATES);
  localparam int SW     = $clog2(DEPTH);
  localparam int SKIP   = (1 << PW) - STATES;

  typedef logic [PW-1:0] pointer_t;
  typedef logic [SW-1:0] slot_t;

  function automatic pointer_t to_gray(input pointer_t index);
    pointer_t value;
    value = (index < pointer_t'(DEPTH)) ? index : index + pointer_t'(SKIP);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t to_index(input pointer_t gray);
    pointer_t value;
    value[PW-1] = gray[PW-1];
    for (int b = PW - 2; b >= 0; b--)
      value[b] = value[b+1] ^ gray[b];
    return (value < pointer_t'(DEPTH)) ? value : value - pointer_t'(SKIP);
  endfunction

  function automatic pointer_t next_index(input pointer_t index);
    return (index == pointer_t'(STATES - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic slot_t slot_of(input pointer_t index);
    return slot_t'((index < pointer_t'(DEPTH)) ? index : index - pointer_t'(DEPTH));
  endfunction

  function automatic logic [PW:0] used(input pointer_t write_index, input pointer_t read_index);
    logic [PW:0] difference;
    difference = {1'b0, write_index} - {1'b0, read_index};
    return (write_index >= read_index) ? difference : difference + (PW+1)'(STATES);
  endfunction

  pointer_t wr_index;
  pointer_t wr_gray;
  slot_t    wr_slot;
  pointer_t wr_gray_sync;
  logic [PW:0] wr_used;
  pointer_t rd_index;
  pointer_t rd_gray;
  pointer_t rd_gray_sync;

  // WRITE SIDE
  // Only a reset of both domains clears the write pointer at once; a lone
  // reset leaves it to the synchronous clear, which comes while the core
  // side ignores it.
  always_ff @(posedge wclk or negedge wboth_rst_n) begin
    if (!wboth_rst_n) begin
      wr_index <= '0;
      wr_gray  <= '0;
    end else if (wclear) begin
      wr_index <= '0;
      wr_gray  <= '0;
    end else if (push) begin
      wr_index <= next_index(wr_index);
      wr_gray  <= to_gray(next_index(wr_index));
    end
  end

  evb_sync #(
    .WIDTH (PW)
  ) u_rd_sync (
    .clk   (wclk),
    .rst_n (wrst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  assign wr_slot = slot_of(wr_index);
  assign wr_used = used(wr_index, to_index(rd_gray_sync));

  // Counting the push on the wire lets a header one cycle behind see it
  assign space = ~whold & ((wr_used + {{PW{1'b0}}, push}) < (PW+1)'(DEPTH));

  // ENTRIES
  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    evb_clock_gate u_gate (
      .clk         (wclk),
      .enable      (push & (wr_slot == slot_t'(k))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[k])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[k]) begin
      stored <= push_data;
    end

    assign entry[k] = stored;
  end

  // READ SIDE
  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      rd_index <= '0;
      rd_gray  <= '0;
    end else if (rclear) begin
      rd_index <= '0;
      rd_gray  <= '0;
    end else if (pop & valid) begin
      rd_index <= next_index(rd_index);
      rd_gray  <= to_gray(next_index(rd_index));
    end
  end

  evb_sync #(
    .WIDTH (PW)
  ) u_wr_sync (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  // Entries are held data, stable once the write pointer shows them
  assign valid = ~rhold & (to_index(wr_gray_sync) != rd_index);
  assign data  = entry[slot_of(rd_index)];

endmodule
