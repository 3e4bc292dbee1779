// Event slot SRAMs and the descriptor queue that orders events and replies.
module evb_event_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        desc_push,
  input  logic [48:0] desc_data,
  input  logic        row_wr,
  input  logic [7:0]  row_addr,
  input  logic [63:0] row_data,
  input  logic [63:0] row_mask,
  input  logic        slot_done,
  input  logic [3:0]  slot_done_index,
  input  logic        desc_pop,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  input  logic        test_enable,
  output logic        desc_space,
  output logic [3:0]  desc_index,
  output logic        desc_valid,
  output logic [48:0] desc_head,
  output logic        desc_head_done,
  output logic [3:0]  desc_head_index,
  output logic [63:0] rd_data
);

  // EVENT SLOTS
  evb_sram_2p_256x32 u_sram_lo (
    .a_clk  (clk),
    .a_en   (row_wr),
    .a_addr (row_addr),
    .a_din  (row_data[31:0]),
    .a_mask (row_mask[31:0]),
    .b_clk  (clk),
    .b_en   (rd_en),
    .b_addr (rd_addr),
    .b_dout (rd_data[31:0])
  );

  evb_sram_2p_256x32 u_sram_hi (
    .a_clk  (clk),
    .a_en   (row_wr),
    .a_addr (row_addr),
    .a_din  (row_data[63:32]),
    .a_mask (row_mask[63:32]),
    .b_clk  (clk),
    .b_en   (rd_en),
    .b_addr (rd_addr),
    .b_dout (rd_data[63:32])
  );

  // QUEUE POINTERS
  logic [3:0] write_index;
  logic [3:0] read_index;
  logic [4:0] fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      fill <= '0;
    end else begin
      if (desc_push)
        write_index <= write_index + 4'd1;
      if (desc_pop)
        read_index <= read_index + 4'd1;
      if (desc_push & ~desc_pop)
        fill <= fill + 5'd1;
      else if (desc_pop & ~desc_push)
        fill <= fill - 5'd1;
    end
  end

  assign desc_space = ~fill[4];
  assign desc_valid = fill != 5'd0;
  assign desc_index = write_index;
  assign desc_head_index = read_index;

  // DESCRIPTOR ENTRIES
  logic [48:0] entry [16];
  logic [15:0] done;

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic write_enable;
    logic entry_clk;
    assign write_enable = desc_push & (write_index == 4'(i));

    evb_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    // Held data, qualified by the queue pointers
    logic [48:0] value;
    always_ff @(posedge entry_clk) begin
      value <= desc_data;
    end
    assign entry[i] = value;

    // A slot is done once the compactor has written its last row
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        done[i] <= 1'b0;
      else if (write_enable)
        done[i] <= 1'b0;
      else if (slot_done & (slot_done_index == 4'(i)))
        done[i] <= 1'b1;
    end
  end

  assign desc_head = entry[read_index];
  assign desc_head_done = done[read_index];

endmodule
