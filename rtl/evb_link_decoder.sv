// Frame decoder of one link lane with cluster packing and header push.
module evb_link_decoder #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] link_data,
  input  logic        link_valid,
  input  logic        run,
  input  logic        hq_space,
  input  logic        buf_space,
  input  logic        cfg_space,
  output logic        wr_valid,
  output logic [31:0] wr_data,
  output logic        hq_push,
  output logic [12:0] hq_entry,
  output logic        hq_overflow,
  output logic        cfg_push,
  output logic [25:0] cfg_entry
);

  typedef enum logic [1:0] {
    S_HUNT    = 2'd0,                           // outside a frame
    S_PENDING = 2'd1,                           // event header waits for admission
    S_EVENT   = 2'd2,                           // event frame open
    S_CONFIG  = 2'd3                            // configuration header taken
  } state_t;

  // INPUT REGISTER
  logic        in_valid;
  logic [15:0] in_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_word  <= '0;
    end else begin
      in_valid <= link_valid;
      in_word  <= link_data;
    end
  end

  // FRAME STATE
  state_t      state;
  logic [12:0] fields;                          // header bits [13:1]
  logic [5:0]  received;
  logic [5:0]  written;
  logic        half_valid;
  logic [14:0] half_cluster;
  logic        close_valid;
  logic [12:0] close_entry;
  logic        dropped;

  logic [5:0] frame_count;
  assign frame_count = fields[6:1];

  logic is_header;
  logic is_cluster;
  logic parity_good;
  logic config_type;
  logic header_zero;
  assign is_header   = in_valid & in_word[15];
  assign is_cluster  = in_valid & ~in_word[15];
  assign parity_good = ~^in_word;
  assign config_type = in_word[14];
  assign header_zero = in_word[7:2] == 6'd0;

  // Configuration frames are legal on lane 0 alone
  logic config_lane;
  assign config_lane = LANE == 0;

  // NEXT STATE
  state_t      state_next;
  logic [12:0] fields_next;
  logic [5:0]  received_next;
  logic [5:0]  written_next;
  logic        half_valid_next;
  logic [14:0] half_next;
  logic        dropped_next;
  logic        word_valid;
  logic [31:0] word_data;
  logic        close_now;
  logic [12:0] close_next;
  logic        overflow_now;
  logic        config_now;
  state_t      active;
  logic [5:0]  written_final;
  logic        frame_closing;
  logic        empty_frame;

  always_comb begin
    state_next      = state;
    fields_next     = fields;
    received_next   = received;
    written_next    = written;
    half_valid_next = half_valid;
    half_next       = half_cluster;
    dropped_next    = dropped;
    word_valid      = 1'b0;
    word_data       = {1'b0, 15'd0, 1'b1, half_cluster};
    close_now       = 1'b0;
    overflow_now    = 1'b0;
    config_now      = 1'b0;
    active          = state;
    written_final   = written;
    frame_closing   = 1'b0;
    empty_frame     = 1'b0;

    if (!run) begin
      // Stopped lane: an open frame is pushed with what it has written. The
      // odd cluster is dropped, because a half word here could follow the
      // previous word by fewer than four cycles.
      state_next      = S_HUNT;
      half_valid_next = 1'b0;
      close_now       = state == S_EVENT;
    end else begin

      // Admission of a waiting header
      if (state == S_PENDING && !close_valid) begin
        if (hq_space) begin
          active = S_EVENT;
          if (frame_count == 6'd0) begin
            close_now  = 1'b1;
            active     = S_HUNT;
            state_next = S_HUNT;
          end else begin
            state_next = S_EVENT;
          end
        end else begin
          overflow_now = 1'b1;
          active       = S_HUNT;
          state_next   = S_HUNT;
        end
      end

      // Cluster words
      if (is_cluster) begin
        case (active)
          S_EVENT: begin
            received_next = received + 6'd1;
            frame_closing = received_next == frame_count;
            if (half_valid) begin
              word_valid      = buf_space;
              word_data       = {1'b1, in_word[14:0], 1'b1, half_cluster};
              written_final   = written + (buf_space ? 6'd2 : 6'd0);
              half_valid_next = 1'b0;
            end else if (frame_closing) begin
              word_valid    = buf_space;
              word_data     = {1'b0, 15'd0, 1'b1, in_word[14:0]};
              written_final = written + (buf_space ? 6'd1 : 6'd0);
            end else begin
              half_valid_next = 1'b1;
              half_next       = in_word[14:0];
            end
            written_next = written_final;
            if (frame_closing) begin
              close_now       = 1'b1;
              half_valid_next = 1'b0;
              state_next      = S_HUNT;
            end
          end
          S_CONFIG: begin
            config_now   = in_word[14:12] == 3'd0;
            dropped_next = dropped & ~config_now;
            state_next   = S_HUNT;
          end
          default: begin
          end
        endcase
      end

      // Header words
      if (is_header) begin

        // Close what is open
        if (active == S_EVENT) begin
          if (half_valid) begin
            word_valid    = buf_space;
            written_final = written + (buf_space ? 6'd1 : 6'd0);
          end
          close_now       = 1'b1;
          half_valid_next = 1'b0;
        end

        // Start the next frame
        state_next    = S_HUNT;
        fields_next   = in_word[13:1];
        received_next = 6'd0;
        written_next  = 6'd0;
        if (parity_good && !config_type) begin
          if (close_now || close_valid) begin
            state_next = S_PENDING;
          end else if (!hq_space) begin
            overflow_now = 1'b1;
          end else if (header_zero) begin
            close_now   = 1'b1;
            empty_frame = 1'b1;
          end else begin
            state_next = S_EVENT;
          end
        end else if (parity_good && config_lane) begin
          if (cfg_space)
            state_next = S_CONFIG;
          else
            dropped_next = 1'b1;
        end
      end
    end

    // An event header with no clusters closes in its own decode cycle
    if (empty_frame)
      close_next = {in_word[13:8], 6'd0, in_word[1]};
    else
      close_next = {fields[12:7], written_final, fields[0] | (written_final != frame_count)};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= S_HUNT;
      fields       <= '0;
      received     <= '0;
      written      <= '0;
      half_valid   <= 1'b0;
      half_cluster <= '0;
      dropped      <= 1'b0;
    end else begin
      state        <= state_next;
      fields       <= fields_next;
      received     <= received_next;
      written      <= written_next;
      half_valid   <= half_valid_next;
      half_cluster <= half_next;
      dropped      <= dropped_next & config_lane;
    end
  end

  // PUSH PIPELINE
  // The close register and the push register put the queue write exactly
  // three edges after the edge that takes the last word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      close_entry <= '0;
      hq_push     <= 1'b0;
      hq_entry    <= '0;
      hq_overflow <= 1'b0;
    end else begin
      close_valid <= close_now;
      close_entry <= close_next;
      hq_push     <= close_valid;
      hq_entry    <= close_entry;
      hq_overflow <= overflow_now;
    end
  end

  // BUFFER WORDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_data  <= '0;
    end else begin
      wr_valid <= word_valid;
      wr_data  <= word_data;
    end
  end

  // CONFIGURATION ACCESSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_push  <= 1'b0;
      cfg_entry <= '0;
    end else begin
      cfg_push  <= config_now & config_lane;
      cfg_entry <= config_lane ? {dropped, fields, in_word[11:0]} : 26'd0;
    end
  end

endmodule
