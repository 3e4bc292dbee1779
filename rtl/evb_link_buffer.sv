// Elastic buffer and read engine for one pair of link lanes in one SRAM.
module evb_link_buffer #(
  parameter int BUF = 0
) (
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        both_rst_n_link,
  input  logic [1:0]  wr_valid,
  input  logic [63:0] wr_data,
  input  logic        link_clear,
  input  logic        link_hold,
  output logic [1:0]  buf_space,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        both_rst_n_core,
  input  logic        core_lane_clear,
  input  logic        core_hold,
  input  logic [15:0] stage_head,     // staging head word per lane
  output logic        fill_valid,
  output logic        fill_lane,
  output logic [7:0]  fill_addr,
  output logic [31:0] fill_data,
  input  logic        test_enable
);

  localparam int STAGE_DEPTH = 8;
  localparam int LANE_WORDS = 128;

  function automatic logic [7:0] to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int i = 6; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // LINK SIDE

  logic        slot;
  logic [1:0]  hold_full;
  logic [31:0] hold_data [2];
  logic [7:0]  write_ptr [2];
  logic [7:0]  write_gray [2];
  logic [7:0]  read_gray_link [2];
  logic [7:0]  read_ptr_link [2];
  logic [7:0]  used_link [2];
  logic [7:0]  read_gray_core [2];

  logic        a_en;
  logic [7:0]  a_addr;
  logic [31:0] a_din;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      slot <= 1'b0;
    end else begin
      slot <= ~slot;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_link_lane
    logic writing;

    assign writing = hold_full[lane] && (slot == lane[0]);

    // holding register
    // A frame's last word can wait here one cycle past its header push, so a
    // lone link reset must not drop it: the core may already have taken the frame.
    always_ff @(posedge link_clk or negedge both_rst_n_link) begin
      if (!both_rst_n_link) begin
        hold_full[lane] <= 1'b0;
        hold_data[lane] <= '0;
      end else if (link_clear) begin
        hold_full[lane] <= 1'b0;
      end else if (wr_valid[lane]) begin
        hold_full[lane] <= 1'b1;
        hold_data[lane] <= wr_data[32*lane +: 32];
      end else if (writing) begin
        hold_full[lane] <= 1'b0;
      end
    end

    // The written pointer survives a lone link reset because the core still
    // finishes retired frames from the SRAM; only the lane clear restarts it.
    always_ff @(posedge link_clk or negedge both_rst_n_link) begin
      if (!both_rst_n_link) begin
        write_ptr[lane]  <= '0;
        write_gray[lane] <= '0;
      end else if (link_clear) begin
        write_ptr[lane]  <= '0;
        write_gray[lane] <= '0;
      end else if (writing) begin
        write_ptr[lane]  <= write_ptr[lane] + 8'd1;
        write_gray[lane] <= to_gray(write_ptr[lane] + 8'd1);
      end
    end

    evb_sync #(.WIDTH(8)) u_read_sync (
      .clk   (link_clk),
      .rst_n (link_rst_n),
      .d     (read_gray_core[lane]),
      .q     (read_gray_link[lane])
    );

    assign read_ptr_link[lane] = from_gray(read_gray_link[lane]);

    // The word in the decoder's output register is counted too, because the
    // single last word of an odd-count frame comes two link cycles after it.
    assign used_link[lane] = write_ptr[lane] - read_ptr_link[lane] + {7'd0, hold_full[lane]}
                             + {7'd0, wr_valid[lane]};

    always_ff @(posedge link_clk or negedge link_rst_n) begin
      if (!link_rst_n) begin
        buf_space[lane] <= 1'b0;
      end else begin
        buf_space[lane] <= !link_hold && !link_clear && (used_link[lane] < 8'(LANE_WORDS));
      end
    end
  end

  // port A, lane 2*BUF in even slots and 2*BUF+1 in odd slots
  assign a_en   = hold_full[slot];
  assign a_addr = {slot, write_ptr[slot][6:0]};
  assign a_din  = hold_data[slot];

  // CORE SIDE

  logic [7:0]  write_gray_core [2];
  logic [7:0]  written [2];
  logic [7:0]  head [2];
  logic [7:0]  fetch_ptr [2];
  logic [7:0]  catch_ptr [2];
  logic [1:0]  eligible;
  logic [1:0]  jump;
  logic [7:0]  jump_to [2];
  logic [7:0]  occupancy [2];
  logic        prefer;
  logic        choose;
  logic        fetch;

  for (genvar lane = 0; lane < 2; lane++) begin : g_core_lane
    logic [7:0] head_gap;
    logic [7:0] written_gap;

    evb_sync #(.WIDTH(8)) u_write_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (write_gray[lane]),
      .q     (write_gray_core[lane])
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        written[lane] <= '0;
        head[lane]    <= '0;
      end else if (core_lane_clear) begin
        written[lane] <= '0;
        head[lane]    <= '0;
      end else begin
        written[lane] <= from_gray(write_gray_core[lane]);
        head[lane]    <= stage_head[8*lane +: 8];
      end
    end

    // fetch decision
    assign head_gap    = head[lane] - fetch_ptr[lane];
    assign written_gap = written[lane] - fetch_ptr[lane];
    assign occupancy[lane] = fetch_ptr[lane] - head[lane];
    // The fetch pointer never runs more than the staging depth ahead of the
    // head, so any larger distance means the head has skipped ahead of it. A
    // skip can reach 137 words (a full ring, the holding register and the
    // staging), more than half the pointer range.
    logic behind;
    assign behind = occupancy[lane] <= 8'(STAGE_DEPTH);
    assign jump[lane]  = !core_hold && !behind && (written_gap != 8'd0);
    assign jump_to[lane] = (head_gap <= written_gap) ? head[lane] : written[lane];
    assign eligible[lane] = !core_hold && behind && (written_gap != 8'd0)
                            && (occupancy[lane] < 8'(STAGE_DEPTH));

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        fetch_ptr[lane] <= '0;
      end else if (core_lane_clear) begin
        fetch_ptr[lane] <= '0;
      end else if (jump[lane]) begin
        fetch_ptr[lane] <= jump_to[lane];
      end else if (fetch && choose == lane[0]) begin
        fetch_ptr[lane] <= fetch_ptr[lane] + 8'd1;
      end
    end

    // The link side frees words by a counter that follows the fetch pointer
    // one word a cycle, so its Gray code never changes by more than one bit.
    // Only a reset of both domains clears it at once: the link side still
    // samples it during a lone core reset.
    always_ff @(posedge core_clk or negedge both_rst_n_core) begin
      if (!both_rst_n_core) begin
        catch_ptr[lane]      <= '0;
        read_gray_core[lane] <= '0;
      end else if (core_lane_clear) begin
        catch_ptr[lane]      <= '0;
        read_gray_core[lane] <= '0;
      end else if (catch_ptr[lane] != fetch_ptr[lane]) begin
        catch_ptr[lane]      <= catch_ptr[lane] + 8'd1;
        read_gray_core[lane] <= to_gray(catch_ptr[lane] + 8'd1);
      end
    end
  end

  // arbitration, fewer staged words first
  always_comb begin
    fetch  = |eligible;
    choose = eligible[1];
    if (&eligible) begin
      if (occupancy[0] == occupancy[1]) begin
        choose = prefer;
      end else begin
        choose = occupancy[1] < occupancy[0];
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prefer <= 1'b0;
    end else if (core_lane_clear) begin
      prefer <= 1'b0;
    end else if (&eligible) begin
      prefer <= ~choose;
    end
  end

  // READ PIPELINE

  logic        b_en;
  logic [7:0]  b_addr;
  logic [31:0] b_dout;
  logic        read_valid;
  logic [8:0]  read_tag;
  logic        sram_valid;
  logic [8:0]  sram_tag;
  logic        dout_valid;
  logic [8:0]  dout_tag;
  logic [31:0] dout_data;
  logic        dout_clk;
  logic        fill_clk;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      b_en       <= 1'b0;
      b_addr     <= '0;
      read_valid <= 1'b0;
      read_tag   <= '0;
      sram_valid <= 1'b0;
      sram_tag   <= '0;
      dout_valid <= 1'b0;
      dout_tag   <= '0;
      fill_valid <= 1'b0;
      fill_lane  <= 1'b0;
      fill_addr  <= '0;
    end else begin
      b_en       <= fetch && !core_lane_clear;
      b_addr     <= {choose, fetch_ptr[choose][6:0]};
      read_valid <= fetch && !core_lane_clear;
      read_tag   <= {choose, fetch_ptr[choose]};
      sram_valid <= read_valid && !core_lane_clear;
      sram_tag   <= read_tag;
      dout_valid <= sram_valid && !core_lane_clear;
      dout_tag   <= sram_tag;
      fill_valid <= dout_valid && !core_lane_clear;
      fill_lane  <= dout_tag[8];
      fill_addr  <= dout_tag[7:0];
    end
  end

  // Nothing may sit between the macro pins and this register: the read
  // access takes most of the period at the slow corner.
  evb_clock_gate u_dout_gate (
    .clk         (core_clk),
    .enable      (sram_valid),
    .test_enable (test_enable),
    .gated_clk   (dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    dout_data <= b_dout;
  end

  evb_clock_gate u_fill_gate (
    .clk         (core_clk),
    .enable      (dout_valid),
    .test_enable (test_enable),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data <= dout_data;
  end

  // SRAM

  evb_sram_2p_256x32 u_sram (
    .a_clk  (link_clk),
    .a_en   (a_en),
    .a_addr (a_addr),
    .a_din  (a_din),
    .a_mask (32'hFFFF_FFFF),
    .b_clk  (core_clk),
    .b_en   (b_en),
    .b_addr (b_addr),
    .b_dout (b_dout)
  );

endmodule
