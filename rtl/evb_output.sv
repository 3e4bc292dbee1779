// Stream output of header rows, cluster rows and configuration replies.
module evb_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        desc_valid,
  input  logic [48:0] desc_head,
  input  logic        desc_head_done,
  input  logic [3:0]  desc_head_index,
  input  logic [63:0] rd_data,
  input  logic        m_axis_tready,
  output logic        desc_pop,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast
);

  localparam int SKID_DEPTH = 4;

  // HEADER AND REPLY ROWS
  logic        head_reply;
  logic [6:0]  head_kept;
  logic [63:0] head_row;
  logic        head_row_last;
  assign head_reply = desc_head[48];
  assign head_kept = desc_head[41:35];
  assign head_row = head_reply ? {2'b11, desc_head[25:12], 36'd0, desc_head[11:0]}
                               : {2'b10, desc_head[47:24], 14'd0, desc_head[23:0]};
  assign head_row_last = head_reply | (head_kept == 7'd0);

  // ROW SOURCE
  logic       header_sent;
  logic       has_rows;
  logic [3:0] row_index;
  logic [3:0] row_last;
  logic [2:0] skid_count;
  logic       skid_credit;
  logic       out_valid;
  logic       bypass;
  logic       issue_header;
  logic       issue_row;
  logic       finish_empty;
  logic       head_complete;
  logic       last_row;

  // Every row in flight holds a skid entry from its issue, so a row read
  // from the SRAM always finds its place whatever m_axis_tready does.
  assign skid_credit = skid_count < 3'(SKID_DEPTH);
  assign issue_header = desc_valid & ~header_sent & skid_credit;
  assign issue_row = header_sent & has_rows & desc_head_done & skid_credit;
  assign finish_empty = header_sent & ~has_rows & desc_head_done;
  assign last_row = row_index == row_last;

  // A header row goes straight to the output register when the stream is
  // idle, which keeps the event latency at its planned value.
  assign bypass = issue_header & ~out_valid & (skid_count == 3'd0);

  // An event without rows pops with its header row when its slot is already
  // done. Otherwise it keeps its descriptor until the compactor marks it done,
  // so a late done can never mark the slot of a later event.
  assign head_complete = head_row_last & (head_reply | desc_head_done);
  assign desc_pop = (issue_header & head_complete) | (issue_row & last_row) | finish_empty;
  assign rd_en = issue_row;
  assign rd_addr = {desc_head_index, row_index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_sent <= 1'b0;
      has_rows <= 1'b0;
      row_index <= '0;
      row_last <= '0;
    end else if (issue_header) begin
      header_sent <= ~head_complete;
      has_rows <= ~head_row_last;
      row_index <= '0;
      row_last <= 4'((head_kept - 7'd1) >> 2);
    end else if (issue_row) begin
      header_sent <= ~last_row;
      row_index <= row_index + 4'd1;
    end else if (finish_empty) begin
      header_sent <= 1'b0;
    end
  end

  // SRAM READ PIPE
  // B_DOUT goes into read_data alone because the read access leaves little
  // of the period, and the row reaches its skid entry a cycle later.
  logic        read1_valid;
  logic [1:0]  read1_slot;
  logic        read1_last;
  logic        read2_valid;
  logic [1:0]  read2_slot;
  logic        read2_last;
  logic [63:0] read_data;
  logic [1:0]  skid_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read1_slot <= '0;
      read1_last <= 1'b0;
      read2_valid <= 1'b0;
      read2_slot <= '0;
      read2_last <= 1'b0;
    end else begin
      read1_valid <= issue_row;
      read1_slot <= skid_write;
      read1_last <= last_row;
      read2_valid <= read1_valid;
      read2_slot <= read1_slot;
      read2_last <= read1_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_data <= '0;
    else
      read_data <= rd_data;
  end

  // SKID ENTRIES
  logic [63:0] skid_data [SKID_DEPTH];
  logic        skid_last [SKID_DEPTH];
  logic [SKID_DEPTH-1:0] skid_filled;
  logic [1:0]  skid_read;
  logic        skid_reserve;
  logic        skid_take;
  logic        load;

  assign skid_reserve = (issue_header & ~bypass) | issue_row;

  // OUTPUT REGISTER SLICE
  // m_axis_tready is not registered: it is the load enable of this slice.
  assign load = m_axis_tready | ~out_valid;
  assign skid_take = load & skid_filled[skid_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write <= '0;
      skid_read <= '0;
      skid_count <= '0;
    end else begin
      if (skid_reserve)
        skid_write <= skid_write + 2'd1;
      if (skid_take)
        skid_read <= skid_read + 2'd1;
      if (skid_reserve & ~skid_take)
        skid_count <= skid_count + 3'd1;
      else if (skid_take & ~skid_reserve)
        skid_count <= skid_count - 3'd1;
    end
  end

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    logic header_write;
    logic row_write;
    assign header_write = issue_header & ~bypass & (skid_write == 2'(i));
    assign row_write = read2_valid & (read2_slot == 2'(i));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        skid_data[i] <= '0;
        skid_last[i] <= 1'b0;
        skid_filled[i] <= 1'b0;
      end else begin
        if (header_write) begin
          skid_data[i] <= head_row;
          skid_last[i] <= head_row_last;
        end else if (row_write) begin
          skid_data[i] <= read_data;
          skid_last[i] <= read2_last;
        end
        if (header_write | row_write)
          skid_filled[i] <= 1'b1;
        else if (skid_take & (skid_read == 2'(i)))
          skid_filled[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
    end else if (load) begin
      out_valid <= bypass | skid_filled[skid_read];
      if (bypass) begin
        m_axis_tdata <= head_row;
        m_axis_tlast <= head_row_last;
      end else begin
        m_axis_tdata <= skid_data[skid_read];
        m_axis_tlast <= skid_last[skid_read];
      end
    end
  end

  assign m_axis_tvalid = out_valid;

endmodule
