// ============================================================================
// tx_block_schedule.sv  Block schedule and lane buffer model
// ============================================================================

module tx_block_schedule
  import dll_pkg::*;
(
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic [1:0]       port_mode,
  input  logic [7:0]       lt_l0,
  input  logic [7:0][2:0]  lt_tx_os,
  input  logic [9:0]       cfg_skp_interval,
  input  logic [7:0]       room_wait,

  // port of the framer slot three cycles ahead, and of the slot after it
  input  logic [2:0]       ahead_port,
  output logic             send_ahead,
  input  logic [2:0]       next_port,
  output logic             send_next,

  // framer slot, delayed to the framer cycle
  output logic             f_send,
  output logic             f_mark_here,
  output logic [6:0]       f_room,
  output logic [6:0]       f_room_ahead,
  output logic             f_stream,

  // lane controls, registered
  output logic             txb_frame,
  output logic [7:0][2:0]  os_tx_type,
  output logic [7:0]       lt_ts_sent,
  output logic [7:0]       lt_sds_sent
);

  // The model describes the lane cycle in which a beat decided now enters its
  // lane buffer: the framer sends it three cycles later and the lane takes it
  // four cycles after that. The lane controls are delayed by three cycles to
  // match the partition pins. Block types are decided LOOKAHEAD blocks ahead,
  // so the framer knows where a run of data blocks ends before it writes the
  // words in front of the end, even for a TLP of 72 DWs in x1.
  localparam int LOOKAHEAD = 28;

  // A mark is pushed only this far ahead of the written stream (DW), so that
  // no packet started before it can cross it: the longest packet (72 DW),
  // the beat it starts in and the beat sent in the decision cycle.
  localparam logic [11:0] MARK_LEAD = 12'd88;

  logic [4:0]  ports;
  logic [11:0] block_dw;

  assign ports    = 5'd1 << port_mode;
  assign block_dw = 12'd32 >> port_mode;

  // ==========================================================================
  // Frame and block counters
  // ==========================================================================

  logic [6:0] frame_cycle;
  logic [6:0] frame_next;
  logic       block_next;
  logic [5:0] block_index;
  logic [5:0] block_new;
  logic [5:0] block_decide;

  assign frame_next   = (frame_cycle == 7'd64) ? 7'd0 : frame_cycle + 7'd1;
  assign block_next   = (frame_next != 7'd64) && (frame_next[1:0] == 2'd0);
  assign block_new    = block_index + 6'd1;
  assign block_decide = block_new + 6'(LOOKAHEAD);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frame_cycle <= 7'd0;
      block_index <= 6'd0;
    end else begin
      frame_cycle <= frame_next;
      if (block_next) begin
        block_index <= block_new;
      end
    end
  end

  // ==========================================================================
  // SKP schedule
  // ==========================================================================

  logic [9:0]           skp_count;
  logic                 skp_due;
  logic                 skp_hold;
  logic                 skp_decide;
  logic                 skp_far;
  logic                 skp_short;
  logic [LOOKAHEAD-1:0] skp_line;
  logic                 skp_now;

  // A decision waits while a port in a stream has no free mark entry, too
  // little data since its last ordered set or too short a lead for its mark,
  // because every SKP in a stream needs its own EDS. The last two arise only
  // in the first blocks of a stream, and a stream starts only while the next
  // SKP is at least LOOKAHEAD blocks away. Only an interval of LOOKAHEAD
  // blocks or less therefore makes a decision wait.
  assign skp_due    = (cfg_skp_interval != 10'd0) && (skp_count == 10'd0);
  assign skp_decide = block_next && skp_due && !skp_hold;
  assign skp_now    = block_next && skp_line[LOOKAHEAD-1];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      skp_count <= 10'd0;
      skp_line  <= '0;
    end else if (block_next) begin
      if (skp_decide) begin
        skp_count <= cfg_skp_interval - 10'd1;
      end else if (!skp_due) begin
        skp_count <= skp_count - 10'd1;
      end
      skp_line <= {skp_line[LOOKAHEAD-2:0], skp_decide};
    end
  end

  // The count moves only on a block, so the flag is current at the next one.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      skp_far   <= 1'b0;
      skp_short <= 1'b0;
    end else begin
      skp_far   <= (cfg_skp_interval <= 10'(LOOKAHEAD)) || (skp_count >= 10'(LOOKAHEAD));
      skp_short <= (cfg_skp_interval <= 10'(LOOKAHEAD));
    end
  end

  // ==========================================================================
  // Per-port stream state
  // ==========================================================================

  logic [7:0]  stream_decided;
  logic [7:0]  stream_write;
  logic [7:0]  in_stream;
  logic [7:0]  data_block;
  logic [7:0]  change_pending;
  logic [7:0]  change_enter;
  logic [5:0]  change_block [8];
  logic [7:0]  mark_valid;
  logic [7:0]  mark_exit;
  logic [11:0] mark_distance  [8];
  logic [7:0]  later_valid;
  logic [7:0]  later_exit;
  logic [11:0] later_distance [8];
  logic [1:0]  data_since_os [8];
  logic [7:0]  data_enough;
  logic [11:0] sched_dw     [8];
  logic [11:0] written_dw   [8];
  logic [4:0]  fill         [8];
  logic [2:0]  block_type   [8];
  logic [2:0]  last_os      [8];
  logic [4:0]  ts_count     [8];
  logic [7:0]  eieos_due;

  logic [7:0]  enter_ok;
  logic [7:0]  exit_ok;
  logic [7:0]  change_now;
  logic [7:0]  decide_exit;
  logic [7:0]  decide_enter;
  logic [7:0]  decide_data;
  logic [7:0]  mark_push;
  logic [7:0]  mark_pop;
  logic [7:0]  lead_short;
  logic [7:0]  leave_stream;
  logic [7:0]  port_down;
  logic [7:0]  enter_cancel;
  logic [7:0]  training_restart;
  logic [7:0]  eieos_now;

  // A port in detect has its lanes held in reset, so its stream state and
  // lane buffer model are cleared with them. A start that is decided but
  // not yet sent when the port returns to training is dropped before its
  // SDS. The beats already written for it stay in the lane buffer and lead
  // the next stream as IDL.
  // Beats sent just before a disable reach the lanes inside their reset only
  // if the port stays in detect for 5 cycles or more. Clearing and setting
  // LINK_ENABLE takes two register writes, which is far longer.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      enter_ok[p]         = (p < int'(ports)) && !lt_l0[p] && (lt_tx_os[p] == OS_NONE) && (last_os[p] == OS_TS2);
      exit_ok[p]          = !lt_l0[p] && (lt_tx_os[p] != OS_NONE);
      port_down[p]        = (lt_tx_os[p] == OS_EIOS);
      enter_cancel[p]     = change_pending[p] && change_enter[p] && exit_ok[p];
      training_restart[p] = (lt_tx_os[p] == OS_TS1) && (last_os[p] != OS_TS1);
      change_now[p]       = block_next && change_pending[p] && (change_block[p] == block_new) && !enter_cancel[p];
    end
  end

  // An EIEOS opens every new training, unless no TS has followed the last
  // one yet.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      eieos_now[p] = eieos_due[p] || (training_restart[p] && (ts_count[p] != 5'd0));
    end
  end

  // Two marks of a port are kept at least one beat apart, so a beat never
  // needs two EDS. This takes two data blocks in x1.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      data_enough[p] = (data_since_os[p] == 2'd2) || ((port_mode != 2'd3) && (data_since_os[p] != 2'd0));
    end
  end

  // decisions for the block LOOKAHEAD blocks ahead
  // At an interval of LOOKAHEAD blocks or less a SKP mark is pending in
  // nearly every block, so a SKP also waits while a port must leave its
  // stream. Its exit then takes the mark entry that frees first.
  // The room between two SKP marks is then shorter than the longest TLP in
  // x1, so a SKP also waits while the framer holds a port's packet start
  // back for room. The packet starts once the marks already set have
  // passed, and the next mark leads it by MARK_LEAD.
  assign skp_hold = |(stream_decided & (~data_enough | later_valid | lead_short
                                        | ((leave_stream | room_wait) & {8{skp_short}})));

  // An exit mark must fall on a beat boundary, so no word is left in a lane
  // buffer behind it.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      decide_exit[p]  = block_next && !skp_decide && stream_decided[p] && leave_stream[p] && !change_pending[p]
                     && data_enough[p] && !later_valid[p] && !lead_short[p] && (sched_dw[p][2:0] == 3'd0);
      decide_enter[p] = block_next && !skp_decide && !stream_decided[p] && enter_ok[p] && !change_pending[p]
                     && !mark_valid[p] && skp_far;
      decide_data[p]  = block_next && !skp_decide && stream_decided[p] && !decide_exit[p];
      mark_push[p]    = (skp_decide && stream_decided[p]) || decide_exit[p];
    end
  end

  // exit request, held until the exit is decided even if the port trains
  // back to SDS meanwhile
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_n || port_down[p] || enter_cancel[p] || decide_exit[p]) begin
        leave_stream[p] <= 1'b0;
      end else if (stream_decided[p] && exit_ok[p]) begin
        leave_stream[p] <= 1'b1;
      end
    end
  end

  // send decision for the slot three cycles ahead
  // Beats are sent only from the decision to start a data stream to the end
  // mark of that stream, so a lane buffer holds nothing but IDL while its
  // port trains.
  // Every port's decision is formed in parallel and the slot's port picks
  // one, so the per-port updates see only their own decision.
  logic [7:0]  port_send;
  logic [7:0]  port_mark_here;
  logic [6:0]  port_room     [8];
  logic [11:0] sched_distance [8];
  logic [11:0] written_step   [8];
  logic [7:0]  ahead_here;
  logic        mark_here;
  logic [6:0]  room;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      ahead_here[p]     = (p == int'(ahead_port));
      port_send[p]      = stream_write[p] && ({1'b0, fill[p]} <= {1'b0, ports});
      sched_distance[p] = sched_dw[p] - written_dw[p];
      written_step[p]   = (ahead_here[p] && port_send[p]) ? 12'd8 : 12'd0;
      port_mark_here[p] = mark_valid[p] && (mark_distance[p] != 12'd0) && (mark_distance[p] <= 12'd8);
      mark_pop[p]       = ahead_here[p] && port_send[p] && port_mark_here[p];
      if (!mark_valid[p]) begin
        port_room[p] = 7'd127;
      end else if (mark_distance[p] == 12'd0) begin
        port_room[p] = 7'd0;
      end else if (mark_distance[p] > 12'd127) begin
        port_room[p] = 7'd127;
      end else begin
        port_room[p] = 7'(mark_distance[p] - 12'd1);
      end
    end
  end

  // lead of the decided stream over the written one
  // At a stream start the written stream is two beats ahead of the decided
  // one, which in x1 needs 27 blocks to gain a mark's lead. The flag is
  // registered off the decision path and counts this cycle's beat.
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      logic [11:0] lead;
      lead = sched_distance[p] - written_step[p];
      if (!rst_n || port_down[p]) begin
        lead_short[p] <= 1'b1;
      end else begin
        lead_short[p] <= lead[11] || (lead < MARK_LEAD);
      end
    end
  end

  assign send_ahead = port_send[ahead_port];
  assign mark_here  = port_mark_here[ahead_port];
  assign room       = port_room[ahead_port];

  // send decision of the next slot
  // The lane buffer model and the stream flag are stepped here, so that the
  // decision of the slot after this one can be registered at each retry bank.
  logic [7:0]  lane_drain;
  logic [4:0]  fill_next    [8];
  logic [7:0]  stream_write_next;
  logic [7:0]  fits_if_sent;
  logic [7:0]  fits_if_held;
  logic [7:0]  port_send_next;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      lane_drain[p] = data_block[p] && (frame_cycle != 7'd64) && (fill[p] != 5'd0);
      if (!rst_n || port_down[p]) begin
        fill_next[p]         = 5'd0;
        stream_write_next[p] = 1'b0;
      end else begin

        // lane buffer model: N words enter per beat, one leaves per data cycle
        fill_next[p] = fill[p] + ((ahead_here[p] && port_send[p]) ? ports : 5'd0) - {4'd0, lane_drain[p]};

        // written stream, from the start decision to the exit mark
        if (decide_enter[p]) begin
          stream_write_next[p] = 1'b1;
        end else if (enter_cancel[p] || (mark_pop[p] && mark_exit[p])) begin
          stream_write_next[p] = 1'b0;
        end else begin
          stream_write_next[p] = stream_write[p];
        end
      end

      // The room check of the next fill is made on the present fill for both
      // outcomes of this slot, which keeps the adder off the path to the
      // retry banks. A sent beat leaves room only if the lane buffer empties.
      fits_if_sent[p]   = (fill[p] == 5'd0) || ((fill[p] == 5'd1) && lane_drain[p]);
      fits_if_held[p]   = ({1'b0, fill[p]} <= {1'b0, ports})
                       || (({1'b0, fill[p]} == ({1'b0, ports} + 6'd1)) && lane_drain[p]);
      port_send_next[p] = stream_write_next[p] && ((ahead_here[p] && port_send[p]) ? fits_if_sent[p] : fits_if_held[p]);
    end
  end

  assign send_next = port_send_next[next_port];

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      fill[p]         <= fill_next[p];
      stream_write[p] <= stream_write_next[p];
    end
  end

  // words held in a port's lane buffers, as stream DWs
  logic [11:0] buffered_dw [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      buffered_dw[p] = {7'd0, fill[p]} << (2'd3 - port_mode);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_n) begin
        stream_decided[p] <= 1'b0;
        in_stream[p]      <= 1'b0;
        data_block[p]     <= 1'b0;
        change_pending[p] <= 1'b0;
        change_enter[p]   <= 1'b0;
        change_block[p]   <= 6'd0;
        mark_valid[p]     <= 1'b0;
        mark_exit[p]      <= 1'b0;
        mark_distance[p]  <= 12'd0;
        later_valid[p]    <= 1'b0;
        later_exit[p]     <= 1'b0;
        later_distance[p] <= 12'd0;
        data_since_os[p]  <= 2'd0;
        sched_dw[p]       <= 12'd0;
        written_dw[p]     <= 12'd0;
        block_type[p]     <= OS_EIOS;
        last_os[p]        <= OS_EIOS;
        ts_count[p]       <= 5'd0;
        eieos_due[p]      <= 1'b1;
      end else begin

        // written stream
        // The distance of each mark from the written stream is kept as a
        // register, so the mark check needs no subtract of its own.
        written_dw[p]     <= written_dw[p] + written_step[p];
        mark_distance[p]  <= mark_distance[p] - written_step[p];
        later_distance[p] <= later_distance[p] - written_step[p];

        // end marks, a head entry and one behind it
        if (mark_pop[p]) begin
          mark_valid[p]  <= later_valid[p];
          mark_exit[p]   <= later_exit[p];
          mark_distance[p] <= later_distance[p] - written_step[p];
          later_valid[p] <= 1'b0;
        end
        if (mark_push[p]) begin
          if (!mark_valid[p] || (mark_pop[p] && !later_valid[p])) begin
            mark_valid[p] <= 1'b1;
            mark_exit[p]  <= decide_exit[p];
            mark_distance[p] <= sched_distance[p] - written_step[p];
          end else begin
            later_valid[p] <= 1'b1;
            later_exit[p]  <= decide_exit[p];
            later_distance[p] <= sched_distance[p] - written_step[p];
          end
        end

        if (lt_tx_os[p] != OS_NONE) begin
          last_os[p] <= lt_tx_os[p];
        end

        // stream decisions
        if (mark_push[p]) begin
          data_since_os[p] <= 2'd0;
        end
        if (decide_data[p]) begin
          sched_dw[p] <= sched_dw[p] + block_dw;
          if (data_since_os[p] != 2'd2) begin
            data_since_os[p] <= data_since_os[p] + 2'd1;
          end
        end
        if (decide_exit[p]) begin
          stream_decided[p] <= 1'b0;
          change_pending[p] <= 1'b1;
          change_enter[p]   <= 1'b0;
          change_block[p]   <= block_decide;
        end
        if (decide_enter[p]) begin
          stream_decided[p] <= 1'b1;
          change_pending[p] <= 1'b1;
          change_enter[p]   <= 1'b1;
          change_block[p]   <= block_decide;
          data_since_os[p]  <= 2'd0;
        end

        // dropped start, counted from the words left in the lane buffer
        if (enter_cancel[p]) begin
          stream_decided[p] <= 1'b0;
          change_pending[p] <= 1'b0;
          mark_valid[p]     <= 1'b0;
          later_valid[p]    <= 1'b0;
          data_since_os[p]  <= 2'd0;
          sched_dw[p]       <= 12'd0;
          written_dw[p]     <= buffered_dw[p] + written_step[p];
        end

        if (training_restart[p]) begin
          eieos_due[p] <= eieos_now[p];
          ts_count[p]  <= 5'd0;
        end

        if (block_next) begin

          // type of the block that starts now
          if (change_now[p]) begin
            change_pending[p] <= 1'b0;
            in_stream[p]      <= change_enter[p];
          end
          if (skp_now) begin
            block_type[p] <= OS_SKP;
            data_block[p] <= 1'b0;
          end else if (change_now[p] && change_enter[p]) begin
            block_type[p] <= OS_SDS;
            data_block[p] <= 1'b0;
            eieos_due[p]  <= 1'b1;
          end else if (in_stream[p] && !change_now[p] && !port_down[p]) begin
            block_type[p] <= OS_NONE;
            data_block[p] <= 1'b1;
            eieos_due[p]  <= 1'b1;
          end else begin
            data_block[p] <= 1'b0;
            if ((training_type(lt_tx_os[p], last_os[p]) == OS_TS1) || (training_type(lt_tx_os[p], last_os[p]) == OS_TS2)) begin
              if (eieos_now[p]) begin
                block_type[p] <= OS_EIEOS;
                eieos_due[p]  <= 1'b0;
                ts_count[p]   <= 5'd0;
              end else begin
                block_type[p] <= training_type(lt_tx_os[p], last_os[p]);
                ts_count[p]   <= ts_count[p] + 5'd1;
                eieos_due[p]  <= (ts_count[p] == 5'd31);
              end
            end else begin
              // an EIEOS requested by link control counts as the one due
              block_type[p] <= training_type(lt_tx_os[p], last_os[p]);
              eieos_due[p]  <= (training_type(lt_tx_os[p], last_os[p]) != OS_EIEOS);
              ts_count[p]   <= 5'd0;
            end
          end
        end

        // stream state of a port in detect
        // The block type still changes only at a block boundary, so the
        // lanes see no ordered set cut short before their reset.
        if (port_down[p]) begin
          stream_decided[p] <= 1'b0;
          in_stream[p]      <= 1'b0;
          data_block[p]     <= 1'b0;
          change_pending[p] <= 1'b0;
          mark_valid[p]     <= 1'b0;
          later_valid[p]    <= 1'b0;
          data_since_os[p]  <= 2'd0;
          sched_dw[p]       <= 12'd0;
          written_dw[p]     <= 12'd0;
        end
      end
    end
  end

  // While the request is "SDS next" but not yet decided, the last ordered
  // set requested is repeated.
  function automatic logic [2:0] training_type(input logic [2:0] request, input logic [2:0] last);
    return (request != OS_NONE) ? request : last;
  endfunction

  // ==========================================================================
  // Framer slot delay
  // ==========================================================================

  logic [2:0] slot_send;
  logic [2:0] slot_mark_here;
  logic [2:0] slot_stream;
  logic [6:0] slot_room [3];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_send <= 3'd0;
    end else begin
      slot_send <= {slot_send[1:0], send_ahead};
    end
  end

  always_ff @(posedge core_clk) begin
    slot_mark_here <= {slot_mark_here[1:0], mark_here};
    slot_stream    <= {slot_stream[1:0], stream_write[ahead_port]};
    slot_room[0]   <= room;
    slot_room[1]   <= slot_room[0];
    slot_room[2]   <= slot_room[1];
  end

  assign f_send      = slot_send[2];
  assign f_mark_here = slot_mark_here[2];
  assign f_stream    = slot_stream[2];
  assign f_room      = slot_room[2];
  assign f_room_ahead = slot_room[1];

  // ==========================================================================
  // Lane controls, three cycles after model time
  // ==========================================================================

  logic [1:0]      lane_frame;
  logic [1:0]      lane_block;
  logic [7:0][2:0] lane_type [2];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_frame <= 2'd0;
      lane_block <= 2'd0;
    end else begin
      lane_frame <= {lane_frame[0], (frame_cycle == 7'd0)};
      lane_block <= {lane_block[0], (frame_cycle != 7'd64) && (frame_cycle[1:0] == 2'd0)};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      lane_type[0][p] <= block_type[p];
    end
    lane_type[1] <= lane_type[0];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      txb_frame   <= 1'b0;
      os_tx_type  <= '0;
      lt_ts_sent  <= 8'd0;
      lt_sds_sent <= 8'd0;
    end else begin
      txb_frame <= lane_frame[1];
      for (int l = 0; l < 8; l++) begin
        os_tx_type[l] <= lane_type[1][l >> (2'd3 - port_mode)];
      end
      for (int p = 0; p < 8; p++) begin
        lt_ts_sent[p]  <= lane_block[1] && (p < int'(ports))
                       && ((lane_type[1][p] == OS_TS1) || (lane_type[1][p] == OS_TS2));
        lt_sds_sent[p] <= lane_block[1] && (p < int'(ports)) && (lane_type[1][p] == OS_SDS);
      end
    end
  end

endmodule
