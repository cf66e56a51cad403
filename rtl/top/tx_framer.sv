// ============================================================================
// tx_framer.sv  Link beat packing, skid pool and framing mux
// ============================================================================

module tx_framer
  import dll_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic [1:0]        port_mode,
  input  logic [7:0][1:0]   dl_state,
  input  logic [7:0]        lt_l0,

  // new chunks from the LCRC pipeline
  input  logic              c_valid,
  input  logic [2:0]        c_port,
  input  logic              c_sop,
  input  logic              c_eop,
  input  logic              c_nullify,
  input  logic [3:0]        c_count,
  input  logic [6:0]        c_len,
  input  logic [255:0]      c_data,
  input  logic [2:0]        next_port,

  // slot from the block schedule
  input  logic              f_send,
  input  logic              f_mark_here,
  input  logic [6:0]        f_room,
  input  logic [6:0]        f_room_ahead,
  input  logic              f_stream,

  // replayed chunks
  input  logic [7:0]        replay_active,
  input  logic [7:0]        replay_drain,
  input  logic [7:0][9:0]   replay_expect,
  input  logic              rd_valid,
  input  logic [2:0]        rd_tag_port,
  input  logic [9:0]        rd_tag_addr,
  input  logic [255:0]      rd_data,

  // DLLP candidate
  input  logic              dllp_valid,
  input  logic              dllp_early,
  input  logic [2:0]        dllp_port,
  input  logic [2:0]        dllp_kind,
  input  logic [63:0]       dllp_data,

  // feedback
  output logic              new_take,
  output logic [2:0]        new_take_port,
  output logic              new_take_sop,
  output logic              new_take_eop,
  output logic              new_take_nullify,
  output logic              new_take_pair,
  output logic              replay_take,
  output logic              replay_restart,
  output logic              dllp_take,
  output logic [2:0]        dllp_take_kind,
  output logic [7:0]        framer_closed,
  output logic [7:0]        room_wait,

  // link beat
  output logic              txb_valid,
  output logic [2:0]        txb_port,
  output logic [255:0]      txb_data
);

  // The pool holds the budgets of all ports at once, and x1 has the most.
  localparam int POOL    = NUM_PORTS * X1_CHUNK_BUDGET;
  localparam int ENTRY_W = $clog2(POOL);

  // chunk: {len[6:0], data[255:0], count[3:0], sop, eop, nullify}
  localparam int CHUNK_W = 270;

  logic [2:0] port;
  logic       port_active;
  logic       port_sending;
  logic       drop_now;
  logic       skip_now;
  logic [7:0] cut_open;
  logic [7:0] skip_open;

  logic [CHUNK_W-1:0] c_chunk;

  assign c_chunk = {c_len, c_data, c_count, c_sop, c_eop, c_nullify};

  // A port out of L0 keeps its pool and starts no packet. The rest of a new
  // TLP cut by the exit from L0 is taken from the pool and dropped, because
  // the retry buffer holds all of it and its sent pointer must pass it. A new
  // TLP that reaches its start while the port's replay is pending is dropped
  // the same way, so the replay sends it after the unacknowledged ones and
  // no new TLP goes ahead of the replay.
  assign port         = c_port;
  assign port_active  = (dl_state[port] != DL_INACTIVE);

  // ==========================================================================
  // Skid pool
  // ==========================================================================

  // Entries shared by all ports, one FIFO per port threaded through next
  // pointers. The ingress keeps each port within its chunk budget, counted
  // from its grant to the framer, so the pool cannot overflow.
  logic [CHUNK_W-1:0] entry [POOL];
  logic [ENTRY_W-1:0] entry_next  [POOL];
  logic [2:0]         entry_owner [POOL];
  logic [POOL-1:0]    entry_free;
  logic [ENTRY_W-1:0] queue_head  [8];
  logic [ENTRY_W-1:0] queue_tail  [8];
  logic [3:0]         queue_count [8];
  logic [ENTRY_W-1:0] head_ahead;

  // The entry behind the slot's queue head is selected a cycle ahead and
  // read for pairing and for the next candidate of a repeating port.
  logic [ENTRY_W-1:0] second_now;
  logic [CHUNK_W-1:0] second_read;

  assign second_read = entry[second_now];

  logic        cand_valid;
  logic [CHUNK_W-1:0] cand;

  // ==========================================================================
  // Sources for this slot
  // ==========================================================================

  logic        new_avail;
  logic [CHUNK_W-8:0] new_chunk;

  assign new_avail = cand_valid || c_valid;
  assign new_chunk = cand_valid ? cand[CHUNK_W-8:0] : c_chunk[CHUNK_W-8:0];

  assign skip_now     = replay_drain[port] && new_chunk[2];
  assign drop_now     = cut_open[port] || skip_open[port] || skip_now;
  assign port_sending = port_active && lt_l0[port] && !drop_now;

  // replayed chunk, parsed from its STP when it starts a TLP
  logic [3:0]  replay_left [8];
  logic [3:0]  replay_last [8];
  logic [3:0]  left_now;
  logic [3:0]  last_now;
  logic [3:0]  left_next;
  logic [3:0]  last_next;
  logic        replay_avail;
  logic [10:0] replay_len;
  logic [7:0]  replay_chunks;
  logic [3:0]  replay_count;
  logic        replay_eop;
  logic        replay_sop;

  // The read is matched against its own port's pointer, which does not wait
  // for the slot's port. Every port is compared before the select.
  logic [7:0] replay_match;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      replay_match[p] = replay_active[p] && (rd_tag_addr == replay_expect[p]) && (rd_tag_port == 3'(p));
    end
  end

  assign replay_avail  = rd_valid && replay_match[port];
  assign replay_sop    = (left_now == 4'd0);
  assign replay_len    = {rd_data[14:8], rd_data[7:4]};
  assign replay_chunks = 8'((replay_len + 11'd7) >> 3);

  always_comb begin
    if (replay_sop) begin
      replay_eop   = (replay_chunks == 8'd1);
      replay_count = (replay_chunks == 8'd1) ? ((replay_len[2:0] == 3'd0) ? 4'd8 : {1'b0, replay_len[2:0]}) : 4'd8;
    end else begin
      replay_eop   = (left_now == 4'd1);
      replay_count = (left_now == 4'd1) ? last_now : 4'd8;
    end
  end

  logic         in_replay;
  logic         source_avail;
  logic [255:0] source_data;
  logic [3:0]   source_count;
  logic         source_eop;

  // A new TLP may still end nullified with one more DW (EDB).
  assign in_replay    = replay_active[port];
  assign source_avail = in_replay ? replay_avail : new_avail;
  assign source_data  = in_replay ? rd_data : new_chunk[262:7];
  assign source_count = in_replay ? replay_count : new_chunk[6:3];
  assign source_eop   = in_replay ? replay_eop : new_chunk[1];

  // ==========================================================================
  // Slot decision
  // ==========================================================================

  logic [2:0]  carry_count [8];
  logic [7:0]  carry_open;
  logic [6:0][31:0] carry_work;
  logic [2:0]  held;

  logic        last_dllp;
  logic [2:0]  last_dllp_port;

  logic        dllp_fits;
  logic        chunk_fits;
  logic        take_chunk;
  logic        take_dllp;

  // The held count and open flag of the slot's port are selected a cycle
  // ahead, with this slot's own update forwarded when the port repeats.
  logic [2:0]  held_ahead;
  logic        open_ahead;
  logic        open_now;
  logic        open_next;
  logic        new_fits;
  logic        replay_fits;
  logic        new_later;
  logic        replay_later;
  logic        chunk_later;

  assign held = held_ahead;
  assign open_now = open_ahead;

  // Only a chunk that starts a packet is checked for room. The new chunk's
  // length comes with it, and the replayed one is parsed from its STP. The
  // room past the held DWs is formed a cycle ahead.
  logic [6:0] room_left;

  assign dllp_fits   = 7'd2 <= room_left;
  assign new_fits    = cand_valid ? (cand[269:263] <= room_left) : (c_len <= room_left);
  assign replay_fits = 7'(replay_len) <= room_left;
  assign chunk_fits  = in_replay ? replay_fits : new_fits;

  // Fit in the port's next slot, had a DLLP taken this one. A DLLP leaves
  // one DW held only when it starts in the last DW, and the room of that
  // slot is also formed a cycle ahead.
  logic [6:0] room_later;

  assign new_later    = cand_valid ? (cand[269:263] <= room_later) : (c_len <= room_later);
  assign replay_later = 7'(replay_len) <= room_later;
  assign chunk_later  = in_replay ? replay_later : new_later;

  // One candidate per cycle, so a DLLP taken for a port is not offered to
  // the same port in the next cycle. An early Ack only fills a slot that
  // would otherwise carry no packet.
  logic dllp_ready;
  logic dllp_first;
  logic new_first;

  assign dllp_ready = f_stream && dllp_valid && (dllp_port == port)
                   && !(last_dllp && (last_dllp_port == port)) && dllp_fits;

  // A packet that fits before the EDS only in this slot goes ahead of a
  // DLLP, which would otherwise push it past the ordered set.
  assign dllp_first = dllp_ready && !dllp_early && !(source_avail && chunk_fits && !chunk_later);
  assign new_first  = !(dllp_ready && !dllp_early) || !new_later;

  always_comb begin
    take_chunk = 1'b0;
    take_dllp  = 1'b0;
    if (f_send && port_sending) begin
      if (open_now) begin
        take_chunk = source_avail;
      end else if (dllp_first) begin
        take_dllp = 1'b1;
      end else if (f_stream && source_avail && chunk_fits) begin
        take_chunk = 1'b1;
      end else if (dllp_ready) begin
        take_dllp = 1'b1;
      end
    end
  end

  // The new-chunk take is written apart from the replay terms, because it
  // selects the pool state of the slot's port.
  assign new_take         = (drop_now && new_avail)
                         || (f_send && port_sending && !in_replay && new_avail
                             && (open_now || (new_first && f_stream && new_fits)));
  assign new_take_port    = port;
  assign new_take_sop     = new_chunk[2];
  assign new_take_eop     = new_chunk[1];
  assign new_take_nullify = new_chunk[0];
  assign replay_take      = take_chunk && in_replay;
  assign replay_restart   = in_replay && replay_avail && !open_now && !take_chunk;
  assign dllp_take        = take_dllp;
  assign dllp_take_kind   = dllp_kind;

  // ==========================================================================
  // Pairing
  // ==========================================================================

  // In x1, a pooled chunk that ends the open TLP short of the full beat is
  // followed in the same beat by the port's next chunk, when that one starts
  // a TLP, and what wraps goes to the carry. The next chunk is the one
  // behind it in the pool or, when the pool holds no other, the one arriving
  // in the slot. Position, fit and carry of the second chunk are formed a
  // cycle ahead from the queue of the next slot's port. Only x1 pairs,
  // because a port's slots there are further apart than the pipeline from
  // grant to framer, so the chunks of the paired TLP still come in time.
  logic               pair_x1;
  logic               pair_pool;
  logic               pair_single;
  logic               pair_input;
  logic [2:0]         pair_start;
  logic [6:0]         pair_len;
  logic [6:0]         pair_room;
  logic               pair_fits;
  logic               pair_later;
  logic               pair_dllp_wait;
  logic               pair_take;
  logic [255:0]       pair_data;

  // A DLLP due on the port keeps the slot after the first TLP, as without
  // pairing, unless the second TLP fits before the EDS only in this slot.
  // The first TLP ends in this beat, so nothing is held in the next slot.
  assign pair_input     = pair_single && c_valid && c_sop && !c_eop && (c_count == 4'd8);
  assign pair_fits      = pair_pool ? (pair_len <= pair_room) : (c_len <= pair_room);
  assign pair_later     = pair_pool ? (pair_len <= room_later) : (c_len <= room_later);
  assign pair_dllp_wait = dllp_valid && !dllp_early && (dllp_port == port) && pair_later;
  assign pair_take      = (pair_pool || pair_input) && f_send && f_stream && open_now && port_sending
                       && !in_replay && !replay_drain[port] && !pair_dllp_wait && pair_fits;
  assign pair_data      = pair_pool ? second_read[262:7] : c_data;
  assign new_take_pair  = pair_take;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_dllp      <= 1'b0;
      last_dllp_port <= 3'd0;
    end else begin
      last_dllp      <= take_dllp;
      last_dllp_port <= port;
    end
  end

  // ==========================================================================
  // Packing
  // ==========================================================================

  logic [7:0][31:0] chunk_rotated;
  logic [7:0][31:0] dllp_rotated;
  logic [7:0][31:0] pair_rotated;
  logic [7:0][31:0] beat_chunk;
  logic [7:0][31:0] beat_pair;
  logic [7:0][31:0] beat_dllp;
  logic [7:0][31:0] beat_idle;
  logic [7:0][31:0] beat;
  logic [4:0]       total;
  logic [2:0]       dllp_carry;
  logic [2:0]       item_carry;
  logic [2:0]       chunk_carry;
  logic [2:0]       carry_next_count;
  logic [2:0]       repeat_count;
  logic [6:0][31:0] carry_next;

  // Chunks carry zeros past their count, so the DWs past the item are IDL.
  // Both sources are rotated before the take decision, which arrives last.
  logic [7:0][31:0] dllp_item;

  assign dllp_item = {192'd0, dllp_data};

  // The item goes in after the held DWs, and what wraps round is held next.
  // Carry DWs past the new held count are never read. A DLLP wraps only
  // its last DW, so the take decision drives just the first carry DW. A
  // paired chunk replaces the words from its start on. The beat of every
  // outcome is formed with the held DWs and the EDS first, so the take
  // decisions only select at the end. The room check keeps every packet,
  // carried DWs included, clear of the EDS position.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      chunk_rotated[i] = source_data[32*((i - int'(held)) & 7) +: 32];
      dllp_rotated[i]  = dllp_item[(i - int'(held)) & 7];
      pair_rotated[i]  = pair_data[32*((i - int'(pair_start)) & 7) +: 32];
      if (i < int'(held)) begin
        beat_chunk[i] = carry_work[i];
        beat_pair[i]  = carry_work[i];
        beat_dllp[i]  = carry_work[i];
        beat_idle[i]  = carry_work[i];
      end else if (f_mark_here && (f_room[2:0] == 3'(i))) begin
        beat_chunk[i] = TOKEN_EDS;
        beat_pair[i]  = TOKEN_EDS;
        beat_dllp[i]  = TOKEN_EDS;
        beat_idle[i]  = TOKEN_EDS;
      end else begin
        beat_chunk[i] = chunk_rotated[i];
        beat_pair[i]  = (i >= int'(pair_start)) ? pair_rotated[i] : chunk_rotated[i];
        beat_dllp[i]  = dllp_rotated[i];
        beat_idle[i]  = 32'd0;
      end
      if (take_dllp) begin
        beat[i] = beat_dllp[i];
      end else if (take_chunk && pair_take) begin
        beat[i] = beat_pair[i];
      end else if (take_chunk) begin
        beat[i] = beat_chunk[i];
      end else begin
        beat[i] = beat_idle[i];
      end
    end
    total            = {2'd0, held} + {1'b0, source_count};
    dllp_carry       = (held == 3'd7) ? 3'd1 : 3'd0;
    item_carry       = (total > 5'd8) ? 3'(total - 5'd8) : 3'd0;
    chunk_carry      = pair_take ? pair_start : item_carry;
    if (take_dllp) begin
      carry_next_count = dllp_carry;
      repeat_count     = dllp_carry;
    end else if (take_chunk) begin
      carry_next_count = chunk_carry;
      repeat_count     = item_carry;
    end else begin
      carry_next_count = 3'd0;
      repeat_count     = 3'd0;
    end
    carry_next       = pair_take ? pair_rotated[6:0] : chunk_rotated[6:0];
    if (take_dllp) begin
      carry_next[0]  = dllp_rotated[0];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_n || (dl_state[p] == DL_INACTIVE) || !lt_l0[p]) begin
        carry_count[p] <= 3'd0;
        carry_open[p]  <= 1'b0;
        replay_left[p] <= 4'd0;
        replay_last[p] <= 4'd0;
      end else if ((p == int'(port)) && f_send) begin
        carry_count[p] <= carry_next_count;
        carry_open[p]  <= open_next;
        replay_left[p] <= left_next;
        replay_last[p] <= last_next;
      end
    end
  end

  always_comb begin
    if (take_chunk) begin
      open_next = pair_take || !source_eop;
    end else if (take_dllp) begin
      open_next = 1'b0;
    end else begin
      open_next = open_now;
    end
  end

  // cut flag, set for a new TLP open at the exit from L0
  // An open replayed TLP has chunks left, and replay control sends it again
  // from its start.
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_n || (dl_state[p] == DL_INACTIVE)) begin
        cut_open[p] <= 1'b0;
      end else if (!lt_l0[p] && carry_open[p] && (replay_left[p] == 4'd0)) begin
        cut_open[p] <= 1'b1;
      end else if ((p == int'(port)) && drop_now && new_take && new_take_eop) begin
        cut_open[p] <= 1'b0;
      end
    end
  end

  // skip flag, set for a new TLP dropped ahead of a replay
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_n || (dl_state[p] == DL_INACTIVE)) begin
        skip_open[p] <= 1'b0;
      end else if ((p == int'(port)) && skip_now && new_take && !new_take_eop) begin
        skip_open[p] <= 1'b1;
      end else if ((p == int'(port)) && new_take && new_take_eop) begin
        skip_open[p] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      framer_closed[p] = !carry_open[p] && !cut_open[p] && !skip_open[p];
    end
  end

  // room wait, renewed in each sending slot of the port
  // It is set while a packet start is held back for room before the EDS.
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_n || (dl_state[p] == DL_INACTIVE) || !lt_l0[p]) begin
        room_wait[p] <= 1'b0;
      end else if ((p == int'(port)) && f_send) begin
        room_wait[p] <= port_sending && f_stream && !open_now && source_avail && !chunk_fits;
      end
    end
  end

  // replay progress of the slot's port
  always_comb begin
    left_next = left_now;
    last_next = last_now;
    if (take_chunk && in_replay) begin
      if (replay_sop) begin
        left_next = 4'(replay_chunks - 8'd1);
        last_next = (replay_len[2:0] == 3'd0) ? 4'd8 : {1'b0, replay_len[2:0]};
      end else begin
        left_next = left_now - 4'd1;
      end
    end
  end

  // slot state of the next slot's port
  logic       load_sent;
  logic [2:0] held_kept;

  assign load_sent = rst_n && (dl_state[next_port] != DL_INACTIVE) && lt_l0[next_port]
                  && (next_port == port) && f_send;

  always_comb begin
    if (!rst_n || (dl_state[next_port] == DL_INACTIVE) || !lt_l0[next_port]) begin
      held_kept = 3'd0;
    end else if (next_port == port) begin
      held_kept = held;
    end else begin
      held_kept = carry_count[next_port];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || (dl_state[next_port] == DL_INACTIVE) || !lt_l0[next_port]) begin
      open_ahead <= 1'b0;
      left_now   <= 4'd0;
      last_now   <= 4'd0;
    end else if ((next_port == port) && f_send) begin
      open_ahead <= open_next;
      left_now   <= left_next;
      last_now   <= last_next;
    end else if (next_port == port) begin
      open_ahead <= open_now;
    end else begin
      open_ahead <= carry_open[next_port];
      left_now   <= replay_left[next_port];
      last_now   <= replay_last[next_port];
    end
  end

  // The room is reduced by the held count a cycle ahead. A port that has
  // consecutive slots (x8) never pairs and so holds no DWs, because chunks
  // and DLLPs that start at DW 0 never wrap, so its room is not reduced.
  // Below the held count nothing fits.
  logic [6:0] room_past [10];

  always_comb begin
    for (int h = 0; h < 10; h++) begin
      room_past[h] = (f_room_ahead >= 7'(h)) ? (f_room_ahead - 7'(h)) : 7'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load_sent) begin
      held_ahead <= repeat_count;
      room_left  <= room_past[0];
      room_later <= room_past[8];
    end else begin
      held_ahead <= held_kept;
      room_left  <= room_past[{1'b0, held_kept}];
      room_later <= (held_kept == 3'd7) ? room_past[9] : room_past[8];
    end
  end

  // Carry data of every port, with the working copy of the current slot's port
  // loaded a cycle ahead, because an 8:1 read of 224 bits takes a stage.
  logic [6:0][31:0] carry_store [8];
  logic [6:0][31:0] carry_result;

  assign carry_result = f_send ? carry_next : carry_work;

  always_ff @(posedge core_clk) begin
    carry_store[port] <= carry_result;
    carry_work        <= (next_port == port) ? carry_result : carry_store[next_port];
  end

  // ==========================================================================
  // Pool update
  // ==========================================================================

  logic               pop;
  logic               push;
  logic [ENTRY_W-1:0] pop_entry;
  logic [POOL-1:0]    free_after_pop;
  logic [ENTRY_W-1:0] alloc;
  logic [ENTRY_W-1:0] head_next;

  assign pop         = new_take && cand_valid;
  assign push        = c_valid && port_active && !(new_take && !cand_valid) && !(pair_take && !pair_pool);
  assign pop_entry   = head_ahead;

  // Queue counts are formed for both outcomes of the take, which arrives
  // last and only selects.
  logic [3:0] count_now;
  logic       push_any;
  logic [3:0] count_taken;
  logic [3:0] count_paired;
  logic [3:0] count_kept;
  logic [3:0] count_next;
  logic       taken_empty;
  logic       paired_empty;
  logic       kept_empty;

  assign count_now       = queue_count[port];
  assign push_any        = c_valid && port_active;
  assign count_taken     = cand_valid ? (count_now - 4'd1 + {3'd0, push_any}) : count_now;
  assign count_paired    = count_now - 4'd2 + {3'd0, push_any};
  assign count_kept      = count_now + {3'd0, push_any};
  assign taken_empty     = cand_valid ? (count_now == 4'd1) : (count_now == 4'd0);
  assign paired_empty    = (count_now == 4'd2);
  assign kept_empty      = (count_now == 4'd0);

  always_comb begin
    if (new_take) begin
      count_next = pair_take ? count_paired : count_taken;
    end else begin
      count_next = count_kept;
    end
  end

  // A new chunk is written to a free entry before the take decision is
  // known, and an entry written without a push stays free. The entry is
  // chosen a cycle ahead among those free then, less the one written then,
  // so an entry freed in a cycle waits one more. One is always left, because
  // the chunk written in a cycle and the chunk arriving in the next both
  // count against the same budgets as the pool.
  logic [POOL-1:0]    free_ahead;
  logic [ENTRY_W-1:0] alloc_next;

  always_comb begin
    free_after_pop = entry_free;
    if (pop) begin
      free_after_pop[pop_entry] = 1'b1;
    end
    if (pair_take && pair_pool) begin
      free_after_pop[second_now] = 1'b1;
    end
    free_ahead = entry_free;
    if (c_valid) begin
      free_ahead[alloc] = 1'b0;
    end
    alloc_next = '0;
    for (int e = POOL - 1; e >= 0; e--) begin
      if (free_ahead[e]) begin
        alloc_next = ENTRY_W'(e);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      alloc <= '0;
    end else begin
      alloc <= alloc_next;
    end
  end

  // Queue heads for each outcome of the take. Only the head selected a
  // cycle ahead leaves out pairing, because a port that pairs does not have
  // the next slot.
  logic [ENTRY_W-1:0] head_taken;
  logic [ENTRY_W-1:0] head_paired;
  logic [ENTRY_W-1:0] head_kept;
  logic [ENTRY_W-1:0] head_after;

  assign head_taken  = !cand_valid ? pop_entry : ((push_any && taken_empty) ? alloc : second_now);
  assign head_paired = (push_any && paired_empty) ? alloc : entry_next[second_now];
  assign head_kept   = (push_any && kept_empty) ? alloc : pop_entry;
  assign head_after  = new_take ? (pair_take ? head_paired : head_taken) : head_kept;
  assign head_next   = new_take ? head_taken : head_kept;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_ahead <= '0;
    end else if ((next_port == port) && port_active) begin
      head_ahead <= head_next;
    end else if (next_port == port) begin
      head_ahead <= pop_entry;
    end else begin
      head_ahead <= queue_head[next_port];
    end
  end

  // The link read for a repeating port's next second entry is bypassed
  // when the chunk pushed in this cycle becomes that entry.
  logic [ENTRY_W-1:0] second_taken;
  logic [ENTRY_W-1:0] second_kept;

  assign second_taken = (push_any && (count_now == 4'd2)) ? alloc : entry_next[second_now];
  assign second_kept  = (push_any && (count_now == 4'd1)) ? alloc : second_now;

  always_ff @(posedge core_clk) begin
    if (next_port != port) begin
      second_now <= entry_next[queue_head[next_port]];
    end else begin
      second_now <= pop ? second_taken : second_kept;
    end
  end

  // Owner and the tail's link are written before the take is known. An
  // entry written without a push stays free, and when the take empties the
  // queue the tail is freed in the same cycle, so neither is read.
  always_ff @(posedge core_clk) begin
    if (c_valid) begin
      entry[alloc]       <= c_chunk;
      entry_owner[alloc] <= port;
    end
    if (c_valid && port_active && (count_now != 4'd0)) begin
      entry_next[queue_tail[port]] <= alloc;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      entry_free <= '1;
      for (int p = 0; p < 8; p++) begin
        queue_head[p]  <= '0;
        queue_tail[p]  <= '0;
        queue_count[p] <= 4'd0;
      end
    end else begin
      entry_free <= free_after_pop;
      if (push) begin
        entry_free[alloc] <= 1'b0;
      end
      for (int e = 0; e < POOL; e++) begin
        if (!entry_free[e] && (dl_state[entry_owner[e]] == DL_INACTIVE)) begin
          entry_free[e] <= 1'b1;
        end
      end
      for (int p = 0; p < 8; p++) begin
        if (dl_state[p] == DL_INACTIVE) begin
          queue_count[p] <= 4'd0;
        end else if (p == int'(port)) begin
          queue_count[p] <= count_next;
          queue_head[p]  <= head_after;
          if (push) begin
            queue_tail[p] <= alloc;
          end
        end
      end
    end
  end

  // candidate of the next slot's port and the chunk behind it
  logic [CHUNK_W-1:0] head_chunk;
  logic [ENTRY_W-1:0] second_entry;
  logic [CHUNK_W-1:0] second_chunk;
  logic [3:0]         second_start;

  assign head_chunk   = entry[queue_head[next_port]];
  assign second_entry = entry_next[queue_head[next_port]];
  assign second_chunk = entry[second_entry];
  assign second_start = {1'b0, carry_count[next_port]} + head_chunk[6:3];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else if (dl_state[next_port] == DL_INACTIVE) begin
      cand_valid <= 1'b0;
    end else if (next_port == port) begin
      cand_valid <= new_take ? (count_taken != 4'd0) : (count_kept != 4'd0);
    end else begin
      cand_valid <= (queue_count[next_port] != 4'd0);
    end
  end

  // Both outcomes of the take are formed first for the repeating port.
  logic [CHUNK_W-1:0] cand_taken;
  logic [CHUNK_W-1:0] cand_kept;

  assign cand_taken = taken_empty ? c_chunk : (cand_valid ? second_read : cand);
  assign cand_kept  = kept_empty ? c_chunk : cand;

  always_ff @(posedge core_clk) begin
    if (next_port != port) begin
      cand <= head_chunk;
    end else begin
      cand <= new_take ? cand_taken : cand_kept;
    end
  end

  // pairing terms of the next slot's port
  // The second chunk does not end its TLP and so is full, and the carry it
  // leaves is as long as the first item and the held DWs.
  logic first_ends;

  assign first_ends = pair_x1 && (dl_state[next_port] != DL_INACTIVE) && lt_l0[next_port]
                   && head_chunk[1] && !head_chunk[0] && (second_start <= 4'd7);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pair_x1     <= 1'b0;
      pair_pool   <= 1'b0;
      pair_single <= 1'b0;
    end else begin
      pair_x1     <= (port_mode == MODE_X1X8);
      pair_pool   <= first_ends && (queue_count[next_port] >= 4'd2)
                  && second_chunk[2] && !second_chunk[1] && (second_chunk[6:3] == 4'd8);
      pair_single <= first_ends && (queue_count[next_port] == 4'd1);
    end
  end

  always_ff @(posedge core_clk) begin
    pair_start <= second_start[2:0];
    pair_len   <= second_chunk[269:263];
    pair_room  <= room_past[{1'b0, second_start[2:0]}];
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      txb_valid <= 1'b0;
      txb_port  <= 3'd0;
    end else begin
      txb_valid <= f_send;
      txb_port  <= port;
    end
  end

  always_ff @(posedge core_clk) begin
    txb_data <= beat;
  end

endmodule
