// Restart and overflow handshakes between the link and core clock domains.
module evb_domain_bridge (
  input  logic link_clk,
  input  logic link_rst_n_sync,
  input  logic both_rst_n_link,
  input  logic link_overflow,
  output logic link_run,
  output logic link_clear,
  output logic link_hold,
  input  logic core_clk,
  input  logic core_rst_n_sync,
  input  logic both_rst_n_core,
  input  logic core_idle,
  input  logic core_empty,
  output logic core_link_down,
  output logic core_lane_clear,
  output logic core_hold,
  output logic core_resync
);

  // FLAGS BETWEEN THE DOMAINS
  // Every flag is a flop of its own, so that no decode glitch reaches a
  // synchronizer. The synchronizers are reset only with both domains, so
  // that a lone reset never hides the other domain's state.
  logic link_request;                           // link side restarts
  logic link_stop;                              // overflow guard holds every lane
  logic core_request;                           // core side asks for a restart
  logic core_ack;                               // core side cleared and holding
  logic core_drained;                           // queues and head buffers empty

  logic link_request_sync;
  logic link_stop_sync;
  logic core_request_sync;
  logic core_ack_sync;
  logic core_drained_sync;

  evb_sync #(
    .WIDTH (2)
  ) u_to_core (
    .clk   (core_clk),
    .rst_n (both_rst_n_core),
    .d     ({link_request, link_stop}),
    .q     ({link_request_sync, link_stop_sync})
  );

  evb_sync #(
    .WIDTH (3)
  ) u_to_link (
    .clk   (link_clk),
    .rst_n (both_rst_n_link),
    .d     ({core_request, core_ack, core_drained}),
    .q     ({core_request_sync, core_ack_sync, core_drained_sync})
  );

  // LINK SIDE
  typedef enum logic [2:0] {
    L_RESTART = 3'd0,                           // wait for the core side to clear
    L_RELEASE = 3'd1,                           // wait for the core side to resume
    L_RUN     = 3'd2,
    L_STOP    = 3'd3,                           // overflow guard, wait for drain
    L_RESUME  = 3'd4                            // wait for the drain flag to fall
  } link_state_t;

  link_state_t link_state;
  link_state_t link_state_next;
  logic [1:0]  settle;
  logic        settle_done;

  // A stopped decoder still pushes its open frame a few cycles later, so the
  // clear and the stop flag wait until that push and its last word are in.
  assign settle_done = settle == 2'd3;

  always_comb begin
    link_state_next = link_state;
    case (link_state)
      L_RESTART: begin
        if (core_ack_sync && settle_done)
          link_state_next = L_RELEASE;
      end
      L_RELEASE: begin
        if (core_request_sync)
          link_state_next = L_RESTART;
        else if (!core_ack_sync)
          link_state_next = L_RUN;
      end
      L_RUN: begin
        if (core_request_sync)
          link_state_next = L_RESTART;
        else if (link_overflow)
          link_state_next = L_STOP;
      end
      L_STOP: begin
        if (core_request_sync)
          link_state_next = L_RESTART;
        else if (core_drained_sync)
          link_state_next = L_RESUME;
      end
      L_RESUME: begin
        if (core_request_sync)
          link_state_next = L_RESTART;
        else if (!core_drained_sync)
          link_state_next = L_RUN;
      end
      default: begin
        link_state_next = L_RESTART;
      end
    endcase
  end

  always_ff @(posedge link_clk or negedge link_rst_n_sync) begin
    if (!link_rst_n_sync) begin
      link_state   <= L_RESTART;
      settle       <= 2'd3;
      link_request <= 1'b1;
      link_stop    <= 1'b0;
      link_run     <= 1'b0;
      link_hold    <= 1'b1;
      link_clear   <= 1'b0;
    end else begin
      link_state   <= link_state_next;
      settle       <= link_run ? 2'd0 : settle + {1'b0, ~settle_done};
      // The request falls one cycle after the clear has taken effect, so the
      // cleared pointers cross ahead of it and the core never resumes on a stale copy.
      link_request <= (link_state_next == L_RESTART) | (link_state == L_RESTART) | link_clear;
      link_stop    <= (link_state_next == L_STOP) & settle_done;
      link_run     <= link_state_next == L_RUN;
      link_hold    <= (link_state_next == L_RESTART) | (link_state_next == L_RELEASE);
      link_clear   <= (link_state == L_RESTART) & (link_state_next == L_RELEASE);
    end
  end

  // CORE SIDE
  typedef enum logic [2:0] {
    C_RESET = 3'd0,                             // wait for the link side to restart
    C_DOWN  = 3'd1,                             // finish retired events, then clear
    C_CLEAR = 3'd2,                             // cleared, wait for the link side
    C_RUN   = 3'd3,
    C_GUARD = 3'd4                              // drained, wait for the stop to end
  } core_state_t;

  core_state_t core_state;
  core_state_t core_state_next;

  always_comb begin
    core_state_next = core_state;
    case (core_state)
      C_RESET: begin
        if (link_request_sync)
          core_state_next = C_DOWN;
      end
      C_DOWN: begin
        if (core_idle)
          core_state_next = C_CLEAR;
      end
      C_CLEAR: begin
        if (!link_request_sync)
          core_state_next = C_RUN;
      end
      C_RUN: begin
        if (link_request_sync)
          core_state_next = C_DOWN;
        else if (link_stop_sync && core_empty)
          core_state_next = C_GUARD;
      end
      C_GUARD: begin
        if (link_request_sync)
          core_state_next = C_DOWN;
        else if (!link_stop_sync)
          core_state_next = C_RUN;
      end
      default: begin
        core_state_next = C_RESET;
      end
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      core_state      <= C_RESET;
      core_request    <= 1'b1;
      core_ack        <= 1'b0;
      core_drained    <= 1'b0;
      core_link_down  <= 1'b0;
      core_hold       <= 1'b1;
      core_lane_clear <= 1'b0;
      core_resync     <= 1'b0;
    end else begin
      core_state      <= core_state_next;
      core_request    <= core_state_next == C_RESET;
      core_ack        <= core_state_next == C_CLEAR;
      core_drained    <= core_state_next == C_GUARD;
      core_link_down  <= (core_state_next == C_DOWN) | (core_state_next == C_CLEAR);
      core_hold       <= (core_state_next == C_RESET) | (core_state_next == C_CLEAR);
      core_lane_clear <= (core_state == C_DOWN) & (core_state_next == C_CLEAR);
      core_resync     <= (core_state == C_RUN) & (core_state_next == C_GUARD);
    end
  end

endmodule
