// ============================================================================
// replay_control.sv  Retry pointers, acknowledge purge and replay
// ============================================================================

module replay_control
  import dll_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic [1:0]        port_mode,
  input  logic [7:0][1:0]   dl_state,
  input  logic [7:0]        lt_l0,
  input  logic [15:0]       cfg_replay_timeout,

  // chunks leaving the LCRC pipeline
  input  logic              c_valid,
  input  logic [2:0]        c_port,
  input  logic              c_valid_ahead,
  input  logic [2:0]        c_port_ahead,
  input  logic              c_sop,
  input  logic              c_eop,
  input  logic              c_nullify,
  input  logic [11:0]       c_seq,
  input  logic [255:0]      c_data,

  // acknowledges received
  input  logic              dl_acknak_valid,
  input  logic [2:0]        dl_acknak_port,
  input  logic [11:0]       dl_acknak_seq,
  input  logic              dl_acknak_nak,
  input  logic [7:0][11:0]  next_transmit_seq,

  // drain status
  input  logic [7:0]        port_in_flight,
  input  logic [7:0]        sequencer_idle,
  input  logic [7:0]        framer_closed,

  // framer feedback
  input  logic              new_take,
  input  logic [2:0]        new_take_port,
  input  logic              new_take_sop,
  input  logic              new_take_eop,
  input  logic              new_take_nullify,
  input  logic              new_take_pair,
  input  logic              replay_take,
  input  logic [2:0]        replay_take_port,
  input  logic              replay_restart,
  input  logic [2:0]        replay_restart_port,

  // read scheduling, three cycles ahead of the framer
  input  logic              send_ahead,
  input  logic [2:0]        send_ahead_port,
  input  logic              send_next,
  input  logic [2:0]        send_next_port,

  // retry buffer
  output logic [255:0]      wr_data,
  output logic              rd_en,
  output logic [9:0]        rd_addr,
  output logic [2:0]        rd_port,
  output logic              wr_en_next,
  output logic [9:0]        wr_addr_next,
  output logic              rd_en_next,
  output logic [9:0]        rd_addr_next,

  // sequence table
  output logic              start_valid,
  output logic [2:0]        start_port,
  output logic [11:0]       start_seq,
  output logic [9:0]        start_ptr,
  output logic              lookup_valid,
  output logic [2:0]        lookup_port,
  output logic [7:0]        lookup_seq,
  input  logic              lookup_grant,
  input  logic              result_valid,
  input  logic [2:0]        result_port,
  input  logic [11:0]       result_seq,
  input  logic [9:0]        result_ptr,

  // to the framer and the ingress
  output logic [7:0]        replay_active,
  output logic [7:0]        replay_drain,
  output logic [7:0][9:0]   replay_expect,
  input  logic [2:0]        query_port,
  output logic              start_block,
  output logic [2:0]        start_limit,

  output logic [7:0]        ev_tx_nak_rcvd,
  output logic [7:0]        ev_tx_replay,
  output logic [7:0]        ev_tx_replay_rollover,
  output logic [7:0]        ev_tx_timeout
);

  // ==========================================================================
  // Regions
  // ==========================================================================

  // 1024 >> port_mode chunks of the retry buffer and 256 >> port_mode
  // sequence table entries belong to each port
  logic [9:0] region_mask;
  logic [7:0] table_mask;

  assign region_mask = 10'h3FF >> port_mode;
  assign table_mask  = 8'hFF >> port_mode;

  // Pointers are offsets within the port's region. The region base is added
  // only at the buffer address, so a flush clears every pointer to zero.
  function automatic logic [9:0] region_base(input logic [1:0] mode, input logic [2:0] port);
    return 10'({7'd0, port} << (4'd10 - {2'd0, mode}));
  endfunction

  function automatic logic [9:0] advance(input logic [9:0] ptr, input logic [9:0] mask);
    return (ptr + 10'd1) & mask;
  endfunction

  // ==========================================================================
  // Per-port state
  // ==========================================================================

  typedef enum logic [1:0] {
    REPLAY_IDLE,
    REPLAY_DRAIN,
    REPLAY_ACTIVE
  } replay_state_t;

  replay_state_t state [8];

  logic [9:0]  write_ptr    [8];
  logic [9:0]  write_start  [8];
  logic [11:0] write_seq    [8];
  logic [11:0] started_next [8];
  logic [9:0]  free_ptr     [8];
  logic [9:0]  sent_ptr     [8];
  logic [9:0]  sent_start   [8];
  logic [9:0]  read_issue   [8];
  logic [9:0]  read_next    [8];
  logic [9:0]  read_end     [8];
  logic [11:0] acked_seq    [8];
  logic [1:0]  replay_num   [8];
  logic [15:0] replay_timer [8];
  logic [7:0]  replay_again;
  logic [7:0]  purge_pending;
  logic [11:0] purge_next   [8];
  logic [7:0]  port_flush;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      port_flush[p]    = (dl_state[p] == DL_INACTIVE);
      replay_active[p] = (state[p] == REPLAY_ACTIVE);
      replay_expect[p] = region_base(port_mode, 3'(p)) | read_next[p];
    end
  end

  // ==========================================================================
  // Writes of new chunks
  // ==========================================================================

  // The write pointer of the next chunk's port is selected a cycle ahead,
  // with this cycle's own write forwarded, so the macro address and bank
  // enables start from a register.
  logic       wr_en;
  logic [9:0] write_ptr_ahead;
  logic [9:0] write_ptr_after;
  logic [9:0] write_ptr_load;

  assign write_ptr_after = (c_eop && c_nullify) ? (c_sop ? write_ptr_ahead : write_start[c_port])
                                                : advance(write_ptr_ahead, region_mask);

  always_comb begin
    if (!rst_n || port_flush[c_port_ahead]) begin
      write_ptr_load = 10'd0;
    end else if (wr_en && (c_port == c_port_ahead)) begin
      write_ptr_load = write_ptr_after;
    end else begin
      write_ptr_load = write_ptr[c_port_ahead];
    end
  end

  always_ff @(posedge core_clk) begin
    write_ptr_ahead <= write_ptr_load;
  end

  assign wr_en   = c_valid && !port_flush[c_port];
  assign wr_data = c_data;

  // write of the next cycle, for the bank registers
  // A chunk enabled here and then flushed is written into a region that the
  // flush has just emptied, which is harmless. port_mode is not taken a
  // cycle early. It changes only while every port is flushed, when no bank
  // is enabled.
  assign wr_en_next   = rst_n && c_valid_ahead && !port_flush[c_port_ahead];
  assign wr_addr_next = region_base(port_mode, c_port_ahead) | write_ptr_load;

  assign start_valid = wr_en && c_sop;
  assign start_port  = c_port;
  assign start_seq   = c_seq;
  assign start_ptr   = write_ptr_ahead;

  // ==========================================================================
  // Acknowledge check
  // ==========================================================================

  // Acknowledges arrive late from the DLLP decoder, so they are registered
  // here and acted on one cycle later.
  logic        ack_valid;
  logic [2:0]  ack_port;
  logic [11:0] ack_seq;
  logic        ack_nak;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= dl_acknak_valid;
    end
  end

  // The port's counters are read with the acknowledge. A repeated port
  // takes the value that the current acknowledge writes.
  logic [11:0] ack_sent;
  logic [11:0] ack_acked;
  logic [11:0] ack_behind;
  logic [11:0] ack_ahead;
  logic        ack_in_range;
  logic        ack_progress;

  always_ff @(posedge core_clk) begin
    ack_port <= dl_acknak_port;
    ack_seq  <= dl_acknak_seq;
    ack_nak  <= dl_acknak_nak;
    ack_sent <= next_transmit_seq[dl_acknak_port];
    if (!rst_n || port_flush[dl_acknak_port]) begin
      ack_acked <= 12'hFFF;
    end else if (ack_progress && (ack_port == dl_acknak_port)) begin
      ack_acked <= ack_seq;
    end else begin
      ack_acked <= acked_seq[dl_acknak_port];
    end
  end

  // last sent less the acknowledged number, as (sent - 1) - seq
  assign ack_behind    = ack_sent + ~ack_seq;
  assign ack_ahead     = ack_seq - ack_acked;
  assign ack_in_range  = ack_valid && !port_flush[ack_port] && (ack_behind < 12'd2048);
  assign ack_progress  = ack_in_range && (ack_ahead != 12'd0) && !ack_ahead[11];

  // ==========================================================================
  // Purge engine, in the slots of each port
  // ==========================================================================

  // A pending acknowledge is served only in the slots of its own port at the
  // LCRC output, and a table read only in such a slot without a TLP start.
  // Each port then pays for its purges with its own slots, and a port held
  // off by its full retry region always leaves such a slot.
  logic [2:0]  purge_port;
  logic        purge_found;
  logic [11:0] purge_target;
  logic        purge_direct;
  logic        purge_busy;

  assign purge_port  = c_port;
  assign purge_found = purge_pending[purge_port];

  // the port's last read has not yet moved its free pointer
  assign purge_busy = result_valid && (result_port == purge_port);

  // The end of TLP n is the start of TLP n+1. When n+1 has not started,
  // everything written so far is acknowledged. Every port compares its own
  // target, so the pick selects only the result.
  logic [7:0] purge_ends;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      purge_ends[p] = (purge_next[p] == started_next[p]);
    end
  end

  assign purge_target = purge_next[purge_port];
  assign purge_direct = purge_found && !purge_busy && purge_ends[purge_port];
  assign lookup_valid = purge_found && !purge_busy && !purge_direct;
  assign lookup_port  = purge_port;
  assign lookup_seq   = purge_target[7:0] & table_mask;

  logic        purge_clear;
  logic [11:0] purge_target_q;

  always_ff @(posedge core_clk) begin
    purge_target_q <= purge_target;
  end

  assign purge_clear = purge_direct || lookup_grant;

  // ==========================================================================
  // Replay read scheduling
  // ==========================================================================

  // Every port forms its own read request and next pointer, so the slot's
  // port selects only results.
  logic [7:0] issue_ready;
  logic [9:0] issue_step [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      issue_ready[p] = (state[p] == REPLAY_ACTIVE) && (read_issue[p] != read_end[p]);
      issue_step[p]  = advance(read_issue[p], region_mask);
    end
  end

  assign rd_port = send_ahead_port;
  assign rd_addr = region_base(port_mode, send_ahead_port) | read_issue[send_ahead_port];
  assign rd_en   = send_ahead && issue_ready[send_ahead_port];

  // ==========================================================================
  // State update
  // ==========================================================================

  // The write pointer of every port is stepped in parallel. The others take
  // one increment per pointer kind, for the port that moves it this cycle.
  logic [9:0] write_step [8];
  logic [9:0] sent_step;
  logic [9:0] sent_pair_step;
  logic [9:0] next_step;
  logic [2:0] timer_port;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      write_step[p] = advance(write_ptr[p], region_mask);
    end
  end

  assign sent_step      = advance(sent_ptr[new_take_port], region_mask);
  assign sent_pair_step = (sent_ptr[new_take_port] + 10'd2) & region_mask;
  assign next_step      = advance(read_next[replay_take_port], region_mask);

  // The timers are compared with the timeout one port per cycle, which
  // delays a timeout by at most seven cycles.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      timer_port <= 3'd0;
    end else begin
      timer_port <= timer_port + 3'd1;
    end
  end

  logic [7:0] start_replay;
  logic [7:0] timeout_hit;
  logic [7:0] nak_hit;
  logic [7:0] replay_done;
  logic [7:0] purge_idle;
  logic [7:0] unacked;
  logic [1:0] replay_base [8];
  logic [7:0] timer_over;
  logic [7:0] drain_ready;

  // A Nak that arrives while a replay is being sent is kept and answered by
  // a new replay as soon as that one ends, because the partner drops every
  // TLP after the one it rejected. Out of L0 the timer is held and cannot
  // expire, and a port with unacknowledged TLPs waits in the drain, whether
  // it was idle or replaying, so that it replays from the oldest of them
  // once back in L0. The partner may have lost the tail of the old stream,
  // and its Nak for a cut TLP is lost with the receive stream.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      unacked[p]      = (free_ptr[p] != sent_ptr[p]);
      timer_over[p]   = (replay_timer[p] >= cfg_replay_timeout);
      timeout_hit[p]  = (p == int'(timer_port)) && (state[p] == REPLAY_IDLE) && unacked[p] && lt_l0[p]
                     && (cfg_replay_timeout != 16'd0) && timer_over[p];
      nak_hit[p]      = ack_in_range && ack_nak && (int'(ack_port) == p);
      replay_done[p]  = (state[p] == REPLAY_ACTIVE) && (read_next[p] == read_end[p]) && framer_closed[p];
      purge_idle[p]   = !purge_pending[p] && !(result_valid && (int'(result_port) == p));
      drain_ready[p]  = !port_in_flight[p] && sequencer_idle[p] && framer_closed[p] && purge_idle[p] && lt_l0[p];
      start_replay[p] = ((state[p] == REPLAY_IDLE) && (timeout_hit[p] || nak_hit[p]))
                     || (replay_done[p] && (replay_again[p] || nak_hit[p]));
      replay_base[p]  = (ack_progress && (int'(ack_port) == p)) ? 2'd0 : replay_num[p];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_n || port_flush[p]) begin
        write_ptr[p]     <= 10'd0;
        write_start[p]   <= 10'd0;
        write_seq[p]     <= 12'd0;
        started_next[p]  <= 12'd0;
        free_ptr[p]      <= 10'd0;
        sent_ptr[p]      <= 10'd0;
        sent_start[p]    <= 10'd0;
        read_next[p]     <= 10'd0;
        acked_seq[p]     <= 12'hFFF;
        replay_num[p]    <= 2'd0;
        replay_timer[p]  <= 16'd0;
        replay_again[p]  <= 1'b0;
        purge_pending[p] <= 1'b0;
        purge_next[p]    <= 12'd0;
      end else begin

        // chunk writes, with rollback of a nullified TLP
        if (wr_en && (int'(c_port) == p)) begin
          if (c_sop) begin
            write_start[p]  <= write_ptr[p];
            write_seq[p]    <= c_seq;
            started_next[p] <= c_seq + 12'd1;
          end
          if (c_eop && c_nullify) begin
            write_ptr[p]    <= c_sop ? write_ptr[p] : write_start[p];
            started_next[p] <= c_sop ? c_seq : write_seq[p];
          end else begin
            write_ptr[p] <= write_step[p];
          end
        end

        // chunks handed to the link
        // A paired take ends a TLP that is not nullified and starts the next.
        if (new_take && new_take_pair && (int'(new_take_port) == p)) begin
          sent_start[p] <= sent_step;
          sent_ptr[p]   <= sent_pair_step;
        end else if (new_take && (int'(new_take_port) == p)) begin
          if (new_take_sop) begin
            sent_start[p] <= sent_ptr[p];
          end
          if (new_take_eop && new_take_nullify) begin
            sent_ptr[p] <= new_take_sop ? sent_ptr[p] : sent_start[p];
          end else begin
            sent_ptr[p] <= sent_step;
          end
        end

        // acknowledge
        if (ack_progress && (int'(ack_port) == p)) begin
          acked_seq[p]     <= ack_seq;
          purge_pending[p] <= 1'b1;
          purge_next[p]    <= ack_seq + 12'd1;
          replay_num[p]    <= 2'd0;
        end else if (purge_clear && (int'(purge_port) == p)) begin
          purge_pending[p] <= 1'b0;
        end
        if (purge_direct && (int'(purge_port) == p)) begin
          free_ptr[p] <= write_ptr[p];
        end
        if (result_valid && (int'(result_port) == p) && (result_seq == purge_target_q)) begin
          free_ptr[p] <= result_ptr;
        end

        // replay timer
        if (ack_progress && (int'(ack_port) == p)) begin
          replay_timer[p] <= 16'd0;
        end else if (state[p] != REPLAY_IDLE || !unacked[p] || start_replay[p]) begin
          replay_timer[p] <= 16'd0;
        end else if (lt_l0[p] && (replay_timer[p] != 16'hFFFF)) begin
          replay_timer[p] <= replay_timer[p] + 16'd1;
        end

        // replay sequence
        case (state[p])
          REPLAY_IDLE: begin
            if (start_replay[p]) begin
              replay_num[p] <= replay_base[p] + 2'd1;
            end
          end
          REPLAY_DRAIN: begin
            // A Nak's replay waits until its own purge has moved the free
            // pointer, so it starts at the oldest TLP still unacknowledged.
            if (drain_ready[p]) begin
              read_next[p] <= free_ptr[p];
            end
          end
          REPLAY_ACTIVE: begin
            if (start_replay[p]) begin
              replay_num[p]   <= replay_base[p] + 2'd1;
              replay_again[p] <= 1'b0;
            end else if (!replay_done[p] && nak_hit[p]) begin
              replay_again[p] <= 1'b1;
            end
          end
          default: ;
        endcase

        if (replay_take && (int'(replay_take_port) == p)) begin
          read_next[p] <= next_step;
        end
      end
    end
  end

  // ==========================================================================
  // Replay state and read pointers of the next cycle
  // ==========================================================================

  // These are kept apart from the other per-port state, so that the read of
  // the next slot can be registered at each retry bank.
  replay_state_t state_next      [8];
  logic [9:0]    read_issue_held [8];
  logic [9:0]    read_issue_next [8];
  logic [9:0]    read_end_next   [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      state_next[p]      = state[p];
      read_issue_held[p] = read_issue[p];
      read_issue_next[p] = read_issue[p];
      read_end_next[p]   = read_end[p];
      if (!rst_n || port_flush[p]) begin
        state_next[p]      = REPLAY_IDLE;
        read_issue_held[p] = 10'd0;
        read_issue_next[p] = 10'd0;
        read_end_next[p]   = 10'd0;
      end else begin
        case (state[p])
          REPLAY_IDLE: begin
            if (start_replay[p] || (!lt_l0[p] && unacked[p])) begin
              state_next[p] = REPLAY_DRAIN;
            end
          end
          REPLAY_DRAIN: begin
            if (drain_ready[p]) begin
              if (free_ptr[p] == sent_ptr[p]) begin
                state_next[p] = REPLAY_IDLE;
              end else begin
                state_next[p] = REPLAY_ACTIVE;
              end
              read_issue_held[p] = free_ptr[p];
              read_end_next[p]   = sent_ptr[p];
            end
          end
          REPLAY_ACTIVE: begin
            if (start_replay[p]) begin
              state_next[p] = REPLAY_DRAIN;
            end else if (replay_done[p]) begin
              state_next[p] = REPLAY_IDLE;
            end else if (!lt_l0[p]) begin
              state_next[p] = REPLAY_DRAIN;
            end
          end
          default: begin
            state_next[p] = REPLAY_IDLE;
          end
        endcase
        read_issue_next[p] = read_issue_held[p];
        if (send_ahead && issue_ready[p] && (int'(send_ahead_port) == p)) begin
          read_issue_next[p] = issue_step[p];
        end
        if (replay_restart && (int'(replay_restart_port) == p)) begin
          read_issue_next[p] = read_next[p];
        end
      end
    end
  end

  // The drain flag is a register of its own, so the framer's take does not
  // wait for the state decode.
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      state[p]        <= state_next[p];
      replay_drain[p] <= (state_next[p] == REPLAY_DRAIN);
      read_issue[p]   <= read_issue_next[p];
      read_end[p]     <= read_end_next[p];
    end
  end

  // read of the next slot, for the bank registers
  // The framer's restart and this slot's read step arrive late in the cycle.
  // The request is therefore formed for each pointer that the next slot's
  // port can take, and those two terms only select among the results. The
  // enable is selected in AND-OR form because synthesis merges the three
  // compares into one behind a mux when the selection is a mux.
  logic       slot_live;
  logic       slot_active;
  logic       slot_stepped;
  logic       slot_restarted;
  logic [9:0] slot_end;
  logic       ready_if_held;
  logic       ready_if_stepped;
  logic       ready_if_restarted;
  logic [9:0] slot_issue;

  assign slot_live      = rst_n && !port_flush[send_next_port];
  assign slot_active    = (state_next[send_next_port] == REPLAY_ACTIVE);
  assign slot_end       = read_end_next[send_next_port];
  assign slot_stepped   = slot_live && issue_ready[send_next_port] && send_ahead && (send_ahead_port == send_next_port);
  assign slot_restarted = slot_live && replay_restart && (replay_restart_port == send_next_port);

  assign ready_if_held      = slot_active && (read_issue_held[send_next_port] != slot_end);
  assign ready_if_stepped   = slot_active && (issue_step[send_next_port] != slot_end);
  assign ready_if_restarted = slot_active && (read_next[send_next_port] != slot_end);

  assign rd_en_next = send_next && ((slot_restarted && ready_if_restarted)
                                 || (!slot_restarted && slot_stepped && ready_if_stepped)
                                 || (!slot_restarted && !slot_stepped && ready_if_held));

  always_comb begin
    if (slot_restarted) begin
      slot_issue = read_next[send_next_port];
    end else if (slot_stepped) begin
      slot_issue = issue_step[send_next_port];
    end else begin
      slot_issue = read_issue_held[send_next_port];
    end
  end

  assign rd_addr_next = region_base(port_mode, send_next_port) | slot_issue;

  // ==========================================================================
  // New TLPs wait at a TLP boundary
  // ==========================================================================

  // The sequence number of an admitted TLP is counted two cycles after its
  // start at the pins, so the ingress selects among the limits for zero, one
  // or two starts still on the way.
  logic [11:0] outstanding;
  logic [9:0]  region_used;
  logic [8:0]  table_share;

  assign table_share = 9'h100 >> port_mode;
  assign outstanding = next_transmit_seq[query_port] - acked_seq[query_port] - 12'd1;
  assign region_used = (write_ptr[query_port] - free_ptr[query_port]) & region_mask;
  assign start_block = (state[query_port] != REPLAY_IDLE)
                    || (region_used >= region_mask - 10'd32);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      start_limit[k] = (outstanding >= 12'(table_share - 9'(k)));
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ev_tx_nak_rcvd        <= 8'd0;
      ev_tx_replay          <= 8'd0;
      ev_tx_replay_rollover <= 8'd0;
      ev_tx_timeout         <= 8'd0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        ev_tx_nak_rcvd[p]        <= ack_in_range && ack_nak && (int'(ack_port) == p);
        ev_tx_replay[p]          <= start_replay[p];
        ev_tx_replay_rollover[p] <= start_replay[p] && (replay_base[p] == 2'd3);
        ev_tx_timeout[p]         <= timeout_hit[p];
      end
    end
  end

endmodule
